module pcl_broadcast
  import pcl_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                key_valid_in,
  input  logic [KEY_BITS-1:0]                 key_in,
  input  logic [ENGINES-1:0]                  cfg_valid_in,
  input  logic [TARGET_BITS-1:0]              cfg_target_in,
  input  logic [ADDR_BITS-1:0]                cfg_addr_in,
  output logic [COLUMNS-1:0]                  rst_engine_n,
  output logic [COLUMNS-1:0]                  key_valid,
  output logic [COLUMNS-1:0][KEY_BITS-1:0]    key_data,
  output logic [ENGINES-1:0]                  cfg_valid,
  output logic [COLUMNS-1:0][TARGET_BITS-1:0] cfg_target,
  output logic [COLUMNS-1:0][ADDR_BITS-1:0]   cfg_addr
);

  // engine reset, one register on the spine, then one per column beside its two engines
  logic rst_spine_n;

  always_ff @(posedge clk) begin
    rst_spine_n <= rst_n;
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_engine_reset
    always_ff @(posedge clk) begin
      rst_engine_n[column] <= rst_spine_n;
    end
  end

  // stage 4
  logic                   stage4_key_valid;
  logic [ENGINES-1:0]     stage4_cfg_valid;
  logic [KEY_BITS-1:0]    stage4_key;
  logic [TARGET_BITS-1:0] stage4_target;
  logic [ADDR_BITS-1:0]   stage4_addr;
  logic                   stage4_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_key_valid <= 1'b0;
      stage4_cfg_valid <= '0;
    end else begin
      stage4_key_valid <= key_valid_in;
      stage4_cfg_valid <= cfg_valid_in;
    end
  end

  pcl_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (key_valid_in | |cfg_valid_in),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_key <= key_in;
    stage4_target <= cfg_target_in;
    stage4_addr <= cfg_addr_in;
  end

  // stage 5
  logic                   stage5_key_valid;
  logic [ENGINES-1:0]     stage5_cfg_valid;
  logic [KEY_BITS-1:0]    stage5_key;
  logic [TARGET_BITS-1:0] stage5_target;
  logic [ADDR_BITS-1:0]   stage5_addr;
  logic                   stage5_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_key_valid <= 1'b0;
      stage5_cfg_valid <= '0;
    end else begin
      stage5_key_valid <= stage4_key_valid;
      stage5_cfg_valid <= stage4_cfg_valid;
    end
  end

  pcl_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_key_valid | |stage4_cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_key <= stage4_key;
    stage5_target <= stage4_target;
    stage5_addr <= stage4_addr;
  end

  // stage 6, one register per column, driving engines c and c + 4
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                   column_key_valid;
    logic                   north_cfg_valid;
    logic                   south_cfg_valid;
    logic [KEY_BITS-1:0]    column_key;
    logic [TARGET_BITS-1:0] column_target;
    logic [ADDR_BITS-1:0]   column_addr;
    logic                   column_enable;
    logic                   column_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_key_valid <= 1'b0;
        north_cfg_valid <= 1'b0;
        south_cfg_valid <= 1'b0;
      end else begin
        column_key_valid <= stage5_key_valid;
        north_cfg_valid <= stage5_cfg_valid[c];
        south_cfg_valid <= stage5_cfg_valid[c + COLUMNS];
      end
    end

    // a configuration write toggles only the column of its engine
    assign column_enable = stage5_key_valid | stage5_cfg_valid[c] | stage5_cfg_valid[c + COLUMNS];

    pcl_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_enable),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_key <= stage5_key;
      column_target <= stage5_target;
      column_addr <= stage5_addr;
    end

    assign key_valid[c] = column_key_valid;
    assign cfg_valid[c] = north_cfg_valid;
    assign cfg_valid[c + COLUMNS] = south_cfg_valid;
    assign key_data[c] = column_key;
    assign cfg_target[c] = column_target;
    assign cfg_addr[c] = column_addr;
  end

endmodule
