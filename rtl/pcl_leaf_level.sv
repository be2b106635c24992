module pcl_leaf_level
  import pcl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // leaf SRAM pins, driven by level 5
  input  logic                   sram_read,
  input  logic                   sram_write,
  input  logic [ADDR_BITS-1:0]   sram_addr,
  input  logic                   sram_high,
  input  logic [SLOT_BITS-1:0]   sram_slot,
  input  logic [HALF_BITS-1:0]   sram_word,

  // packet from level 5
  input  logic                   lookup_in,
  input  logic                   read_in,
  input  logic [ADDR_BITS-1:0]   bucket_in,
  input  logic [KEY_BITS-1:0]    key_in,

  // match registers
  output logic                                           lookup_out,
  output logic                                           read_out,
  output logic [ADDR_BITS-1:0]                           bucket_out,
  output logic [RULES_PER_BUCKET-1:0]                    hit_out,
  output logic [RULES_PER_BUCKET-1:0][PRIORITY_BITS-1:0] priority_out,
  output logic [RULES_PER_BUCKET-1:0][ACTION_BITS-1:0]   action_out
);

  logic                                           hold_load;
  logic                                           hold_clk;
  logic                                           match_clk;
  logic [HALF_BITS-1:0]                           low_half;
  logic [RULES_PER_BUCKET-1:0]                    match;
  logic [RULES_PER_BUCKET-1:0][PRIORITY_BITS-1:0] rule_priority;
  logic [RULES_PER_BUCKET-1:0][ACTION_BITS-1:0]   rule_action;

  // low half holding register
  assign hold_load = sram_write & ~sram_high;

  pcl_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    low_half <= sram_word;
  end

  // slots
  for (genvar s = 0; s < RULES_PER_BUCKET; s++) begin : g_slot
    logic                 write_slot;
    logic [HALF_BITS-1:0] rule_low;
    logic [HALF_BITS-1:0] rule_high;

    assign write_slot = sram_write & sram_high & (sram_slot == SLOT_BITS'(s));

    pcl_sram_leaf u_sram_low (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (sram_read | write_slot),
      .write_enable (write_slot),
      .address      (sram_addr),
      .write_data   (low_half),
      .read_data    (rule_low)
    );

    pcl_sram_leaf u_sram_high (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (sram_read | write_slot),
      .write_enable (write_slot),
      .address      (sram_addr),
      .write_data   (sram_word),
      .read_data    (rule_high)
    );

    pcl_rule_compare u_compare (
      .key   (key_in),
      .rule  ({rule_high, rule_low}),
      .match (match[s])
    );

    assign rule_priority[s] = rule_high[RULE_PRIORITY_LSB - HALF_BITS +: PRIORITY_BITS];
    assign rule_action[s] = rule_high[RULE_ACTION_LSB - HALF_BITS +: ACTION_BITS];
  end

  // match registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_out <= 1'b0;
      read_out <= 1'b0;
    end else begin
      lookup_out <= lookup_in;
      read_out <= read_in;
    end
  end

  // loaded only when the leaf SRAMs were read
  pcl_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (read_in),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    bucket_out <= bucket_in;
    hit_out <= match;
    priority_out <= rule_priority;
    action_out <= rule_action;
  end

endmodule
