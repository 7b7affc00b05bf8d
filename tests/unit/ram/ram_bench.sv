// SRAM wrapper unit bench
// Each of the five RAM wrappers runs with its macro model and the clock-gate model under random
// traffic. The bench checks every cycle of every macro clock pin: one rising edge, at the clock
// edge, in a cycle with an access, rst or scan_en, and none in any other cycle. It also checks
// that reads return what was written and that read data stays at the output while a port idles.

package ram_bench_pkg;
  // least accesses and idle cycles per clock pin, so the bench cannot pass on little traffic
  localparam int MIN_COUNT = 1000;

  int faults = 0;
  int shown [string];

  // summaries printed, one for each clock pin and one for each wrapper's data
  int summaries = 0;
  localparam int SUMMARIES = 12;

  // Print the first 20 faults of each source; count them all.
  function automatic void fault(string source, string message);
    faults++;
    if (!shown.exists(source))
      shown[source] = 0;
    if (shown[source] < 20)
      $display("ram_bench: FAIL %s", message);
    shown[source]++;
  endfunction
endpackage

// One macro clock pin, judged per cycle of its ungated clock
// The window of a cycle ends 50 ps after its clock edge, before the bench changes any input.
module ram_clock_check #(
  parameter string NAME = "pin"
) (
  input logic clock,
  input logic access,
  input logic open,
  input logic pin,
  input logic finish
);
  timeunit 1ns;
  timeprecision 100fs;
  import ram_bench_pkg::*;

  int      edges_in_window = 0;
  realtime edge_time = 0;
  logic    expect_edge;
  logic    was_access;
  realtime clock_time;
  string   reason;
  int      cycles = 0;
  int      accesses = 0;
  int      edges = 0;
  int      idle = 0;
  int      opened_alone = 0;
  int      access_run = 0;
  int      idle_run = 0;
  int      longest_access_run = 0;
  int      longest_idle_run = 0;

  // count the pin's rising edges
  always @(posedge pin) begin
    edges_in_window++;
    edges++;
    edge_time = $realtime;
  end

  // judge each cycle
  always @(posedge clock) begin
    expect_edge = open;
    was_access = access;
    clock_time = $realtime;
    #0.05;
    cycles++;
    if (expect_edge !== 1'b1 && expect_edge !== 1'b0)
      fault(NAME, $sformatf("%s cycle %0d: gate enable %b", NAME, cycles, expect_edge));
    if (was_access === 1'b1)
      reason = "an access";
    else
      reason = "rst or scan_en";
    if (expect_edge === 1'b1 && edges_in_window != 1)
      fault(NAME, $sformatf("%s cycle %0d at %0.4f ns: %0d rising edges in a cycle with %s, expected 1",
                            NAME, cycles, clock_time, edges_in_window, reason));
    else if (expect_edge === 1'b1 && edge_time != clock_time)
      fault(NAME, $sformatf("%s cycle %0d: rising edge at %0.4f ns, not at the clock edge at %0.4f ns",
                            NAME, cycles, edge_time, clock_time));
    else if (expect_edge !== 1'b1 && edges_in_window != 0)
      fault(NAME, $sformatf("%s cycle %0d at %0.4f ns: %0d rising edges in a cycle without access, rst or scan_en",
                            NAME, cycles, clock_time, edges_in_window));
    edges_in_window = 0;

    // counts
    if (was_access === 1'b1) begin
      accesses++;
      access_run++;
      idle_run = 0;
    end else begin
      access_run = 0;
      if (expect_edge === 1'b1) begin
        opened_alone++;
        idle_run = 0;
      end else begin
        idle++;
        idle_run++;
      end
    end
    if (access_run > longest_access_run)
      longest_access_run = access_run;
    if (idle_run > longest_idle_run)
      longest_idle_run = idle_run;
  end

  // summary and least counts
  always @(posedge finish) begin
    summaries++;
    $display("ram_bench: %s: %0d cycles, %0d accesses, %0d edges, %0d idle cycles, %0d cycles opened by %s",
             NAME, cycles, accesses, edges, idle, opened_alone,
             $sformatf("rst or scan_en alone; longest runs %0d accesses, %0d idle", longest_access_run, longest_idle_run));
    if (accesses < MIN_COUNT || idle < MIN_COUNT)
      fault({NAME, " counts"}, $sformatf("%s: %0d accesses and %0d idle cycles checked, fewer than %0d",
                                         NAME, accesses, idle, MIN_COUNT));
  end
endmodule

// Random accesses of one port
// Runs of 1 to 12 cycles, each idle, busy (an access every cycle) or mixed (an access in half the
// cycles), with a write share of 0 to 4 quarters per run.
module ram_traffic #(
  parameter int unsigned SEED = 1
) (
  input  logic clock,
  output logic access,
  output logic write
);
  timeunit 1ns;
  timeprecision 100fs;
  import ram_bench_pkg::*;

  // xorshift32 draws from this module's own state
  int unsigned state = SEED;

  function automatic int unsigned draw(input int unsigned limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % limit;
  endfunction

  int unsigned mode = 0;
  int unsigned left = 0;
  int unsigned write_share = 0;

  initial begin
    access = 1'b0;
    write = 1'b0;
  end

  always @(posedge clock) begin
    #0.1;
    if (left == 0) begin
      mode = draw(3);
      left = 1 + draw(12);
      write_share = draw(5);
    end
    left--;
    case (mode)
      0: access = 1'b0;
      1: access = 1'b1;
      default: access = draw(2) == 1;
    endcase
    write = draw(4) < write_share;
  end
endmodule

// Random pulses of rst or scan_en
// The first pulse lasts FIRST cycles from the start; later ones start at a chance of one in CHANCE
// per cycle and last 1 to LONGEST cycles.
module ram_pulse #(
  parameter int unsigned SEED = 1,
  parameter int unsigned CHANCE = 150,
  parameter int unsigned LONGEST = 4,
  parameter int unsigned FIRST = 0
) (
  input  logic clock,
  output logic pulse
);
  timeunit 1ns;
  timeprecision 100fs;
  import ram_bench_pkg::*;

  // xorshift32 draws from this module's own state
  int unsigned state = SEED;

  function automatic int unsigned draw(input int unsigned limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % limit;
  endfunction

  int unsigned left = FIRST;

  initial pulse = FIRST > 0;

  always @(posedge clock) begin
    #0.1;
    if (left == 0 && draw(CHANCE) == 0)
      left = 1 + draw(LONGEST);
    pulse = left > 0;
    if (left > 0)
      left--;
  end
endmodule

// Single-port wrapper: input FIFO (KIND 0), chunk pool (KIND 1) or record store (KIND 2)
module ram_single_port_unit #(
  parameter string       NAME = "fifo",
  parameter int          KIND = 0,
  parameter int          ADDRESS_BITS = 6,
  parameter int          DATA_BITS = 256,
  parameter int unsigned SEED = 1,
  parameter int          CYCLES = 44000
) (
  input  logic clk,
  input  logic finish,
  output logic done
);
  timeunit 1ns;
  timeprecision 100fs;
  import ram_bench_pkg::*;

  localparam int WORDS = 1 << ADDRESS_BITS;

  logic                    rst;
  logic                    scan_en;
  logic                    enable;
  logic                    write;
  logic [ADDRESS_BITS-1:0] address = '0;
  logic [DATA_BITS-1:0]    write_data = '0;
  logic [DATA_BITS-1:0]    read_data;
  logic                    macro_pin;

  // wrapper and its macro
  if (KIND == 0) begin : g_fifo
    afbin_ram_fifo dut (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (enable),
      .we      (write),
      .addr    (address),
      .wdata   (write_data),
      .rdata   (read_data)
    );
    assign macro_pin = dut.u_macro.clk;
  end else if (KIND == 1) begin : g_pool
    afbin_ram_pool dut (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );
    assign macro_pin = dut.u_macro.clk;
  end else begin : g_record
    afbin_ram_record dut (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );
    assign macro_pin = dut.u_macro.clk;
  end

  // traffic, rst and scan_en
  ram_traffic #(.SEED(SEED)) u_traffic (.clock(clk), .access(enable), .write(write));
  ram_pulse #(.SEED(SEED + 100), .CHANCE(150), .LONGEST(4), .FIRST(4)) u_reset (.clock(clk), .pulse(rst));
  ram_pulse #(.SEED(SEED + 200), .CHANCE(200), .LONGEST(6)) u_scan (.clock(clk), .pulse(scan_en));

  // xorshift32 draws from this module's own state
  int unsigned state = SEED + 300;

  function automatic int unsigned draw(input int unsigned limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % limit;
  endfunction

  // Addresses fall in the lowest eight words three times in four, so reads find written words.
  always @(posedge clk) begin
    #0.1;
    address = draw(4) != 0 ? ADDRESS_BITS'(draw(8)) : ADDRESS_BITS'(draw(WORDS));
    for (int i = 0; i < DATA_BITS; i += 32)
      write_data[i +: 32] = draw(32'hffff_ffff);
  end

  // clock pin
  ram_clock_check #(.NAME({NAME, " clk"})) u_clock (
    .clock  (clk),
    .access (enable),
    .open   (enable | rst | scan_en),
    .pin    (macro_pin),
    .finish (finish)
  );

  // reference memory and read data
  logic [DATA_BITS-1:0]    memory [WORDS];
  logic                    written [WORDS];
  logic                    read_now;
  logic                    known;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [DATA_BITS-1:0]    expected;
  logic [DATA_BITS-1:0]    held;
  logic                    held_valid = 1'b0;
  int                      cycle = 0;
  int                      writes = 0;
  int                      reads = 0;
  int                      reads_compared = 0;
  int                      held_checks = 0;

  initial
    for (int i = 0; i < WORDS; i++)
      written[i] = 1'b0;

  always @(posedge clk) begin
    cycle++;
    read_now = enable === 1'b1 && write === 1'b0;
    read_address = address;
    expected = memory[address];
    known = written[address];
    if (enable === 1'b1 && write === 1'b1) begin
      memory[address] = write_data;
      written[address] = 1'b1;
      writes++;
    end
    #0.05;
    if (read_now) begin
      reads++;
      if (known) begin
        reads_compared++;
        if (read_data !== expected)
          fault({NAME, " data"}, $sformatf("%s read data cycle %0d: word %0d reads %h, written %h",
                                           NAME, cycle, read_address, read_data, expected));
      end
      held = read_data;
      held_valid = 1'b1;
    end else if (held_valid) begin
      held_checks++;
      if (read_data !== held)
        fault({NAME, " data"}, $sformatf("%s read data cycle %0d: changed from %h to %h without a read",
                                         NAME, cycle, held, read_data));
    end
  end

  // run
  initial begin
    done = 1'b0;
    repeat (CYCLES) @(posedge clk);
    done = 1'b1;
  end

  always @(posedge finish) begin
    summaries++;
    $display("ram_bench: %s data: %0d writes, %0d reads, %0d of them compared, %0d idle-port checks of held data",
             NAME, writes, reads, reads_compared, held_checks);
    if (reads_compared < MIN_COUNT || held_checks < MIN_COUNT)
      fault({NAME, " counts"}, $sformatf("%s data: %0d reads compared and %0d held-data checks, fewer than %0d",
                                         NAME, reads_compared, held_checks, MIN_COUNT));
  end
endmodule

// Two-port wrappers: head/tail table (KIND 0, both ports on clk) or plane table (KIND 1, write
// port on pclk with the APB reset and a write mask)
module ram_two_port_unit #(
  parameter string       NAME = "headtail",
  parameter int          KIND = 0,
  parameter int          ADDRESS_BITS = 7,
  parameter int unsigned SEED = 1,
  parameter int          CYCLES = 44000
) (
  input  logic clk,
  input  logic pclk,
  input  logic finish,
  output logic done
);
  timeunit 1ns;
  timeprecision 100fs;
  import ram_bench_pkg::*;

  localparam int WORDS = 1 << ADDRESS_BITS;

  logic                    write_clock;
  logic                    rst;
  logic                    prst;
  logic                    write_reset;
  logic                    scan_en;
  logic                    read_enable;
  logic                    read_write_unused;
  logic [ADDRESS_BITS-1:0] read_address = '0;
  logic [63:0]             read_data;
  logic                    write_enable;
  logic                    write_unused;
  logic [ADDRESS_BITS-1:0] write_address = '0;
  logic [63:0]             write_data = '0;
  logic [63:0]             write_mask = '1;
  logic                    read_pin;
  logic                    write_pin;

  // wrapper and its macro
  if (KIND == 0) begin : g_headtail
    assign write_clock = clk;
    assign write_reset = rst;
    assign prst = 1'b0;
    afbin_ram_headtail dut (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );
    assign read_pin = dut.u_macro.rclk;
    assign write_pin = dut.u_macro.wclk;
  end else begin : g_table
    assign write_clock = pclk;
    assign write_reset = prst;
    afbin_ram_table dut (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .pclk          (pclk),
      .prst          (prst),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
    assign read_pin = dut.u_macro.rclk;
    assign write_pin = dut.u_macro.wclk;
  end

  // traffic of each port, rst, the APB reset and scan_en
  ram_traffic #(.SEED(SEED)) u_read_traffic (.clock(clk), .access(read_enable), .write(read_write_unused));
  ram_traffic #(.SEED(SEED + 50)) u_write_traffic (.clock(write_clock), .access(write_enable), .write(write_unused));
  ram_pulse #(.SEED(SEED + 100), .CHANCE(150), .LONGEST(4), .FIRST(4)) u_reset (.clock(clk), .pulse(rst));
  if (KIND == 1) begin : g_apb_reset
    ram_pulse #(.SEED(SEED + 150), .CHANCE(40), .LONGEST(3), .FIRST(2)) u_apb_reset (.clock(pclk), .pulse(prst));
  end
  ram_pulse #(.SEED(SEED + 200), .CHANCE(200), .LONGEST(6)) u_scan (.clock(clk), .pulse(scan_en));

  // xorshift32 draws, one state for each port
  int unsigned read_state = SEED + 300;
  int unsigned write_state = SEED + 400;

  function automatic int unsigned draw_read(input int unsigned limit);
    read_state ^= read_state << 13;
    read_state ^= read_state >> 17;
    read_state ^= read_state << 5;
    return read_state % limit;
  endfunction

  function automatic int unsigned draw_write(input int unsigned limit);
    write_state ^= write_state << 13;
    write_state ^= write_state >> 17;
    write_state ^= write_state << 5;
    return write_state % limit;
  endfunction

  // Addresses fall in the lowest eight words three times in four, so reads find written words.
  always @(posedge clk) begin
    #0.1;
    read_address = draw_read(4) != 0 ? ADDRESS_BITS'(draw_read(8)) : ADDRESS_BITS'(draw_read(WORDS));
  end

  always @(posedge write_clock) begin
    #0.1;
    write_address = draw_write(4) != 0 ? ADDRESS_BITS'(draw_write(8)) : ADDRESS_BITS'(draw_write(WORDS));
    write_data = {draw_write(32'hffff_ffff), draw_write(32'hffff_ffff)};
    if (KIND == 1)
      write_mask = draw_write(2) == 0 ? '1 : {draw_write(32'hffff_ffff), draw_write(32'hffff_ffff)};
  end

  // clock pins
  ram_clock_check #(.NAME({NAME, " rclk"})) u_read_clock (
    .clock  (clk),
    .access (read_enable),
    .open   (read_enable | rst | scan_en),
    .pin    (read_pin),
    .finish (finish)
  );

  ram_clock_check #(.NAME({NAME, " wclk"})) u_write_clock (
    .clock  (write_clock),
    .access (write_enable),
    .open   (write_enable | write_reset | scan_en),
    .pin    (write_pin),
    .finish (finish)
  );

  // reference memory; known marks the bits written so far
  logic [63:0]             memory [WORDS];
  logic [63:0]             known [WORDS];
  logic                    read_now;
  logic [ADDRESS_BITS-1:0] read_address_now;
  logic [63:0]             expected;
  logic [63:0]             expected_known;
  logic [63:0]             held;
  logic                    held_valid = 1'b0;
  int                      cycle = 0;
  int                      writes = 0;
  int                      reads = 0;
  int                      reads_compared = 0;
  int                      held_checks = 0;

  initial
    for (int i = 0; i < WORDS; i++)
      known[i] = '0;

  // The read takes the word as it was before a write at the same edge.
  always @(posedge clk) begin
    cycle++;
    read_now = read_enable === 1'b1;
    read_address_now = read_address;
    expected = memory[read_address];
    expected_known = known[read_address];
    #0.05;
    if (read_now) begin
      reads++;
      if (expected_known != '0) begin
        reads_compared++;
        if (((read_data ^ expected) & expected_known) !== '0)
          fault({NAME, " data"}, $sformatf("%s read data cycle %0d: word %0d reads %h, written %h (bits %h)",
                                           NAME, cycle, read_address_now, read_data, expected, expected_known));
      end
      held = read_data;
      held_valid = 1'b1;
    end else if (held_valid) begin
      held_checks++;
      if (read_data !== held)
        fault({NAME, " data"}, $sformatf("%s read data cycle %0d: changed from %h to %h without a read",
                                         NAME, cycle, held, read_data));
    end
  end

  // Writes enter the reference as nonblocking updates, after the reads of the same edge.
  always @(posedge write_clock) begin
    if (write_enable === 1'b1) begin
      memory[write_address] <= (memory[write_address] & ~write_mask) | (write_data & write_mask);
      known[write_address] <= known[write_address] | write_mask;
      writes++;
    end
  end

  // run
  initial begin
    done = 1'b0;
    repeat (CYCLES) @(posedge clk);
    done = 1'b1;
  end

  always @(posedge finish) begin
    summaries++;
    $display("ram_bench: %s data: %0d writes, %0d reads, %0d of them compared, %0d idle-port checks of held data",
             NAME, writes, reads, reads_compared, held_checks);
    if (reads_compared < MIN_COUNT || held_checks < MIN_COUNT)
      fault({NAME, " counts"}, $sformatf("%s data: %0d reads compared and %0d held-data checks, fewer than %0d",
                                         NAME, reads_compared, held_checks, MIN_COUNT));
  end
endmodule

// Top: clk at 909 ps, pclk at 10 ns
// The two clocks never meet: clk edges fall on whole or half picoseconds, pclk edges 0.2 ps past a
// whole picosecond, as pclk starts 3.2172 ns late. The phase of pclk to clk moves by 1 ps a period.
module ram_bench;
  timeunit 1ns;
  timeprecision 100fs;
  import ram_bench_pkg::*;

  localparam int CYCLES = 44000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic finish = 1'b0;
  logic fifo_done;
  logic pool_done;
  logic record_done;
  logic headtail_done;
  logic table_done;

  always #0.4545 clk = ~clk;

  initial begin
    #3.2172;
    forever #5 pclk = ~pclk;
  end

  ram_single_port_unit #(.NAME("fifo"), .KIND(0), .ADDRESS_BITS(6), .DATA_BITS(256), .SEED(11), .CYCLES(CYCLES))
    u_fifo (.clk(clk), .finish(finish), .done(fifo_done));
  ram_single_port_unit #(.NAME("pool"), .KIND(1), .ADDRESS_BITS(8), .DATA_BITS(64), .SEED(23), .CYCLES(CYCLES))
    u_pool (.clk(clk), .finish(finish), .done(pool_done));
  ram_single_port_unit #(.NAME("record"), .KIND(2), .ADDRESS_BITS(8), .DATA_BITS(128), .SEED(37), .CYCLES(CYCLES))
    u_record (.clk(clk), .finish(finish), .done(record_done));
  ram_two_port_unit #(.NAME("headtail"), .KIND(0), .ADDRESS_BITS(7), .SEED(41), .CYCLES(CYCLES))
    u_headtail (.clk(clk), .pclk(pclk), .finish(finish), .done(headtail_done));
  ram_two_port_unit #(.NAME("table"), .KIND(1), .ADDRESS_BITS(6), .SEED(53), .CYCLES(CYCLES))
    u_table (.clk(clk), .pclk(pclk), .finish(finish), .done(table_done));

  // progress
  initial begin
    $display("ram_bench: %0d cycles of clk (909 ps) and %0d of pclk (10 ns) on five wrappers", CYCLES,
             int'(CYCLES * 0.909 / 10.0));
    for (int part = 1; part <= 4; part++) begin
      repeat (CYCLES / 4) @(posedge clk);
      $display("ram_bench: %0d cycles, %0d faults", part * (CYCLES / 4), faults);
    end
  end

  // verdict
  initial begin
    wait (fifo_done && pool_done && record_done && headtail_done && table_done);
    #1;
    finish = 1'b1;
    #1;
    if (summaries != SUMMARIES)
      fault("bench", $sformatf("%0d summaries printed, expected %0d", summaries, SUMMARIES));
    if (faults == 0) begin
      $display("ram_bench: PASS");
      $finish;
    end else begin
      $display("ram_bench: FAIL, %0d faults", faults);
      $fatal(1, "ram_bench: FAIL");
    end
  end
endmodule
