// Record store
module afbin_rec
  import afbin_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         we,
  input  logic [8:0]   write_id,
  input  logic [255:0] write_data,
  input  logic         re,
  input  logic [8:0]   read_id,
  output logic [255:0] read_data      // valid the cycle after re
);

  // Bank access
  // Admission writes and release reads never meet. Should both come in one cycle, the write is done and
  // the read is dropped.
  logic       read;
  logic [7:0] address;
  logic       bank0_write;
  logic       bank1_write;
  logic       bank0_enable;
  logic       bank1_enable;

  assign read = re & ~we;
  assign address = we ? write_id[7:0] : read_id[7:0];
  assign bank0_write = we & ~write_id[8];
  assign bank1_write = we & write_id[8];
  assign bank0_enable = bank0_write | (read & ~read_id[8]);
  assign bank1_enable = bank1_write | (read & read_id[8]);

  // Macros, ID[8] picks the bank, each bank two halves side by side
  logic [127:0] bank0_low;
  logic [127:0] bank0_high;
  logic [127:0] bank1_low;
  logic [127:0] bank1_high;

  afbin_ram_record u_bank0_low (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (bank0_enable),
    .write      (bank0_write),
    .address    (address),
    .write_data (write_data[127:0]),
    .read_data  (bank0_low)
  );

  afbin_ram_record u_bank0_high (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (bank0_enable),
    .write      (bank0_write),
    .address    (address),
    .write_data (write_data[255:128]),
    .read_data  (bank0_high)
  );

  afbin_ram_record u_bank1_low (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (bank1_enable),
    .write      (bank1_write),
    .address    (address),
    .write_data (write_data[127:0]),
    .read_data  (bank1_low)
  );

  afbin_ram_record u_bank1_high (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (bank1_enable),
    .write      (bank1_write),
    .address    (address),
    .write_data (write_data[255:128]),
    .read_data  (bank1_high)
  );

  // Read bank select
  // Reset gives the select a known value, so read_data is never unknown through the select.
  logic read_bank;

  always_ff @(posedge clk) begin
    if (rst)
      read_bank <= 1'b0;
    else if (read)
      read_bank <= read_id[8];
  end

  assign read_data = read_bank ? {bank1_high, bank1_low} : {bank0_high, bank0_low};

endmodule
