// Record store unit bench
module tb_rec;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst;
  logic         we;
  logic [8:0]   write_id;
  logic [255:0] write_data;
  logic         re;
  logic [8:0]   read_id;
  logic [255:0] read_data;

  afbin_rec dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .we         (we),
    .write_id   (write_id),
    .write_data (write_data),
    .re         (re),
    .read_id    (read_id),
    .read_data  (read_data)
  );

  logic [255:0] records [512];
  int           errors = 0;

  task automatic write_record(input int id);
    records[id] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    we = 1'b1;
    write_id = 9'(id);
    write_data = records[id];
    @(negedge clk);
    we = 1'b0;
  endtask

  task automatic check_read(input int id);
    re = 1'b1;
    read_id = 9'(id);
    @(negedge clk);
    re = 1'b0;
    if (read_data !== records[id]) begin
      errors++;
      $display("ERROR: record %0d reads %0h, expected %0h", id, read_data, records[id]);
    end
  endtask

  initial begin
    rst = 1'b1;
    we = 1'b0;
    re = 1'b0;
    write_id = '0;
    write_data = '0;
    read_id = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Every ID, both banks
    for (int id = 0; id < 512; id++)
      write_record(id);
    for (int k = 0; k < 2000; k++)
      check_read($urandom_range(0, 511));
    $display("rec: 512 writes, 2000 random reads, errors so far %0d", errors);

    // Read data holds while no read is issued
    check_read(300);
    repeat (5) @(negedge clk);
    if (read_data !== records[300]) begin
      errors++;
      $display("ERROR: read data did not hold");
    end

    // Write and read in one cycle: the write is done, the read is dropped
    re = 1'b1;
    read_id = 9'd5;
    records[300] = ~records[300];
    we = 1'b1;
    write_id = 9'd300;
    write_data = records[300];
    @(negedge clk);
    we = 1'b0;
    re = 1'b0;
    if (read_data !== ~records[300]) begin
      errors++;
      $display("ERROR: a read in the cycle of a write was not dropped");
    end
    check_read(300);
    check_read(5);
    $display("rec: write against read checked, errors so far %0d", errors);

    if (errors == 0)
      $display("PASS tb_rec");
    else
      $error("FAIL tb_rec: %0d errors", errors);
    $finish;
  end

endmodule
