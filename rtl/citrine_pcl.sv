module citrine_pcl
  import pcl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hdr_valid,
  input  logic                        hdr_type,
  input  logic [$clog2(PROFILES)-1:0] hdr_profile,
  input  logic [TAG_BITS-1:0]         hdr_tag,
  input  logic [HDR_BITS-1:0]         hdr_data,
  output logic                        res_valid,
  output logic                        res_hit,
  output logic [TAG_BITS-1:0]         res_tag,
  output logic [INDEX_BITS-1:0]       res_index,
  output logic [ACTION_BITS-1:0]      res_action,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // reset
  logic rst_sync_n;
  logic rst_top_n;
  logic [COLUMNS-1:0] rst_engine_n;

  logic rst_result_n;

  pcl_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // a second synchronizer beside the result register in the east column, because the result
  // valid must be cleared at the first edge after rst_n falls and the die is too wide for the first
  pcl_reset_sync u_reset_sync_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_result_n)
  );

  // stage 1
  logic                        ingress_valid;
  logic                        ingress_type;
  logic [$clog2(PROFILES)-1:0] ingress_profile;
  logic [TAG_BITS-1:0]         ingress_tag;
  logic [HDR_BITS-1:0]         ingress_data;

  pcl_ingress u_ingress (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .rst_engine_n (&rst_engine_n),
    .hdr_valid    (hdr_valid),
    .hdr_type     (hdr_type),
    .hdr_profile  (hdr_profile),
    .hdr_tag      (hdr_tag),
    .hdr_data     (hdr_data),
    .rst_top_n    (rst_top_n),
    .valid        (ingress_valid),
    .packet_type  (ingress_type),
    .profile      (ingress_profile),
    .tag          (ingress_tag),
    .data         (ingress_data)
  );

  // stages 2 and 3
  logic [STATUS_BITS-1:0] status;
  logic                   profile_write;
  logic                   engine_write;
  logic [ENGINES-1:0]     command_cfg_valid;
  logic [TARGET_BITS-1:0] command_target;
  logic [ADDR_BITS-1:0]   command_addr;
  logic                   key_valid;
  logic [KEY_BITS-1:0]    key;

  pcl_config_decode u_config_decode (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .scan_en       (scan_en),
    .valid         (ingress_valid),
    .packet_type   (ingress_type),
    .command       (ingress_data[CMD_UNIT_LSB+1:CMD_ADDR_LSB]),
    .node_word     (ingress_data[NODE_BITS-1:0]),
    .status        (status),
    .profile_write (profile_write),
    .engine_write  (engine_write),
    .cfg_valid     (command_cfg_valid),
    .cfg_target    (command_target),
    .cfg_addr      (command_addr)
  );

  pcl_key_builder u_key_builder (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .scan_en       (scan_en),
    .valid         (ingress_valid),
    .packet_type   (ingress_type),
    .profile       (ingress_profile),
    .data          (ingress_data),
    .profile_write (profile_write),
    .engine_write  (engine_write),
    .key_valid     (key_valid),
    .key           (key)
  );

  // stages 4 to 6
  logic [COLUMNS-1:0]                  column_key_valid;
  logic [COLUMNS-1:0][KEY_BITS-1:0]    column_key;
  logic [ENGINES-1:0]                  engine_cfg_valid;
  logic [COLUMNS-1:0][TARGET_BITS-1:0] column_target;
  logic [COLUMNS-1:0][ADDR_BITS-1:0]   column_addr;

  pcl_broadcast u_broadcast (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .scan_en       (scan_en),
    .key_valid_in  (key_valid),
    .key_in        (key),
    .cfg_valid_in  (command_cfg_valid),
    .cfg_target_in (command_target),
    .cfg_addr_in   (command_addr),
    .rst_engine_n  (rst_engine_n),
    .key_valid     (column_key_valid),
    .key_data      (column_key),
    .cfg_valid     (engine_cfg_valid),
    .cfg_target    (column_target),
    .cfg_addr      (column_addr)
  );

  // engines, stages 7 to 21
  logic [ENGINES-1:0]                     match_valid;
  logic [ENGINES-1:0]                     match_hit;
  logic [ENGINES-1:0][ADDR_BITS-1:0]      match_bucket;
  logic [ENGINES-1:0][SLOT_BITS-1:0]      match_slot;
  logic [ENGINES-1:0][PRIORITY_BITS-1:0]  match_priority;
  logic [ENGINES-1:0][ACTION_BITS-1:0]    match_action;
  logic [ENGINES-1:0][ENGINE_SCAN_CHAINS-1:0] engine_scan_in;
  logic [ENGINES-1:0][ENGINE_SCAN_CHAINS-1:0] engine_scan_out;

  pcl_engine u_engine_0 (
    .clk            (clk),
    .rst_n          (rst_engine_n[0]),
    .key_valid      (column_key_valid[0]),
    .key_data       (column_key[0]),
    .cfg_valid      (engine_cfg_valid[0]),
    .cfg_target     (column_target[0]),
    .cfg_addr       (column_addr[0]),
    .match_valid    (match_valid[0]),
    .match_hit      (match_hit[0]),
    .match_bucket   (match_bucket[0]),
    .match_slot     (match_slot[0]),
    .match_priority (match_priority[0]),
    .match_action   (match_action[0]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan_in[0]),
    .scan_out       (engine_scan_out[0])
  );

  pcl_engine u_engine_1 (
    .clk            (clk),
    .rst_n          (rst_engine_n[1]),
    .key_valid      (column_key_valid[1]),
    .key_data       (column_key[1]),
    .cfg_valid      (engine_cfg_valid[1]),
    .cfg_target     (column_target[1]),
    .cfg_addr       (column_addr[1]),
    .match_valid    (match_valid[1]),
    .match_hit      (match_hit[1]),
    .match_bucket   (match_bucket[1]),
    .match_slot     (match_slot[1]),
    .match_priority (match_priority[1]),
    .match_action   (match_action[1]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan_in[1]),
    .scan_out       (engine_scan_out[1])
  );

  pcl_engine u_engine_2 (
    .clk            (clk),
    .rst_n          (rst_engine_n[2]),
    .key_valid      (column_key_valid[2]),
    .key_data       (column_key[2]),
    .cfg_valid      (engine_cfg_valid[2]),
    .cfg_target     (column_target[2]),
    .cfg_addr       (column_addr[2]),
    .match_valid    (match_valid[2]),
    .match_hit      (match_hit[2]),
    .match_bucket   (match_bucket[2]),
    .match_slot     (match_slot[2]),
    .match_priority (match_priority[2]),
    .match_action   (match_action[2]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan_in[2]),
    .scan_out       (engine_scan_out[2])
  );

  pcl_engine u_engine_3 (
    .clk            (clk),
    .rst_n          (rst_engine_n[3]),
    .key_valid      (column_key_valid[3]),
    .key_data       (column_key[3]),
    .cfg_valid      (engine_cfg_valid[3]),
    .cfg_target     (column_target[3]),
    .cfg_addr       (column_addr[3]),
    .match_valid    (match_valid[3]),
    .match_hit      (match_hit[3]),
    .match_bucket   (match_bucket[3]),
    .match_slot     (match_slot[3]),
    .match_priority (match_priority[3]),
    .match_action   (match_action[3]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan_in[3]),
    .scan_out       (engine_scan_out[3])
  );

  pcl_engine u_engine_4 (
    .clk            (clk),
    .rst_n          (rst_engine_n[0]),
    .key_valid      (column_key_valid[0]),
    .key_data       (column_key[0]),
    .cfg_valid      (engine_cfg_valid[4]),
    .cfg_target     (column_target[0]),
    .cfg_addr       (column_addr[0]),
    .match_valid    (match_valid[4]),
    .match_hit      (match_hit[4]),
    .match_bucket   (match_bucket[4]),
    .match_slot     (match_slot[4]),
    .match_priority (match_priority[4]),
    .match_action   (match_action[4]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan_in[4]),
    .scan_out       (engine_scan_out[4])
  );

  pcl_engine u_engine_5 (
    .clk            (clk),
    .rst_n          (rst_engine_n[1]),
    .key_valid      (column_key_valid[1]),
    .key_data       (column_key[1]),
    .cfg_valid      (engine_cfg_valid[5]),
    .cfg_target     (column_target[1]),
    .cfg_addr       (column_addr[1]),
    .match_valid    (match_valid[5]),
    .match_hit      (match_hit[5]),
    .match_bucket   (match_bucket[5]),
    .match_slot     (match_slot[5]),
    .match_priority (match_priority[5]),
    .match_action   (match_action[5]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan_in[5]),
    .scan_out       (engine_scan_out[5])
  );

  pcl_engine u_engine_6 (
    .clk            (clk),
    .rst_n          (rst_engine_n[2]),
    .key_valid      (column_key_valid[2]),
    .key_data       (column_key[2]),
    .cfg_valid      (engine_cfg_valid[6]),
    .cfg_target     (column_target[2]),
    .cfg_addr       (column_addr[2]),
    .match_valid    (match_valid[6]),
    .match_hit      (match_hit[6]),
    .match_bucket   (match_bucket[6]),
    .match_slot     (match_slot[6]),
    .match_priority (match_priority[6]),
    .match_action   (match_action[6]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan_in[6]),
    .scan_out       (engine_scan_out[6])
  );

  pcl_engine u_engine_7 (
    .clk            (clk),
    .rst_n          (rst_engine_n[3]),
    .key_valid      (column_key_valid[3]),
    .key_data       (column_key[3]),
    .cfg_valid      (engine_cfg_valid[7]),
    .cfg_target     (column_target[3]),
    .cfg_addr       (column_addr[3]),
    .match_valid    (match_valid[7]),
    .match_hit      (match_hit[7]),
    .match_bucket   (match_bucket[7]),
    .match_slot     (match_slot[7]),
    .match_priority (match_priority[7]),
    .match_action   (match_action[7]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan_in[7]),
    .scan_out       (engine_scan_out[7])
  );

  // scan chains
  // The top's own flops are stitched in later between scan_in[k] and the
  // first engine of chain k, and the chain tails reach scan_out then.
  localparam int CHAINS_PER_COLUMN = SCAN_CHAINS / COLUMNS;

  // verilator lint_off UNUSEDSIGNAL
  logic [SCAN_CHAINS-1:0] scan_tail;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar k = 0; k < SCAN_CHAINS; k++) begin : g_scan
    localparam int NORTH = k / CHAINS_PER_COLUMN;
    localparam int SOUTH = NORTH + COLUMNS;
    localparam int FIRST = 2 * (k % CHAINS_PER_COLUMN);
    localparam int SECOND = FIRST + 1;

    assign engine_scan_in[NORTH][FIRST] = scan_in[k];
    assign engine_scan_in[NORTH][SECOND] = engine_scan_out[NORTH][FIRST];
    assign engine_scan_in[SOUTH][FIRST] = engine_scan_out[NORTH][SECOND];
    assign engine_scan_in[SOUTH][SECOND] = engine_scan_out[SOUTH][FIRST];
    assign scan_tail[k] = engine_scan_out[SOUTH][SECOND];
  end

  assign scan_out = '0;

  // stages 22 to 24
  logic [COLUMNS/2-1:0]                    half_hit;
  logic [COLUMNS/2-1:0][ENGINE_BITS-1:0]   half_engine;
  logic [COLUMNS/2-1:0][ADDR_BITS-1:0]     half_bucket;
  logic [COLUMNS/2-1:0][SLOT_BITS-1:0]     half_slot;
  logic [COLUMNS/2-1:0][PRIORITY_BITS-1:0] half_priority;
  logic [COLUMNS/2-1:0][ACTION_BITS-1:0]   half_action;

  pcl_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_top_n),
    .scan_en        (scan_en),
    .match_valid    (match_valid),
    .match_hit      (match_hit),
    .match_bucket   (match_bucket),
    .match_slot     (match_slot),
    .match_priority (match_priority),
    .match_action   (match_action),
    .half_hit       (half_hit),
    .half_engine    (half_engine),
    .half_bucket    (half_bucket),
    .half_slot      (half_slot),
    .half_priority  (half_priority),
    .half_action    (half_action)
  );

  pcl_egress u_egress (
    .clk           (clk),
    .rst_sync_n    (rst_result_n),
    .rst_n         (rst_top_n),
    .scan_en       (scan_en),
    .valid         (ingress_valid),
    .packet_type   (ingress_type),
    .tag           (ingress_tag),
    .status        (status),
    .half_hit      (half_hit),
    .half_engine   (half_engine),
    .half_bucket   (half_bucket),
    .half_slot     (half_slot),
    .half_priority (half_priority),
    .half_action   (half_action),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_tag       (res_tag),
    .res_index     (res_index),
    .res_action    (res_action)
  );

endmodule
