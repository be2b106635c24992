module pcl_sram_leaf (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          chip_enable,
  input  logic                          write_enable,
  input  logic [pcl_pkg::ADDR_BITS-1:0] address,
  input  logic [pcl_pkg::HALF_BITS-1:0] write_data,
  output logic [pcl_pkg::HALF_BITS-1:0] read_data
);

  // shifting never reaches the array
  logic enable;

  assign enable = chip_enable & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
