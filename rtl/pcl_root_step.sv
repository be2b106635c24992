module pcl_root_step
  import pcl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // packet from the input register
  input  logic                   lookup_in,
  input  logic                   cfg_in,
  input  logic [TARGET_BITS-1:0] cfg_target_in,
  input  logic [ADDR_BITS-1:0]   cfg_addr_in,
  input  logic [KEY_BITS-1:0]    key_in,

  // level 1 SRAM pins
  output logic                   next_read,
  output logic                   next_write,
  output logic [ADDR_BITS-1:0]   next_addr,
  output logic [TARGET_BITS-1:0] next_target,
  output logic [KEY_BITS-1:0]    next_word,

  // packet to level 1
  output logic                   lookup_out,
  output logic                   cfg_out,
  output logic                   descend_out,
  output logic                   found_out,
  output logic [ADDR_BITS-1:0]   bucket_out,
  output logic [TARGET_BITS-1:0] cfg_target_out,
  output logic [ADDR_BITS-1:0]   cfg_addr_out,
  output logic [KEY_BITS-1:0]    key_out
);

  logic [NODE_RESERVED_LSB-1:0] root;
  logic [2:0]                   field;
  logic [4:0]                   offset;
  logic [31:0]                  field_value;
  logic [7:0]                   cut;

  logic                         lookup_even;
  logic                         cfg_even;
  logic                         write_even;
  logic [TARGET_BITS-1:0]       cfg_target_even;
  logic [ADDR_BITS-1:0]         cfg_addr_even;
  logic [KEY_BITS-1:0]          key_even;
  logic [1:0]                   format_even;
  logic [7:0]                   cut_even;
  logic [3:0]                   width_even;
  logic [ADDR_BITS-1:0]         base_even;

  logic                         key_clk_even;
  logic                         node_clk_even;
  logic                         key_clk_odd;
  logic                         take_cut;
  logic                         take_leaf;

  // root register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root <= '0;
    end else if (cfg_in && cfg_target_in == TARGET_ROOT) begin
      root <= key_in[NODE_RESERVED_LSB-1:0];
    end
  end

  // field extraction
  assign field = root[NODE_FIELD_LSB +: 3];
  assign offset = root[NODE_OFFSET_LSB +: 5];

  always_comb begin
    case (field)
      3'd0: field_value = key_in[127:96];
      3'd1: field_value = key_in[95:64];
      3'd2: field_value = {16'd0, key_in[63:48]};
      3'd3: field_value = {16'd0, key_in[47:32]};
      3'd4: field_value = {24'd0, key_in[31:24]};
      3'd5: field_value = {8'd0, key_in[23:0]};
      default: field_value = '0;
    endcase
  end

  assign cut = 8'(field_value >> offset);

  // even stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_even <= 1'b0;
      cfg_even <= 1'b0;
      write_even <= 1'b0;
    end else begin
      lookup_even <= lookup_in;
      cfg_even <= cfg_in;
      write_even <= cfg_in & (cfg_target_in == TARGET_BITS'(1));
    end
  end

  pcl_clock_gate u_key_gate_even (
    .clk         (clk),
    .enable      (lookup_in | cfg_in),
    .test_enable (scan_en),
    .gated_clk   (key_clk_even)
  );

  always_ff @(posedge key_clk_even) begin
    cfg_target_even <= cfg_target_in;
    cfg_addr_even <= cfg_addr_in;
    key_even <= key_in;
  end

  pcl_clock_gate u_node_gate_even (
    .clk         (clk),
    .enable      (lookup_in),
    .test_enable (scan_en),
    .gated_clk   (node_clk_even)
  );

  always_ff @(posedge node_clk_even) begin
    format_even <= root[NODE_FORMAT_LSB +: 2];
    cut_even <= cut;
    width_even <= root[NODE_WIDTH_LSB +: 4];
    base_even <= root[NODE_BASE_LSB +: ADDR_BITS];
  end

  // child address onto the level 1 pins
  pcl_child_address u_child (
    .descend    (lookup_even),
    .format     (format_even),
    .cut        (cut_even),
    .width      (width_even),
    .base       (base_even),
    .found      (1'b0),
    .bucket     ('0),
    .write      (write_even),
    .write_addr (cfg_addr_even),
    .take_cut   (take_cut),
    .take_leaf  (take_leaf),
    .address    (next_addr)
  );

  assign next_read = take_cut;
  assign next_write = write_even;
  assign next_target = cfg_target_even;
  assign next_word = key_even;

  // odd stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_out <= 1'b0;
      cfg_out <= 1'b0;
      descend_out <= 1'b0;
      found_out <= 1'b0;
    end else begin
      lookup_out <= lookup_even;
      cfg_out <= cfg_even;
      descend_out <= take_cut;
      found_out <= take_leaf;
    end
  end

  pcl_clock_gate u_key_gate_odd (
    .clk         (clk),
    .enable      (lookup_even | cfg_even),
    .test_enable (scan_en),
    .gated_clk   (key_clk_odd)
  );

  always_ff @(posedge key_clk_odd) begin
    bucket_out <= next_addr;
    cfg_target_out <= cfg_target_even;
    cfg_addr_out <= cfg_addr_even;
    key_out <= key_even;
  end

endmodule
