// Macro probe test through the RAM wrappers
// +case=legal drives accesses that the design makes and must end with PROBE TEST PASS. Every
// other case drives one access or one macro clock edge that the design never makes, and a probe
// must stop the run. The pins reach the macros through afbin_ram_pool and afbin_ram_headtail, with
// their clock gates, as in the design.
module probes_test;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  // chunk pool pins
  logic        pool_enable = 1'b0;
  logic        pool_write = 1'b0;
  logic [7:0]  pool_address = '0;
  logic [63:0] pool_read_data;

  // head/tail table pins
  logic        table_read = 1'b0;
  logic [6:0]  table_read_address = '0;
  logic [63:0] table_read_data;
  logic        table_write = 1'b0;
  logic [6:0]  table_write_address = '0;

  afbin_ram_pool u_pool (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (pool_enable),
    .write      (pool_write),
    .address    (pool_address),
    .write_data (64'd0),
    .read_data  (pool_read_data)
  );

  afbin_ram_headtail u_table (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (table_read),
    .read_address  (table_read_address),
    .read_data     (table_read_data),
    .write_enable  (table_write),
    .write_address (table_write_address),
    .write_data    (64'd0)
  );

  always #0.5 clk = ~clk;

  // Drive the pins for one clock cycle, changing them after the falling edge
  task automatic pool_access(bit write, int address);
    @(negedge clk);
    pool_enable = 1'b1;
    pool_write = write;
    pool_address = 8'(address);
    @(negedge clk);
    pool_enable = 1'b0;
    pool_write = 1'b0;
  endtask

  // An append reads the word and writes it back in the next cycle, while the next append reads.
  task automatic table_append(int address);
    @(negedge clk);
    table_read = 1'b1;
    table_read_address = 7'(address);
    @(negedge clk);
    table_read = 1'b0;
    table_write = 1'b1;
    table_write_address = 7'(address);
    @(negedge clk);
    table_write = 1'b0;
  endtask

  task automatic table_release_read(int address);
    @(negedge clk);
    table_read = 1'b1;
    table_read_address = 7'(address);
    @(negedge clk);
    table_read = 1'b0;
  endtask

  // The core reset falls at once; the wrappers' synchronised rst follows its release two cycles late.
  task automatic core_reset(bit active);
    if (active) begin
      afbin_probes_pkg::core_reset_n = 1'b0;
      rst = 1'b1;
    end else begin
      afbin_probes_pkg::core_reset_n = 1'b1;
      repeat (2) @(negedge clk);
      rst = 1'b0;
    end
  endtask

  string name = "legal";

  initial begin
    void'($value$plusargs("case=%s", name));
    $display("progress: probe test case %s", name);

    // hold the core reset for a few cycles, then release it
    core_reset(1);
    repeat (4) @(negedge clk);
    core_reset(0);

    case (name)
      "legal": begin
        pool_access(1, 3);
        pool_access(1, 200);
        pool_access(0, 3);
        pool_access(0, 200);
        pool_access(1, 3);
        pool_access(0, 3);
        table_append(9);
        table_append(9);
        table_append(10);
        table_release_read(9);
        table_release_read(10);
        table_append(9);
        table_release_read(9);
        // scan_en opens every gate, with and without an access
        @(negedge clk);
        scan_en = 1'b1;
        repeat (3) @(negedge clk);
        table_append(13);
        scan_en = 1'b0;
        table_release_read(13);
        // a reset clears what was written before it, and reads during it are not judged
        table_append(11);
        core_reset(1);
        table_release_read(12);
        pool_access(0, 4);
        core_reset(0);
        table_append(11);
        table_release_read(11);
      end
      "pool_reread": begin
        pool_access(1, 3);
        pool_access(0, 3);
        pool_access(0, 3);
      end
      "pool_unwritten": begin
        pool_access(1, 3);
        pool_access(0, 4);
      end
      "pool_before_reset": begin
        pool_access(1, 3);
        core_reset(1);
        repeat (2) @(negedge clk);
        core_reset(0);
        pool_access(0, 3);
      end
      "table_reread": begin
        table_append(9);
        table_release_read(9);
        table_release_read(9);
      end
      "table_unwritten": begin
        table_append(9);
        table_release_read(8);
      end
      "table_idle_read": begin
        // an idle read at the last append's address, as an enable stuck high would make
        table_append(9);
        table_release_read(9);
        @(negedge clk);
        table_read = 1'b1;
        repeat (3) @(negedge clk);
        table_read = 1'b0;
      end
      "read_clock_idle": begin
        // the read port's clock rises in idle cycles: the gate cell's latch held open
        table_append(9);
        force u_table.u_read_gate.u_cell.open_gate = 1'b1;
        repeat (3) @(negedge clk);
        release u_table.u_read_gate.u_cell.open_gate;
      end
      "write_clock_idle": begin
        table_append(9);
        force u_table.u_write_gate.u_cell.open_gate = 1'b1;
        repeat (3) @(negedge clk);
        release u_table.u_write_gate.u_cell.open_gate;
      end
      "read_clock_missing": begin
        // a read whose clock edge the gate stops: the gate cell's latch held closed
        force u_table.u_read_gate.u_cell.open_gate = 1'b0;
        table_append(9);
        release u_table.u_read_gate.u_cell.open_gate;
      end
      "write_clock_missing": begin
        force u_table.u_write_gate.u_cell.open_gate = 1'b0;
        table_append(9);
        release u_table.u_write_gate.u_cell.open_gate;
      end
      default: begin
        $error("unknown case %s", name);
      end
    endcase

    repeat (4) @(negedge clk);
    $display("PROBE TEST PASS");
    $finish;
  end
endmodule
