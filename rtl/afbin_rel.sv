// Release
module afbin_rel
  import afbin_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,
  input  logic empty,
  output logic done,
  // writers
  input  logic [NUM_VIEWPORTS-1:0][255:0] touched,
  output logic [NUM_VIEWPORTS-1:0]        table_read,
  output logic [7:0]                      bin,
  input  ht_word_t [NUM_VIEWPORTS-1:0]    word,
  output logic [NUM_VIEWPORTS-1:0]        pool_read,
  output logic [8:0]                      chunk,
  input  chunk_t [NUM_VIEWPORTS-1:0]      chunk_data,
  // record store
  output logic         rec_re,
  output logic [8:0]   rec_id,
  input  logic [255:0] rec_data,
  // beats to the output buffer
  output logic  beat_valid,
  input  logic  beat_ready,
  output beat_t beat
);

  // A bin's head/tail word, as read
  typedef struct packed {
    logic [2:0] viewport;
    logic [7:0] bin;
    logic       final_bin;
    ht_word_t   word;
  } bin_word_t;

  // One chunk, or the pending entries of a bin
  typedef struct packed {
    logic [2:0]   viewport;
    logic [7:0]   bin;
    entry_t [4:0] entries;
    logic [2:0]   count;
    logic         opens_bin;
    logic         closes_bin;
    logic         final_bin;
  } group_t;

  // Lowest set bit of sixteen
  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    lowest_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i])
        lowest_set = 4'(i);
    end
  endfunction

  // Start and finish
  // start may be a pulse or a level held until done, so a release begins only after start was seen low.
  // Admission's start is low out of reset, so reset arms the unit.
  logic busy;
  logic armed;
  logic begin_release;
  logic final_accepted;

  assign begin_release = start & armed & ~busy;
  assign final_accepted = beat_valid & beat_ready & beat.flags[OUT_EOB];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      armed <= 1'b1;
      done <= 1'b0;
    end else begin
      done <= final_accepted;
      if (begin_release)
        busy <= 1'b1;
      else if (final_accepted)
        busy <= 1'b0;
      if (begin_release)
        armed <= 1'b0;
      else if (~start)
        armed <= 1'b1;
    end
  end

  // Bin finder over the touched map of one viewport at a time
  logic         scanning;
  logic [2:0]   scan_viewport;
  logic [255:0] remaining;
  logic [15:0]  group_any;
  logic         found;
  logic [3:0]   found_group;
  logic [15:0]  found_group_bits;
  logic [7:0]   found_bin;
  logic         scan_last;
  logic         load_map;
  logic [2:0]   load_viewport;
  logic         take_bin;

  always_comb begin
    for (int g = 0; g < 16; g++)
      group_any[g] = |remaining[16*g +: 16];
  end

  assign found = |group_any;
  assign found_group = lowest_set(group_any);
  assign found_group_bits = remaining[16*found_group +: 16];
  assign found_bin = {found_group, lowest_set(found_group_bits)};
  assign scan_last = scanning & ~found & (scan_viewport == 3'd7);
  assign load_map = (begin_release & ~empty) | (scanning & ~found & (scan_viewport != 3'd7));
  assign load_viewport = begin_release ? 3'd0 : scan_viewport + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      scan_viewport <= 3'd0;
    end else if (load_map) begin
      scanning <= 1'b1;
      scan_viewport <= load_viewport;
    end else if (scan_last) begin
      scanning <= 1'b0;
    end
  end

  // The map register is idle between batches, so its clock is gated.
  logic remaining_clock;

  afbin_icg u_remaining_gate (
    .clk       (clk),
    .enable    (load_map | take_bin | rst),
    .scan_en   (scan_en),
    .gated_clk (remaining_clock)
  );

  always_ff @(posedge remaining_clock) begin
    if (load_map)
      remaining <= touched[load_viewport];
    else if (take_bin)
      remaining <= remaining & ~(256'd1 << found_bin);
  end

  // Request register
  // A found bin waits here until the next bin is found or the scan ends, so that it goes out knowing
  // whether it is the batch's last.
  logic       request_valid;
  logic [2:0] request_viewport;
  logic [7:0] request_bin;
  logic       scan_done;
  logic       request_final;
  logic       request_issue;
  logic       word_credit;

  assign request_final = ~(scanning & found);
  assign request_issue = request_valid & word_credit & ((scanning & found) | scan_last | scan_done);
  assign take_bin = scanning & found & (~request_valid | request_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      if (take_bin)
        request_valid <= 1'b1;
      else if (request_issue)
        request_valid <= 1'b0;
      scan_done <= request_valid & ~request_issue & (scan_last | scan_done);
    end
  end

  always_ff @(posedge clk) begin
    if (take_bin) begin
      request_viewport <= scan_viewport;
      request_bin <= found_bin;
    end
  end

  // Table read
  logic       read_valid;
  logic [2:0] read_viewport;
  logic [7:0] read_bin;
  logic       read_final;

  assign table_read = request_issue ? (NUM_VIEWPORTS'(1) << request_viewport) : '0;
  assign bin = request_bin;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= request_issue;
  end

  always_ff @(posedge clk) begin
    read_viewport <= request_viewport;
    read_bin <= request_bin;
    read_final <= request_final;
  end

  // Word queue
  bin_word_t arrived_word;
  bin_word_t head_word;
  logic [1:0] word_count;
  logic       word_valid;
  logic       word_pop;
  logic       word_pop_early;
  logic [1:0] word_occupancy;

  assign arrived_word.viewport = read_viewport;
  assign arrived_word.bin = read_bin;
  assign arrived_word.final_bin = read_final;
  assign arrived_word.word = word[read_viewport];

  afbin_rel_queue #(
    .WIDTH ($bits(bin_word_t))
  ) u_word_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (read_valid),
    .push_data (arrived_word),
    .pop       (word_pop),
    .head      (head_word),
    .count     (word_count)
  );

  // A read is issued only when its word has a place on arrival. Pops that depend on chunk data are left
  // out of the credit to keep pool data off the table read path.
  assign word_valid = word_count != 2'd0;
  assign word_occupancy = word_count + {1'b0, read_valid};
  assign word_credit = (word_occupancy < 2'd2) | ((word_occupancy == 2'd2) & word_pop_early);

  // Group fetcher, full chunks from head to tail, then the pending entries
  typedef enum logic [1:0] {
    FETCH_START,
    FETCH_WAIT,
    FETCH_ISSUE,
    FETCH_PENDING
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic         fetch_opens;
  logic [8:0]   fetch_chunk;
  entry_t [4:0] arrived_ids;
  logic [8:0]   arrived_next;
  logic         single_group;
  logic         chunk_closes;
  logic [1:0]   group_count;
  logic         group_space;
  logic         group_push;
  logic         group_pop;
  group_t       pending_group;
  group_t       chunk_group;
  group_t       group_in;
  group_t       group;
  logic         pool_issue;

  assign arrived_ids = chunk_data[head_word.viewport].ids;
  assign arrived_next = chunk_data[head_word.viewport].next;
  assign single_group = head_word.word.head == head_word.word.tail;
  assign chunk_closes = (arrived_next == head_word.word.tail) & (head_word.word.npending == 3'd0);
  assign group_space = group_count != 2'd2;

  assign pending_group.viewport = head_word.viewport;
  assign pending_group.bin = head_word.bin;
  assign pending_group.entries = {10'd0, head_word.word.pending};
  assign pending_group.count = head_word.word.npending;
  assign pending_group.opens_bin = fetch_state == FETCH_START;
  assign pending_group.closes_bin = 1'b1;
  assign pending_group.final_bin = head_word.final_bin;

  assign chunk_group.viewport = head_word.viewport;
  assign chunk_group.bin = head_word.bin;
  assign chunk_group.entries = arrived_ids;
  assign chunk_group.count = 3'd5;
  assign chunk_group.opens_bin = fetch_opens;
  assign chunk_group.closes_bin = chunk_closes;
  assign chunk_group.final_bin = head_word.final_bin & chunk_closes;

  // The space for a chunk is checked when its read is issued.
  always_comb begin
    pool_issue = 1'b0;
    group_push = 1'b0;
    word_pop = 1'b0;
    group_in = pending_group;
    case (fetch_state)
      FETCH_START: begin
        if (word_valid & group_space) begin
          group_push = single_group;
          word_pop = single_group;
          pool_issue = ~single_group;
        end
      end
      FETCH_WAIT: begin
        group_in = chunk_group;
        group_push = 1'b1;
        word_pop = chunk_closes;
      end
      FETCH_ISSUE: begin
        pool_issue = group_space;
      end
      FETCH_PENDING: begin
        group_push = group_space;
        word_pop = group_space;
      end
    endcase
  end

  assign word_pop_early = word_valid & group_space & (((fetch_state == FETCH_START) & single_group) | (fetch_state == FETCH_PENDING));
  assign pool_read = pool_issue ? (NUM_VIEWPORTS'(1) << head_word.viewport) : '0;
  assign chunk = (fetch_state == FETCH_START) ? head_word.word.head : fetch_chunk;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= FETCH_START;
    end else begin
      case (fetch_state)
        FETCH_START: begin
          if (pool_issue)
            fetch_state <= FETCH_WAIT;
        end
        FETCH_WAIT: begin
          if (arrived_next != head_word.word.tail)
            fetch_state <= FETCH_ISSUE;
          else if (head_word.word.npending != 3'd0)
            fetch_state <= FETCH_PENDING;
          else
            fetch_state <= FETCH_START;
        end
        FETCH_ISSUE: begin
          if (pool_issue)
            fetch_state <= FETCH_WAIT;
        end
        FETCH_PENDING: begin
          if (word_pop)
            fetch_state <= FETCH_START;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_START)
      fetch_opens <= 1'b1;
    else if (fetch_state == FETCH_WAIT)
      fetch_opens <= 1'b0;
    if (fetch_state == FETCH_WAIT)
      fetch_chunk <= arrived_next;
  end

  // Group queue
  afbin_rel_queue #(
    .WIDTH ($bits(group_t))
  ) u_group_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (group_push),
    .push_data (group_in),
    .pop       (group_pop),
    .head      (group),
    .count     (group_count)
  );

  // Beat emitter, one record read a cycle
  // The record store holds its read data until the next read, so a read is issued only when the beat
  // register is free or handing its beat over in this cycle.
  logic       group_valid;
  logic [2:0] emit_position;
  logic       emit_second;
  entry_t     emit_entry;
  logic       entry_done;
  logic       group_done;
  logic       beat_free;
  logic       emit;
  logic [4:0] emit_flags;

  assign group_valid = group_count != 2'd0;
  always_comb begin
    emit_entry = group.entries[0];
    for (int k = 1; k < 5; k++) begin
      if (emit_position == 3'(k))
        emit_entry = group.entries[k];
    end
  end
  assign entry_done = ~emit_entry.extended | emit_second;
  assign group_done = entry_done & (emit_position == group.count - 3'd1);
  assign beat_free = ~beat_valid | beat_ready;
  assign emit = group_valid & beat_free;
  assign group_pop = emit & group_done;
  assign rec_re = emit;
  assign rec_id = emit_entry.id + {8'd0, emit_second};

  always_comb begin
    emit_flags = '0;
    emit_flags[OUT_FIRST_IN_BIN] = group.opens_bin & (emit_position == 3'd0) & ~emit_second;
    emit_flags[OUT_LAST_IN_BIN] = group.closes_bin & group_done;
    emit_flags[OUT_EOB] = group.closes_bin & group.final_bin & group_done;
    emit_flags[OUT_CONTINUED] = emit_entry.extended & ~emit_second;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_position <= 3'd0;
      emit_second <= 1'b0;
    end else if (emit) begin
      if (~entry_done)
        emit_second <= 1'b1;
      else if (group_done) begin
        emit_second <= 1'b0;
        emit_position <= 3'd0;
      end else begin
        emit_second <= 1'b0;
        emit_position <= emit_position + 3'd1;
      end
    end
  end

  // Beat register
  // A batch with no entries sends one beat, flagged end of batch and empty, with a zero record. Admission's
  // empty flag gives it at once; a batch whose pairs hit no bin gives it when the scan ends.
  localparam logic [4:0] EMPTY_FLAGS = (5'd1 << OUT_EOB) | (5'd1 << OUT_EMPTY);

  logic       empty_beat;
  logic       beat_blank;
  logic [4:0] beat_flags;
  logic [2:0] beat_viewport;
  logic [7:0] beat_bin;

  assign empty_beat = (begin_release & empty) | (scan_last & ~request_valid);

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else if (beat_free)
      beat_valid <= emit | empty_beat;
  end

  always_ff @(posedge clk) begin
    if (beat_free) begin
      beat_blank <= empty_beat;
      beat_flags <= empty_beat ? EMPTY_FLAGS : emit_flags;
      beat_viewport <= empty_beat ? 3'd0 : group.viewport;
      beat_bin <= empty_beat ? 8'd0 : group.bin;
    end
  end

  assign beat.flags = beat_flags;
  assign beat.viewport = beat_viewport;
  assign beat.bin = beat_bin;
  assign beat.record = beat_blank ? 256'd0 : rec_data;

endmodule
