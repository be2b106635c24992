module pcl_key_builder
  import pcl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        valid,
  input  logic                        packet_type,
  input  logic [$clog2(PROFILES)-1:0] profile,
  input  logic [HDR_BITS-1:0]         data,
  input  logic                        profile_write,
  input  logic                        engine_write,
  output logic                        key_valid,
  output logic [KEY_BITS-1:0]         key
);

  localparam int MASK_LSB = KEY_BYTES * SELECT_BITS;
  localparam int PROFILE_WORD_BITS = MASK_LSB + KEY_BYTES;
  localparam int HDR_BYTES = HDR_BITS / 8;
  localparam int PROFILE_BITS = $clog2(PROFILES);

  // profile table
  logic [PROFILES-1:0][PROFILE_WORD_BITS-1:0] profile_table;
  logic [PROFILE_WORD_BITS-1:0]               table_data;
  logic [PROFILE_BITS-1:0]                    table_address;

  // The table is cleared through the same gates as a write, which are held
  // open while the top is in reset.
  assign table_data = rst_n ? data[PROFILE_WORD_BITS-1:0] : '0;
  assign table_address = data[CMD_ADDR_LSB +: PROFILE_BITS];

  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    logic [PROFILE_WORD_BITS-1:0] word_q;
    logic                         table_enable;
    logic                         table_clk;

    assign table_enable = ~rst_n | (profile_write & table_address == PROFILE_BITS'(p));

    pcl_clock_gate u_gate (
      .clk         (clk),
      .enable      (table_enable),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      word_q <= table_data;
    end

    assign profile_table[p] = word_q;
  end

  // A configuration packet takes the identity profile, so that its word passes
  // through the byte selects into the key unchanged.
  logic [PROFILE_WORD_BITS-1:0] identity_profile;

  for (genvar i = 0; i < KEY_BYTES; i++) begin : g_identity
    assign identity_profile[SELECT_BITS*i +: SELECT_BITS] = SELECT_BITS'(i);
  end

  assign identity_profile[MASK_LSB +: KEY_BYTES] = '1;

  // stage 2, profile read
  logic                         lookup;
  logic [PROFILE_WORD_BITS-1:0] profile_word;
  logic [HDR_BYTES-1:0][7:0]    header;
  logic                         header_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup <= 1'b0;
    end else begin
      lookup <= valid & ~packet_type;
    end
  end

  pcl_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    profile_word <= packet_type ? identity_profile : profile_table[profile];
    header <= data;
  end

  // stage 3, byte selects
  logic [KEY_BYTES-1:0][7:0] key_next;
  logic                      key_clk;

  for (genvar i = 0; i < KEY_BYTES; i++) begin : g_byte
    logic [SELECT_BITS-1:0] select;

    assign select = profile_word[SELECT_BITS*i +: SELECT_BITS];
    assign key_next[i] = profile_word[MASK_LSB + i] ? header[select] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= lookup;
    end
  end

  pcl_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (lookup | engine_write),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= key_next;
  end

endmodule
