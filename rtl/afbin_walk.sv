// Bin walker
module afbin_walk
  import afbin_pkg::*;
(
  input  logic   clk,
  input  logic   rst,
  input  logic   scan_en,
  output logic   ready,        // can load a pair in this cycle
  input  logic   load,         // admission admits this lane's pair
  input  setup_t setup,        // the lane's result (valid with load)
  input  entry_t entry,        // record entry given by admission (valid with load)
  // hits then one end-of-pair marker, one a cycle
  output logic   hit_valid,
  input  logic   hit_ready,
  output hit_t   hit
);

  // Edge values are tested on the bin grid. With x = kx * 2^14 and c = ch * 2^14 + cl (0 <= cl < 2^14),
  // E >= 0 exactly when a * kx + b * ky + ch >= 0. Terms a * k (k 0..16) fit X_WIDTH bits and
  // |a * kx + b * ky| <= 2^29, so an edge with ch >= 2^30 always passes and one with ch < -2^30 never
  // does. Otherwise ch fits CH_WIDTH bits and a test is one Y_WIDTH-bit sum. The low CH_WIDTH bits
  // of ch are used in every case; the two flags override the sums of an edge out of that range.
  localparam int X_WIDTH = 30;
  localparam int CH_WIDTH = 31;
  localparam int Y_WIDTH = 32;
  localparam int EDGES = 3;

  typedef logic signed [X_WIDTH-1:0] x_value_t;
  typedef logic signed [Y_WIDTH-1:0] y_value_t;
  typedef logic signed [CH_WIDTH-1:0] ch_value_t;

  // One queued 2x2 group of hits of a pair; an empty mask on the last entry is the marker alone
  typedef struct packed {
    logic [3:0] mask;
    logic [2:0] group_x;
    logic [2:0] group_y;
    logic       last;
    logic       probe;
    logic [2:0] viewport;
    entry_t     entry;
    logic [8:0] reserve;
  } group_hits_t;

  typedef enum logic [1:0] {
    IDLE,
    DESCEND,
    WALK
  } state_t;

  // Load stage: box, signs and constant of the setup
  logic [3:0] load_x0;
  logic [3:0] load_x1;
  logic [3:0] load_y0;
  logic [3:0] load_y1;

  // An extended pair covers the whole viewport whatever box it carries.
  assign load_x0 = setup.extended ? 4'd0 : setup.bx0;
  assign load_x1 = setup.extended ? 4'd15 : setup.bx1;
  assign load_y0 = setup.extended ? 4'd0 : setup.by0;
  assign load_y1 = setup.extended ? 4'd15 : setup.by1;

  logic signed [24:0] load_a [EDGES];
  logic signed [24:0] load_b [EDGES];
  logic               load_a_positive [EDGES];
  logic               load_b_positive [EDGES];
  logic signed [36:0] load_ch_full [EDGES];
  ch_value_t          load_ch [EDGES];
  logic               load_always [EDGES];
  logic               load_never [EDGES];
  x_value_t           load_column [EDGES][5];
  y_value_t           load_row [EDGES][5];

  // The corner of a block is its high side where the coefficient is positive, else its low side. A zero
  // coefficient counts as positive here, as either corner then gives the same term. Terms m are those
  // of the corners 4m bins from the origin (a * 4m, ch + b * 4m), m = 0 to 4, for the root's children
  // (even m) and their children; the sign and the choice select after the adders.
  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      load_a[e] = setup.edge_a[e];
      load_b[e] = setup.edge_b[e];
      load_a_positive[e] = ~load_a[e][24];
      load_b_positive[e] = ~load_b[e][24];
      load_ch_full[e] = setup.edge_c[e][50:14];
      load_ch[e] = load_ch_full[e][CH_WIDTH-1:0];
      load_always[e] = ~load_ch_full[e][36] & (load_ch_full[e][35:30] != '0);
      load_never[e] = load_ch_full[e][36] & (load_ch_full[e][35:30] != '1);
      load_column[e][0] = '0;
      load_column[e][1] = x_value_t'(load_a[e]) <<< 2;
      load_column[e][2] = x_value_t'(load_a[e]) <<< 3;
      load_column[e][3] = (x_value_t'(load_a[e]) <<< 3) + (x_value_t'(load_a[e]) <<< 2);
      load_column[e][4] = x_value_t'(load_a[e]) <<< 4;
      load_row[e][0] = y_value_t'(load_ch[e]);
      load_row[e][1] = y_value_t'(load_ch[e]) + (y_value_t'(load_b[e]) <<< 2);
      load_row[e][2] = y_value_t'(load_ch[e]) + (y_value_t'(load_b[e]) <<< 3);
      load_row[e][3] = y_value_t'(load_ch[e]) + (y_value_t'(load_b[e]) <<< 3) + (y_value_t'(load_b[e]) <<< 2);
      load_row[e][4] = y_value_t'(load_ch[e]) + (y_value_t'(load_b[e]) <<< 4);
    end
  end

  // Root level, tested in the cycle admission offers the pair, before it admits it: the four 8x8
  // children of the viewport. Each test is one sum of three terms (a * kx, b * ky, ch), so it does not
  // wait for the row adders.
  logic [1:0] root_column_valid;
  logic [1:0] root_row_valid;
  x_value_t   root_column [EDGES][2];
  y_value_t   root_row_step [EDGES][2];
  logic [3:0] root_edges_pass;
  logic [3:0] root_pass;
  logic [1:0] root_chosen;
  logic       root_done;

  assign root_column_valid = child_valid(4'd0, 4'd8, load_x0, load_x1);
  assign root_row_valid = child_valid(4'd0, 4'd8, load_y0, load_y1);

  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      root_column[e][0] = load_a_positive[e] ? load_column[e][2] : load_column[e][0];
      root_column[e][1] = load_a_positive[e] ? load_column[e][4] : load_column[e][2];
      root_row_step[e][0] = load_b_positive[e] ? y_value_t'(load_b[e]) <<< 3 : '0;
      root_row_step[e][1] = y_value_t'(load_b[e]) <<< (load_b_positive[e] ? 4 : 3);
    end
    for (int t = 0; t < 4; t++) begin
      root_edges_pass[t] = 1'b1;
      for (int e = 0; e < EDGES; e++) begin
        if (load_never[e] | (~load_always[e] & (y_value_t'(root_column[e][t % 2]) + root_row_step[e][t / 2]
                                                + y_value_t'(load_ch[e]) < 0)))
          root_edges_pass[t] = 1'b0;
      end
      root_pass[t] = root_column_valid[t % 2] & root_row_valid[t / 2] & (setup.extended | root_edges_pass[t]);
    end
  end

  // first passing child; a pair ends here when none passes or when its box is one bin (the test of the
  // child that holds the bin then decides the bin)
  always_comb begin
    root_chosen = 2'd3;
    for (int t = 3; t >= 0; t--) begin
      if (root_pass[t])
        root_chosen = 2'(t);
    end
  end

  assign root_done = (root_pass == '0) | ((load_x0 == load_x1) & (load_y0 == load_y1));

  // Terms of the children of either root child, c = 0 or 1, ready before the choice
  x_value_t child_column [EDGES][2][2];
  y_value_t child_row [EDGES][2][2];

  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      for (int c = 0; c < 2; c++) begin
        for (int h = 0; h < 2; h++) begin
          child_column[e][c][h] = load_a_positive[e] ? load_column[e][2 * c + h + 1] : load_column[e][2 * c + h];
          child_row[e][c][h] = load_b_positive[e] ? load_row[e][2 * c + h + 1] : load_row[e][2 * c + h];
        end
      end
    end
  end

  // Pair registers
  state_t     state;
  logic       pair_extended;
  logic [3:0] box_x0;
  logic [3:0] box_x1;
  logic [3:0] box_y0;
  logic [3:0] box_y1;
  logic       pair_probe;
  logic [2:0] pair_viewport;
  entry_t     pair_entry;
  logic [8:0] pair_reserve;

  // Tester operands per edge: column terms a * kx and row terms ch + b * ky of the two child columns
  // and rows under test, and the star group's terms, kept for the walk
  logic               edge_always [EDGES];
  logic               edge_never [EDGES];
  logic signed [24:0] a [EDGES];
  logic               a_positive [EDGES];
  x_value_t           column [EDGES][2];
  x_value_t           column_keep [EDGES];
  logic signed [24:0] b [EDGES];
  logic               b_positive [EDGES];
  y_value_t           row [EDGES][2];
  y_value_t           row_keep [EDGES];

  // Steps of one and three bins from a corner into its block (-|a|, -3|a|, likewise for b), and the
  // terms of the bins between the child corners at the last descent level. With the child terms they
  // give the corner terms of all four bin columns and rows of the block, for sixteen bin testers.
  x_value_t           column_one [EDGES];
  x_value_t           column_three [EDGES];
  y_value_t           row_one [EDGES];
  y_value_t           row_three [EDGES];
  x_value_t           column_between [EDGES][2];
  y_value_t           row_between [EDGES][2];

  // Position: the block under descent (base in bins, child size), or the group walked (base = 2 * group)
  logic [3:0] base_x;
  logic [3:0] base_y;
  logic [3:0] child_size;
  logic [2:0] star_x;
  logic [2:0] star_y;
  logic       at_star;
  logic       second_part;
  logic       rightward;
  logic [3:0] far_x;
  logic [3:0] far_y;

  // Child h covers [base + h * size, base + (h + 1) * size - 1] in bins and is valid when it meets the
  // box. Its corners need no clipping to the box. The triangle's part on the grid lies inside its bin
  // box, so a valid child meets the triangle exactly when its part inside the box does, and the box's
  // axes never separate a valid child from the triangle, so the corner test of the edges alone is exact
  // (separating axes). A passing child therefore always holds a hit bin.
  function automatic logic [1:0] child_valid(input logic [3:0] base, input logic [3:0] size,
                                             input logic [3:0] low, input logic [3:0] high);
    for (int h = 0; h < 2; h++) begin
      child_valid[h] = ({1'b0, base} + 5'(h) * {1'b0, size} <= {1'b0, high})
                       & ({1'b0, base} + 5'(h + 1) * {1'b0, size} > {1'b0, low});
    end
  endfunction

  // Valid children under test, set a cycle ahead
  logic [1:0] column_valid;
  logic [1:0] row_valid;

  // Four testers, three edges each; child t is column t % 2, row t / 2
  logic [3:0] edges_pass;
  logic [3:0] pass;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      edges_pass[t] = 1'b1;
      for (int e = 0; e < EDGES; e++) begin
        if (edge_never[e] | (~edge_always[e] & (y_value_t'(column[e][t % 2]) + row[e][t / 2] < 0)))
          edges_pass[t] = 1'b0;
      end
      pass[t] = column_valid[t % 2] & row_valid[t / 2];
    end
    if (!pair_extended)
      pass = pass & edges_pass;
  end

  // Descent choice: the first passing child
  logic [1:0] chosen;
  logic       chosen_x;
  logic       chosen_y;

  always_comb begin
    chosen = 2'd3;
    for (int t = 3; t >= 0; t--) begin
      if (pass[t])
        chosen = 2'(t);
    end
  end

  assign chosen_x = chosen[0];
  assign chosen_y = chosen[1];

  // Sixteen bin testers at the last descent level (2x2 children of a 4x4 block), so the chosen child's
  // bins are queued in the cycle that chooses it. Bin j of the block has its corner term in the child
  // terms (j = 1, 3 where the coefficient is positive, else j = 0, 2) or in the terms between them.
  x_value_t   bin_column [EDGES][4];
  y_value_t   bin_row [EDGES][4];
  logic [3:0] bin_column_valid;
  logic [3:0] bin_row_valid;
  logic [3:0] bin_pass [4];
  logic [3:0] star_mask;

  assign bin_column_valid = {child_valid(base_x + 4'd2, 4'd1, box_x0, box_x1), child_valid(base_x, 4'd1, box_x0, box_x1)};
  assign bin_row_valid = {child_valid(base_y + 4'd2, 4'd1, box_y0, box_y1), child_valid(base_y, 4'd1, box_y0, box_y1)};

  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      for (int h = 0; h < 2; h++) begin
        bin_column[e][2 * h] = a_positive[e] ? column_between[e][h] : column[e][h];
        bin_column[e][2 * h + 1] = a_positive[e] ? column[e][h] : column_between[e][h];
        bin_row[e][2 * h] = b_positive[e] ? row_between[e][h] : row[e][h];
        bin_row[e][2 * h + 1] = b_positive[e] ? row[e][h] : row_between[e][h];
      end
    end
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        bin_pass[y][x] = bin_column_valid[x] & bin_row_valid[y];
        for (int e = 0; e < EDGES; e++) begin
          if (!pair_extended & (edge_never[e] | (~edge_always[e] & (y_value_t'(bin_column[e][x]) + bin_row[e][y] < 0))))
            bin_pass[y][x] = 1'b0;
        end
      end
    end
    for (int t = 0; t < 4; t++) begin
      star_mask[t] = bin_pass[{chosen_y, t[1]}][{chosen_x, t[0]}];
    end
  end

  // Walk order around the first hit group (star): its row rightward and the rows below in a serpentine
  // (first part), then its row leftward of it and the rows above (second part). Every group of the box
  // other than the star is tested once. The move after a group is found a cycle ahead and registered.
  typedef struct packed {
    logic across;
    logic down;
    logic up;
    logic jump_left;
    logic jump_up;
    logic final_group;
  } move_t;

  function automatic move_t walk_move(input logic [2:0] x, input logic [2:0] y, input logic rightward_now,
                                      input logic second, input logic [2:0] star_column,
                                      input logic [2:0] star_row, input logic [2:0] x0, input logic [2:0] x1,
                                      input logic [2:0] y0, input logic [2:0] y1);
    walk_move = '0;
    if (rightward_now ? (x != x1) : (x != x0))
      walk_move.across = 1'b1;
    else if (!second & (y != y1))
      walk_move.down = 1'b1;
    else if (second & (y != y0))
      walk_move.up = 1'b1;
    else if (!second & (star_column != x0))
      walk_move.jump_left = 1'b1;
    else if (!second & (star_row != y0))
      walk_move.jump_up = 1'b1;
    else
      walk_move.final_group = 1'b1;
  endfunction

  move_t      move;
  logic       step_across;
  logic       step_down;
  logic       step_up;
  logic       jump_left;
  logic       jump_up;
  logic       walk_final;
  logic [2:0] group_x;
  logic [2:0] group_y;
  logic [3:0] walk_next_x;
  logic [3:0] walk_next_y;
  logic       walk_next_rightward;
  logic       walk_next_second;

  assign step_across = move.across;
  assign step_down = move.down;
  assign step_up = move.up;
  assign jump_left = move.jump_left;
  assign jump_up = move.jump_up;
  assign walk_final = move.final_group;
  assign group_x = base_x[3:1];
  assign group_y = base_y[3:1];

  always_comb begin
    walk_next_x = base_x;
    walk_next_y = base_y;
    walk_next_rightward = rightward;
    walk_next_second = second_part;
    if (step_across)
      walk_next_x = rightward ? base_x + 4'd2 : base_x - 4'd2;
    if (step_down | step_up) begin
      walk_next_y = step_down ? base_y + 4'd2 : base_y - 4'd2;
      walk_next_rightward = ~rightward;
    end
    if (jump_left) begin
      walk_next_x = {star_x - 3'd1, 1'b0};
      walk_next_y = {star_y, 1'b0};
      walk_next_rightward = 1'b0;
      walk_next_second = 1'b1;
    end
    if (jump_up) begin
      walk_next_x = {star_x, 1'b0};
      walk_next_y = {star_y - 3'd1, 1'b0};
      walk_next_rightward = 1'b1;
      walk_next_second = 1'b1;
    end
  end

  // Queue of group hits, two entries, slot 0 at the head
  group_hits_t queue [2];
  logic [1:0]  queue_count;
  logic        queue_space;
  logic        push;
  group_hits_t push_entry;
  logic        pop;
  logic        root_push;
  logic        star_found;
  logic        star_final;
  logic        walk_space;
  logic        advance;

  assign queue_space = queue_count != 2'd2;
  assign root_push = load & root_done;

  always_comb begin
    push_entry.probe = setup.probe;
    push_entry.viewport = setup.viewport;
    push_entry.entry = entry;
    push_entry.reserve = setup.reserve;
    push_entry.last = 1'b1;
    push_entry.mask = '0;
    push_entry.mask[{load_y0[0], load_x0[0]}] = root_pass != '0;
    push_entry.group_x = load_x0[3:1];
    push_entry.group_y = load_y0[3:1];
    push = root_push;
    if (star_found) begin
      push_entry.probe = pair_probe;
      push_entry.viewport = pair_viewport;
      push_entry.entry = pair_entry;
      push_entry.reserve = pair_reserve;
      push_entry.last = star_final;
      push_entry.mask = star_mask;
      push_entry.group_x = chosen_x ? far_x[3:1] : base_x[3:1];
      push_entry.group_y = chosen_y ? far_y[3:1] : base_y[3:1];
      push = 1'b1;
    end
    if (state == WALK) begin
      push_entry.probe = pair_probe;
      push_entry.viewport = pair_viewport;
      push_entry.entry = pair_entry;
      push_entry.reserve = pair_reserve;
      push_entry.last = walk_final;
      push_entry.mask = pass;
      push_entry.group_x = group_x;
      push_entry.group_y = group_y;
      push = queue_space & ~at_star & ((pass != '0) | walk_final);
    end
  end

  // The walk holds while the queue is full. The star group was queued by the descent, so the walk
  // leaves it without a queue entry.
  assign walk_space = queue_space | at_star;
  assign advance = (state == DESCEND) | ((state == WALK) & walk_space);

  // Walk control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (load & ~root_done)
            state <= DESCEND;
        end
        DESCEND: begin
          if (star_found)
            state <= star_final ? IDLE : WALK;
        end
        default: begin
          if (advance & walk_final)
            state <= IDLE;
        end
      endcase
    end
  end

  // A pair is loaded only with a free queue entry, so a pair that ends at the root level pushes at once.
  assign ready = (state == IDLE) & queue_space;

  // Position, valid flags and walk move of the next children: the root's at load, the chosen child's in
  // the descent (all choices are prepared beside the test, and the choice is the last select before the
  // registers), the next group's in the walk
  logic       descending;
  logic       walking;
  logic [3:0] half_size;

  assign descending = state == DESCEND;
  assign walking = (state == WALK) & walk_space;
  assign half_size = child_size >> 1;
  assign far_x = base_x + child_size;
  assign far_y = base_y + child_size;

  logic [1:0] column_valid_next [2];
  logic [1:0] row_valid_next [2];
  move_t      star_move [4];

  always_comb begin
    column_valid_next[0] = child_valid(base_x, half_size, box_x0, box_x1);
    column_valid_next[1] = child_valid(far_x, half_size, box_x0, box_x1);
    row_valid_next[0] = child_valid(base_y, half_size, box_y0, box_y1);
    row_valid_next[1] = child_valid(far_y, half_size, box_y0, box_y1);
    for (int t = 0; t < 4; t++) begin
      star_move[t] = walk_move(t % 2 != 0 ? far_x[3:1] : base_x[3:1], t / 2 != 0 ? far_y[3:1] : base_y[3:1],
                               1'b1, 1'b0, t % 2 != 0 ? far_x[3:1] : base_x[3:1],
                               t / 2 != 0 ? far_y[3:1] : base_y[3:1], box_x0[3:1], box_x1[3:1], box_y0[3:1],
                               box_y1[3:1]);
    end
  end

  // The pair registers follow the offered setup in every idle cycle, whether admission admits it or
  // not, so the admission decision reaches only the state and the queue.
  logic idle;

  assign idle = state == IDLE;

  // The last descent level finds the star group and queues it. A star that is the box's only group
  // ends the pair there.
  assign star_found = descending & (child_size == 4'd2);
  assign star_final = star_move[chosen].final_group;

  always_ff @(posedge clk) begin
    if (idle) begin
      child_size <= 4'd4;
      base_x <= {root_chosen[0], 3'd0};
      base_y <= {root_chosen[1], 3'd0};
      second_part <= 1'b0;
      rightward <= 1'b1;
      at_star <= 1'b0;
      column_valid <= child_valid({root_chosen[0], 3'd0}, 4'd4, load_x0, load_x1);
      row_valid <= child_valid({root_chosen[1], 3'd0}, 4'd4, load_y0, load_y1);
    end else if (descending) begin
      child_size <= half_size;
      base_x <= chosen_x ? far_x : base_x;
      base_y <= chosen_y ? far_y : base_y;
      star_x <= chosen_x ? far_x[3:1] : base_x[3:1];
      star_y <= chosen_y ? far_y[3:1] : base_y[3:1];
      at_star <= child_size == 4'd2;
      move <= star_move[chosen];
      column_valid <= column_valid_next[chosen_x];
      row_valid <= row_valid_next[chosen_y];
    end else if (walking) begin
      base_x <= walk_next_x;
      base_y <= walk_next_y;
      at_star <= 1'b0;
      rightward <= walk_next_rightward;
      second_part <= walk_next_second;
      move <= walk_move(walk_next_x[3:1], walk_next_y[3:1], walk_next_rightward, walk_next_second, star_x, star_y,
                        box_x0[3:1], box_x1[3:1], box_y0[3:1], box_y1[3:1]);
      column_valid <= child_valid(walk_next_x, 4'd1, box_x0, box_x1);
      row_valid <= child_valid(walk_next_y, 4'd1, box_y0, box_y1);
    end
  end

  // Operand updates
  // Descent: the chosen child's corner term carries over and the new corner lies half the child size
  // away (toward the low side where the coefficient is positive); the sums of both children are made
  // before the choice. Walk: a step adds two bins of a or b; a jump starts from the star group's
  // terms, kept when the descent ends.
  logic     jump;
  x_value_t column_half [EDGES];
  y_value_t row_half [EDGES];
  x_value_t column_from [EDGES][2];
  x_value_t column_step [EDGES][2];
  x_value_t column_sum [EDGES][2];
  y_value_t row_from [EDGES][2];
  y_value_t row_step [EDGES][2];
  y_value_t row_sum [EDGES][2];
  x_value_t column_chosen [EDGES][2][2];
  y_value_t row_chosen [EDGES][2][2];

  assign jump = jump_left | jump_up;

  // Terms one and three bins in from the corner of either 4x4 child
  x_value_t column_one_sum [EDGES][2];
  x_value_t column_three_sum [EDGES][2];
  y_value_t row_one_sum [EDGES][2];
  y_value_t row_three_sum [EDGES][2];

  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      for (int h = 0; h < 2; h++) begin
        column_one_sum[e][h] = column[e][h] + column_one[e];
        column_three_sum[e][h] = column[e][h] + column_three[e];
        row_one_sum[e][h] = row[e][h] + row_one[e];
        row_three_sum[e][h] = row[e][h] + row_three[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      case (child_size)
        4'd4: begin
          column_half[e] = x_value_t'(a[e]) <<< 1;
          row_half[e] = y_value_t'(b[e]) <<< 1;
        end
        default: begin
          column_half[e] = x_value_t'(a[e]);
          row_half[e] = y_value_t'(b[e]);
        end
      endcase
      for (int h = 0; h < 2; h++) begin
        column_from[e][h] = column[e][h];
        row_from[e][h] = row[e][h];
        column_step[e][h] = '0;
        row_step[e][h] = '0;
        if (descending) begin
          column_step[e][h] = a_positive[e] ? -column_half[e] : column_half[e];
          row_step[e][h] = b_positive[e] ? -row_half[e] : row_half[e];
        end else if (jump) begin
          column_from[e][h] = column_keep[e];
          row_from[e][h] = row_keep[e];
          if (jump_left) begin
            column_step[e][h] = x_value_t'(a[e]) * x_value_t'(h - 2);
            row_step[e][h] = y_value_t'(b[e]) * y_value_t'(h);
          end else begin
            column_step[e][h] = x_value_t'(a[e]) * x_value_t'(h);
            row_step[e][h] = y_value_t'(b[e]) * y_value_t'(h - 2);
          end
        end else begin
          if (step_across)
            column_step[e][h] = rightward ? x_value_t'(a[e]) <<< 1 : -(x_value_t'(a[e]) <<< 1);
          if (step_down | step_up)
            row_step[e][h] = step_down ? y_value_t'(b[e]) <<< 1 : -(y_value_t'(b[e]) <<< 1);
        end
        column_sum[e][h] = column_from[e][h] + column_step[e][h];
        row_sum[e][h] = row_from[e][h] + row_step[e][h];
        column_chosen[e][h][0] = a_positive[e] ? column_sum[e][h] : column[e][h];
        column_chosen[e][h][1] = a_positive[e] ? column[e][h] : column_sum[e][h];
        row_chosen[e][h][0] = b_positive[e] ? row_sum[e][h] : row[e][h];
        row_chosen[e][h][1] = b_positive[e] ? row[e][h] : row_sum[e][h];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < EDGES; e++) begin
      if (idle) begin
        edge_always[e] <= load_always[e];
        edge_never[e] <= load_never[e];
        a[e] <= load_a[e];
        b[e] <= load_b[e];
        a_positive[e] <= load_a_positive[e];
        b_positive[e] <= load_b_positive[e];
        column_one[e] <= load_a_positive[e] ? -x_value_t'(load_a[e]) : x_value_t'(load_a[e]);
        column_three[e] <= load_a_positive[e] ? -x_value_t'(load_a[e]) - (x_value_t'(load_a[e]) <<< 1)
                                              : x_value_t'(load_a[e]) + (x_value_t'(load_a[e]) <<< 1);
        row_one[e] <= load_b_positive[e] ? -y_value_t'(load_b[e]) : y_value_t'(load_b[e]);
        row_three[e] <= load_b_positive[e] ? -y_value_t'(load_b[e]) - (y_value_t'(load_b[e]) <<< 1)
                                           : y_value_t'(load_b[e]) + (y_value_t'(load_b[e]) <<< 1);
        for (int h = 0; h < 2; h++) begin
          column[e][h] <= root_chosen[0] ? child_column[e][1][h] : child_column[e][0][h];
          row[e][h] <= root_chosen[1] ? child_row[e][1][h] : child_row[e][0][h];
        end
      end else if (descending) begin
        column[e][0] <= column_chosen[e][chosen_x][0];
        column[e][1] <= column_chosen[e][chosen_x][1];
        row[e][0] <= row_chosen[e][chosen_y][0];
        row[e][1] <= row_chosen[e][chosen_y][1];
        if (child_size == 4'd2) begin
          column_keep[e] <= column_chosen[e][chosen_x][0];
          row_keep[e] <= row_chosen[e][chosen_y][0];
        end
        if (child_size == 4'd4) begin
          column_between[e][0] <= a_positive[e] ? column_three_sum[e][chosen_x] : column_one_sum[e][chosen_x];
          column_between[e][1] <= a_positive[e] ? column_one_sum[e][chosen_x] : column_three_sum[e][chosen_x];
          row_between[e][0] <= b_positive[e] ? row_three_sum[e][chosen_y] : row_one_sum[e][chosen_y];
          row_between[e][1] <= b_positive[e] ? row_one_sum[e][chosen_y] : row_three_sum[e][chosen_y];
        end
      end else if (walking) begin
        if (step_across | jump) begin
          column[e][0] <= column_sum[e][0];
          column[e][1] <= column_sum[e][1];
        end
        if (step_down | step_up | jump) begin
          row[e][0] <= row_sum[e][0];
          row[e][1] <= row_sum[e][1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (idle) begin
      pair_extended <= setup.extended;
      box_x0 <= load_x0;
      box_x1 <= load_x1;
      box_y0 <= load_y0;
      box_y1 <= load_y1;
      pair_probe <= setup.probe;
      pair_viewport <= setup.viewport;
      pair_entry <= entry;
      pair_reserve <= setup.reserve;
    end
  end

  // Output: the lowest hit of the head group, then the marker after the last group of a pair
  logic [3:0] head_mask;
  logic [1:0] head_bit;
  logic       head_marker;
  logic [3:0] head_mask_left;
  logic       send;

  always_comb begin
    head_mask = queue[0].mask;
    head_bit = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (head_mask[i])
        head_bit = 2'(i);
    end
  end

  assign head_marker = head_mask == '0;
  assign head_mask_left = head_mask & ~(4'd1 << head_bit);
  assign send = hit_valid & hit_ready;
  assign pop = send & (head_marker | ((head_mask_left == '0) & ~queue[0].last));

  assign hit_valid = queue_count != 2'd0;
  assign hit.marker = head_marker;
  assign hit.probe = queue[0].probe;
  assign hit.viewport = queue[0].viewport;
  assign hit.bin = {queue[0].group_y, head_bit[1], queue[0].group_x, head_bit[0]};
  assign hit.entry = queue[0].entry;
  assign hit.reserve = queue[0].reserve;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // The push is refused while two entries wait, so a pop and a push never meet at two entries.
  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
      if (push & (queue_count == 2'd1))
        queue[0] <= push_entry;
    end else begin
      if (send)
        queue[0].mask <= head_mask_left;
      if (push & (queue_count == 2'd0))
        queue[0] <= push_entry;
      if (push & (queue_count == 2'd1))
        queue[1] <= push_entry;
    end
  end

  // Checks
  // The star's bins were tested twice, by the sixteen testers and again by the four in its walk cycle.
  logic [3:0] star_queued;

  always_ff @(posedge clk) begin
    if (star_found)
      star_queued <= star_mask;
  end

  // A passing block holds a hit bin (the block test is exact), so the descent below its first level
  // and the star group always find a passing child.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load & ~ready));
      assert (!(root_push & ~queue_space));
      assert (!((state == DESCEND) & (pass == '0)));
      assert (!((state == WALK) & at_star & (pass != star_queued)));
      // latency: the first group goes into the queue 2 cycles after the load, into a free entry
      assert (!(star_found & ((star_mask == '0) | ~queue_space)));
      assert (!((state == DESCEND) & (child_size != 4'd4) & (child_size != 4'd2)));
    end
  end

  // scan_en has no use here: the unit has no clock gate.
  logic unused_inputs;
  assign unused_inputs = scan_en ^ (|setup.record) ^ setup.null_pair ^ setup.eob;

endmodule
