module pcl_engine
  import pcl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          key_valid,
  input  logic [KEY_BITS-1:0]           key_data,
  input  logic                          cfg_valid,
  input  logic [TARGET_BITS-1:0]        cfg_target,
  input  logic [ADDR_BITS-1:0]          cfg_addr,
  output logic                          match_valid,
  output logic                          match_hit,
  output logic [ADDR_BITS-1:0]          match_bucket,
  output logic [SLOT_BITS-1:0]          match_slot,
  output logic [PRIORITY_BITS-1:0]      match_priority,
  output logic [ACTION_BITS-1:0]        match_action,
  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out
);

  logic                   lookup_7;
  logic                   cfg_7;
  logic [TARGET_BITS-1:0] cfg_target_7;
  logic [ADDR_BITS-1:0]   cfg_addr_7;
  logic [KEY_BITS-1:0]    key_7;
  logic                   key_clk_7;

  // packet after each odd stage, index 0 from the root step and L from level L
  // verilator lint_off UNUSEDSIGNAL
  logic [NODE_LEVELS:0]                  stage_lookup;
  logic [NODE_LEVELS:0]                  stage_cfg;
  logic [NODE_LEVELS:0]                  stage_descend;
  logic [NODE_LEVELS:0]                  stage_found;
  logic [NODE_LEVELS:0][ADDR_BITS-1:0]   stage_bucket;
  logic [NODE_LEVELS:0][TARGET_BITS-1:0] stage_target;
  logic [NODE_LEVELS:0][ADDR_BITS-1:0]   stage_addr;
  logic [NODE_LEVELS:0][KEY_BITS-1:0]    stage_key;

  // pins of the SRAMs that each odd stage drives
  logic [NODE_LEVELS:0]                  pin_read;
  logic [NODE_LEVELS:0]                  pin_write;
  logic [NODE_LEVELS:0][ADDR_BITS-1:0]   pin_addr;
  logic [NODE_LEVELS:0][TARGET_BITS-1:0] pin_target;
  logic [NODE_LEVELS:0][KEY_BITS-1:0]    pin_word;
  // verilator lint_on UNUSEDSIGNAL

  logic                                           leaf_lookup;
  logic                                           leaf_read;
  logic [ADDR_BITS-1:0]                           leaf_bucket;
  logic [RULES_PER_BUCKET-1:0]                    leaf_hit;
  logic [RULES_PER_BUCKET-1:0][PRIORITY_BITS-1:0] leaf_priority;
  logic [RULES_PER_BUCKET-1:0][ACTION_BITS-1:0]   leaf_action;

  // chains are stitched in the layout
  assign scan_out = '0;

  // sram write permit
  // Registers that scan_en loaded or shifted may carry a write until the engine takes its reset,
  // three edges after the block does. After an edge with scan_en high no SRAM is written until rst_n
  // has been sampled low at two successive edges. Both flops stay out of the scan chains.
  logic                 write_permit;
  logic                 write_permit_reset;
  logic [NODE_LEVELS:0] pin_write_permitted;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      write_permit_reset <= 1'b0;
      write_permit <= 1'b0;
    end else begin
      write_permit_reset <= ~rst_n;
      write_permit <= write_permit | (write_permit_reset & ~rst_n);
    end
  end

  assign pin_write_permitted = pin_write & {(NODE_LEVELS + 1){write_permit}};

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_7 <= 1'b0;
      cfg_7 <= 1'b0;
    end else begin
      lookup_7 <= key_valid;
      cfg_7 <= cfg_valid;
    end
  end

  pcl_clock_gate u_key_gate_7 (
    .clk         (clk),
    .enable      (key_valid | cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk_7)
  );

  always_ff @(posedge key_clk_7) begin
    cfg_target_7 <= cfg_target;
    cfg_addr_7 <= cfg_addr;
    key_7 <= key_data;
  end

  // root
  pcl_root_step u_root (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lookup_in      (lookup_7),
    .cfg_in         (cfg_7),
    .cfg_target_in  (cfg_target_7),
    .cfg_addr_in    (cfg_addr_7),
    .key_in         (key_7),
    .next_read      (pin_read[0]),
    .next_write     (pin_write[0]),
    .next_addr      (pin_addr[0]),
    .next_target    (pin_target[0]),
    .next_word      (pin_word[0]),
    .lookup_out     (stage_lookup[0]),
    .cfg_out        (stage_cfg[0]),
    .descend_out    (stage_descend[0]),
    .found_out      (stage_found[0]),
    .bucket_out     (stage_bucket[0]),
    .cfg_target_out (stage_target[0]),
    .cfg_addr_out   (stage_addr[0]),
    .key_out        (stage_key[0])
  );

  // node levels
  for (genvar level = 1; level <= NODE_LEVELS; level++) begin : g_level
    pcl_node_level #(
      .LEVEL (level)
    ) u_level (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .sram_read      (pin_read[level-1]),
      .sram_write     (pin_write_permitted[level-1]),
      .sram_addr      (pin_addr[level-1]),
      .sram_word      (pin_word[level-1][NODE_BITS-1:0]),
      .lookup_in      (stage_lookup[level-1]),
      .cfg_in         (stage_cfg[level-1]),
      .descend_in     (stage_descend[level-1]),
      .found_in       (stage_found[level-1]),
      .bucket_in      (stage_bucket[level-1]),
      .cfg_target_in  (stage_target[level-1]),
      .cfg_addr_in    (stage_addr[level-1]),
      .key_in         (stage_key[level-1]),
      .next_read      (pin_read[level]),
      .next_write     (pin_write[level]),
      .next_addr      (pin_addr[level]),
      .next_target    (pin_target[level]),
      .next_word      (pin_word[level]),
      .lookup_out     (stage_lookup[level]),
      .cfg_out        (stage_cfg[level]),
      .descend_out    (stage_descend[level]),
      .found_out      (stage_found[level]),
      .bucket_out     (stage_bucket[level]),
      .cfg_target_out (stage_target[level]),
      .cfg_addr_out   (stage_addr[level]),
      .key_out        (stage_key[level])
    );
  end

  // leaf read and rule compare
  pcl_leaf_level u_leaf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sram_read    (pin_read[NODE_LEVELS]),
    .sram_write   (pin_write_permitted[NODE_LEVELS]),
    .sram_addr    (pin_addr[NODE_LEVELS]),
    .sram_high    (pin_target[NODE_LEVELS][0]),
    .sram_slot    (pin_target[NODE_LEVELS][SLOT_BITS:1]),
    .sram_word    (pin_word[NODE_LEVELS]),
    .lookup_in    (stage_lookup[NODE_LEVELS]),
    .read_in      (stage_descend[NODE_LEVELS]),
    .bucket_in    (stage_bucket[NODE_LEVELS]),
    .key_in       (stage_key[NODE_LEVELS]),
    .lookup_out   (leaf_lookup),
    .read_out     (leaf_read),
    .bucket_out   (leaf_bucket),
    .hit_out      (leaf_hit),
    .priority_out (leaf_priority),
    .action_out   (leaf_action)
  );

  // best of the bucket
  pcl_best_select u_best (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lookup_in      (leaf_lookup),
    .read_in        (leaf_read),
    .bucket_in      (leaf_bucket),
    .hit_in         (leaf_hit),
    .priority_in    (leaf_priority),
    .action_in      (leaf_action),
    .match_valid    (match_valid),
    .match_hit      (match_hit),
    .match_bucket   (match_bucket),
    .match_slot     (match_slot),
    .match_priority (match_priority),
    .match_action   (match_action)
  );

endmodule
