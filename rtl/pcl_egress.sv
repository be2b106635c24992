module pcl_egress
  import pcl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_sync_n,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    valid,
  input  logic                                    packet_type,
  input  logic [TAG_BITS-1:0]                     tag,
  input  logic [STATUS_BITS-1:0]                  status,
  input  logic [COLUMNS/2-1:0]                    half_hit,
  input  logic [COLUMNS/2-1:0][ENGINE_BITS-1:0]   half_engine,
  input  logic [COLUMNS/2-1:0][ADDR_BITS-1:0]     half_bucket,
  input  logic [COLUMNS/2-1:0][SLOT_BITS-1:0]     half_slot,
  input  logic [COLUMNS/2-1:0][PRIORITY_BITS-1:0] half_priority,
  input  logic [COLUMNS/2-1:0][ACTION_BITS-1:0]   half_action,
  output logic                                    res_valid,
  output logic                                    res_hit,
  output logic [TAG_BITS-1:0]                     res_tag,
  output logic [INDEX_BITS-1:0]                   res_index,
  output logic [ACTION_BITS-1:0]                  res_action
);

  localparam int LAST = LATENCY - 1;
  localparam int RANK_BITS = 1 + PRIORITY_BITS + ENGINE_BITS;

  // packet line, stages 2 to 23 behind the ingress registers
  logic [LAST:1]                  line_valid;
  logic [LAST:1]                  line_type;
  logic [LAST:1][TAG_BITS-1:0]    line_tag;
  logic [LAST:1][STATUS_BITS-1:0] line_status;

  assign line_valid[1] = valid;
  assign line_type[1] = packet_type;
  assign line_tag[1] = tag;
  assign line_status[1] = status;

  for (genvar n = 2; n <= LAST; n++) begin : g_line
    logic                   valid_q;
    logic                   type_q;
    logic [TAG_BITS-1:0]    tag_q;
    logic [STATUS_BITS-1:0] status_q;
    logic                   line_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= line_valid[n - 1];
      end
    end

    pcl_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_valid[n - 1]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      type_q <= line_type[n - 1];
      tag_q <= line_tag[n - 1];
      status_q <= line_status[n - 1];
    end

    assign line_valid[n] = valid_q;
    assign line_type[n] = type_q;
    assign line_tag[n] = tag_q;
    assign line_status[n] = status_q;
  end

  // final merge, the lower engine number wins a tie
  logic [RANK_BITS-1:0]   west_rank;
  logic [RANK_BITS-1:0]   east_rank;
  logic                   east_wins;
  logic                   merged_hit;
  logic [ENGINE_BITS-1:0] merged_engine;
  logic [ADDR_BITS-1:0]   merged_bucket;
  logic [SLOT_BITS-1:0]   merged_slot;
  logic [ACTION_BITS-1:0] merged_action;

  assign west_rank = {half_hit[0], half_priority[0], ~half_engine[0]};
  assign east_rank = {half_hit[1], half_priority[1], ~half_engine[1]};
  assign east_wins = east_rank > west_rank;

  assign merged_hit = half_hit[0] | half_hit[1];
  assign merged_engine = east_wins ? half_engine[1] : half_engine[0];
  assign merged_bucket = east_wins ? half_bucket[1] : half_bucket[0];
  assign merged_slot = east_wins ? half_slot[1] : half_slot[0];
  assign merged_action = east_wins ? half_action[1] : half_action[0];

  // result
  logic                   result_valid;
  logic                   lookup;
  logic                   acknowledge;
  logic                   hit_next;
  logic [TAG_BITS-1:0]    tag_next;
  logic [INDEX_BITS-1:0]  index_next;
  logic [ACTION_BITS-1:0] action_next;
  logic                   result_clk;

  // The synchronizer output ends the results at the first edge of a reset,
  // ahead of the top reset register.
  assign result_valid = rst_sync_n & line_valid[LAST];
  assign lookup = result_valid & ~line_type[LAST];
  assign acknowledge = result_valid & line_type[LAST];
  assign hit_next = lookup & merged_hit;
  assign tag_next = result_valid ? line_tag[LAST] : '0;

  always_comb begin
    index_next = '0;
    action_next = '0;
    if (hit_next) begin
      index_next = {merged_engine, merged_bucket, merged_slot};
      action_next = merged_action;
    end else if (acknowledge) begin
      action_next = ACTION_BITS'(line_status[LAST]);
    end
  end

  always_ff @(posedge clk) begin
    res_valid <= result_valid;
  end

  // Every output is 0 without a result, so the bank also loads once after
  // each result, and throughout a reset.
  pcl_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (~rst_sync_n | line_valid[LAST] | res_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_hit <= hit_next;
    res_tag <= tag_next;
    res_index <= index_next;
    res_action <= action_next;
  end

endmodule
