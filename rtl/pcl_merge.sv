module pcl_merge
  import pcl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [ENGINES-1:0]                      match_valid,
  input  logic [ENGINES-1:0]                      match_hit,
  input  logic [ENGINES-1:0][ADDR_BITS-1:0]       match_bucket,
  input  logic [ENGINES-1:0][SLOT_BITS-1:0]       match_slot,
  input  logic [ENGINES-1:0][PRIORITY_BITS-1:0]   match_priority,
  input  logic [ENGINES-1:0][ACTION_BITS-1:0]     match_action,
  output logic [COLUMNS/2-1:0]                    half_hit,
  output logic [COLUMNS/2-1:0][ENGINE_BITS-1:0]   half_engine,
  output logic [COLUMNS/2-1:0][ADDR_BITS-1:0]     half_bucket,
  output logic [COLUMNS/2-1:0][SLOT_BITS-1:0]     half_slot,
  output logic [COLUMNS/2-1:0][PRIORITY_BITS-1:0] half_priority,
  output logic [COLUMNS/2-1:0][ACTION_BITS-1:0]   half_action
);

  localparam int RANK_BITS = 1 + PRIORITY_BITS + ENGINE_BITS;

  // a hit first, then the higher priority, then the lower engine number
  function automatic logic [RANK_BITS-1:0] rank(
    input logic                     hit,
    input logic [PRIORITY_BITS-1:0] priority_value,
    input logic [ENGINE_BITS-1:0]   engine
  );
    return {hit, priority_value, ~engine};
  endfunction

  // stage 22, pair merge of engines c and c + 4
  logic [COLUMNS-1:0]                    pair_valid;
  logic [COLUMNS-1:0]                    pair_hit;
  logic [COLUMNS-1:0]                    pair_south;
  logic [COLUMNS-1:0][ADDR_BITS-1:0]     pair_bucket;
  logic [COLUMNS-1:0][SLOT_BITS-1:0]     pair_slot;
  logic [COLUMNS-1:0][PRIORITY_BITS-1:0] pair_priority;
  logic [COLUMNS-1:0][ACTION_BITS-1:0]   pair_action;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_pair
    localparam int NORTH = c;
    localparam int SOUTH = c + COLUMNS;

    logic                     valid_q;
    logic                     hit_q;
    logic                     south_q;
    logic [ADDR_BITS-1:0]     bucket_q;
    logic [SLOT_BITS-1:0]     slot_q;
    logic [PRIORITY_BITS-1:0] priority_q;
    logic [ACTION_BITS-1:0]   action_q;
    logic                     pair_enable;
    logic                     pair_clk;
    logic                     south_wins;

    assign pair_enable = match_valid[NORTH] | match_valid[SOUTH];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= pair_enable;
      end
    end

    assign south_wins = rank(match_hit[SOUTH], match_priority[SOUTH], ENGINE_BITS'(SOUTH)) >
                        rank(match_hit[NORTH], match_priority[NORTH], ENGINE_BITS'(NORTH));

    pcl_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_enable),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      hit_q <= match_hit[NORTH] | match_hit[SOUTH];
      south_q <= south_wins;
      bucket_q <= south_wins ? match_bucket[SOUTH] : match_bucket[NORTH];
      slot_q <= south_wins ? match_slot[SOUTH] : match_slot[NORTH];
      priority_q <= south_wins ? match_priority[SOUTH] : match_priority[NORTH];
      action_q <= south_wins ? match_action[SOUTH] : match_action[NORTH];
    end

    assign pair_valid[c] = valid_q;
    assign pair_hit[c] = hit_q;
    assign pair_south[c] = south_q;
    assign pair_bucket[c] = bucket_q;
    assign pair_slot[c] = slot_q;
    assign pair_priority[c] = priority_q;
    assign pair_action[c] = action_q;
  end

  // stage 23, column merge, four to two
  for (genvar h = 0; h < COLUMNS / 2; h++) begin : g_half
    localparam int WEST = 2 * h;
    localparam int EAST = 2 * h + 1;

    logic [ENGINE_BITS-1:0]   west_engine;
    logic [ENGINE_BITS-1:0]   east_engine;
    logic                     east_wins;
    logic                     hit_q;
    logic                     east_q;
    logic                     south_q;
    logic [ADDR_BITS-1:0]     bucket_q;
    logic [SLOT_BITS-1:0]     slot_q;
    logic [PRIORITY_BITS-1:0] priority_q;
    logic [ACTION_BITS-1:0]   action_q;
    logic                     half_clk;

    assign west_engine = ENGINE_BITS'(pair_south[WEST] ? WEST + COLUMNS : WEST);
    assign east_engine = ENGINE_BITS'(pair_south[EAST] ? EAST + COLUMNS : EAST);

    assign east_wins = rank(pair_hit[EAST], pair_priority[EAST], east_engine) >
                       rank(pair_hit[WEST], pair_priority[WEST], west_engine);

    pcl_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_valid[WEST] | pair_valid[EAST]),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      hit_q <= pair_hit[WEST] | pair_hit[EAST];
      east_q <= east_wins;
      south_q <= east_wins ? pair_south[EAST] : pair_south[WEST];
      bucket_q <= east_wins ? pair_bucket[EAST] : pair_bucket[WEST];
      slot_q <= east_wins ? pair_slot[EAST] : pair_slot[WEST];
      priority_q <= east_wins ? pair_priority[EAST] : pair_priority[WEST];
      action_q <= east_wins ? pair_action[EAST] : pair_action[WEST];
    end

    assign half_hit[h] = hit_q;
    assign half_engine[h] = ENGINE_BITS'((east_q ? EAST : WEST) + (south_q ? COLUMNS : 0));
    assign half_bucket[h] = bucket_q;
    assign half_slot[h] = slot_q;
    assign half_priority[h] = priority_q;
    assign half_action[h] = action_q;
  end

endmodule
