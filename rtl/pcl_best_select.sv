module pcl_best_select
  import pcl_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,

  // match registers
  input  logic                                           lookup_in,
  input  logic                                           read_in,
  input  logic [ADDR_BITS-1:0]                           bucket_in,
  input  logic [RULES_PER_BUCKET-1:0]                    hit_in,
  input  logic [RULES_PER_BUCKET-1:0][PRIORITY_BITS-1:0] priority_in,
  input  logic [RULES_PER_BUCKET-1:0][ACTION_BITS-1:0]   action_in,

  // engine result
  output logic                                           match_valid,
  output logic                                           match_hit,
  output logic [ADDR_BITS-1:0]                           match_bucket,
  output logic [SLOT_BITS-1:0]                           match_slot,
  output logic [PRIORITY_BITS-1:0]                       match_priority,
  output logic [ACTION_BITS-1:0]                         match_action
);

  localparam int R = RULES_PER_BUCKET;

  logic [R-1:0]                    hit;
  logic [R-1:0][R-1:0]             beats;
  logic [R-1:0]                    winner;
  logic                            any_hit;
  logic [SLOT_BITS-1:0]            best_slot;
  logic [PRIORITY_BITS-1:0]        best_priority;
  logic [ACTION_BITS-1:0]          best_action;
  logic                            result_clk;

  // match registers hold stale hits unless the leaf SRAMs were read
  assign hit = hit_in & {R{read_in}};
  assign any_hit = |hit;

  // every pair compared at once, a tie goes to the lower slot
  always_comb begin
    for (int i = 0; i < R; i++) begin
      beats[i][i] = hit[i];
      for (int j = i + 1; j < R; j++) begin
        beats[i][j] = hit[i] & (~hit[j] | (priority_in[i] >= priority_in[j]));
        beats[j][i] = hit[j] & (~hit[i] | (priority_in[j] > priority_in[i]));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < R; i++) begin
      winner[i] = &beats[i];
    end
  end

  // one-hot select
  always_comb begin
    best_slot = '0;
    best_priority = '0;
    best_action = '0;
    for (int i = 0; i < R; i++) begin
      best_slot = best_slot | (SLOT_BITS'(i) & {SLOT_BITS{winner[i]}});
      best_priority = best_priority | (priority_in[i] & {PRIORITY_BITS{winner[i]}});
      best_action = best_action | (action_in[i] & {ACTION_BITS{winner[i]}});
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= lookup_in;
    end
  end

  // the outputs read 0 between results, so the bank is also clocked once after each result and in reset
  pcl_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (lookup_in | match_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      match_hit <= 1'b0;
      match_bucket <= '0;
      match_slot <= '0;
      match_priority <= '0;
      match_action <= '0;
    end else begin
      match_hit <= any_hit;
      match_bucket <= bucket_in & {ADDR_BITS{any_hit}};
      match_slot <= best_slot;
      match_priority <= best_priority;
      match_action <= best_action;
    end
  end

endmodule
