module pcl_child_address
  import pcl_pkg::*;
(
  input  logic                 descend,
  input  logic [1:0]           format,
  input  logic [7:0]           cut,
  input  logic [3:0]           width,
  input  logic [ADDR_BITS-1:0] base,
  input  logic                 found,
  input  logic [ADDR_BITS-1:0] bucket,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] write_addr,
  output logic                 take_cut,
  output logic                 take_leaf,
  output logic [ADDR_BITS-1:0] address
);

  logic [7:0]           mask;
  logic [7:0]           cut_bits;
  logic [ADDR_BITS-1:0] child;
  logic [ADDR_BITS-1:0] bypass;

  assign take_cut = descend & (format == FORMAT_CUT);
  assign take_leaf = descend & (format == FORMAT_LEAF);

  // width mask
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mask[i] = width > 4'(i);
    end
  end

  assign cut_bits = cut & mask;

  // a second field's masked cut, shifted up by this width, enters the sum here
  assign child = base + cut_bits;

  // bucket carried from an earlier leaf pointer, else this node's own
  assign bypass = found ? bucket : base;

  // every select comes from a register, so the sum is the only late input
  assign address = write ? write_addr : (take_cut ? child : bypass);

endmodule
