// Macro probe test
// +case=legal drives accesses that the design makes and must end with PROBE TEST PASS. Every
// other case drives one access that the design never makes, and the probe must stop the run.
module afbin_probes_test;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic invert_write_clock = 1'b0;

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

  fakeram_256x64 u_pool (
    .clk     (clk),
    .ce_in   (pool_enable),
    .we_in   (pool_write),
    .addr_in (pool_address),
    .wd_in   (64'd0),
    .rd_out  (pool_read_data)
  );

  fakeregfile_128x64 u_table (
    .rclk      (clk),
    .ren_in    (table_read),
    .raddr_in  (table_read_address),
    .rdata_out (table_read_data),
    .wclk      (invert_write_clock ? ~clk : clk),
    .wen_in    (table_write),
    .waddr_in  (table_write_address),
    .wdata_in  (64'd0),
    .wmask_in  ({64{1'b1}})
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

  string name = "legal";

  initial begin
    void'($value$plusargs("case=%s", name));
    $display("progress: probe test case %s", name);

    // hold the core reset for a few cycles, then release it
    afbin_probes_pkg::core_reset_n = 1'b0;
    repeat (4) @(negedge clk);
    afbin_probes_pkg::core_reset_n = 1'b1;
    repeat (2) @(negedge clk);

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
        // a reset clears what was written before it, and reads during it are not judged
        table_append(11);
        afbin_probes_pkg::core_reset_n = 1'b0;
        table_release_read(12);
        pool_access(0, 4);
        afbin_probes_pkg::core_reset_n = 1'b1;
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
        afbin_probes_pkg::core_reset_n = 1'b0;
        repeat (2) @(negedge clk);
        afbin_probes_pkg::core_reset_n = 1'b1;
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
      "write_clock": begin
        invert_write_clock = 1'b1;
        table_append(9);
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
