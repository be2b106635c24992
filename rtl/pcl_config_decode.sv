module pcl_config_decode
  import pcl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 valid,
  input  logic                                 packet_type,
  input  logic [CMD_UNIT_LSB+1-CMD_ADDR_LSB:0] command,
  // the offset and base of a node word need no check
  // verilator lint_off UNUSEDSIGNAL
  input  logic [NODE_BITS-1:0]                 node_word,
  // verilator lint_on UNUSEDSIGNAL
  output logic [STATUS_BITS-1:0]               status,
  output logic                                 profile_write,
  output logic                                 engine_write,
  output logic [ENGINES-1:0]                   cfg_valid,
  output logic [TARGET_BITS-1:0]               cfg_target,
  output logic [ADDR_BITS-1:0]                 cfg_addr
);

  localparam int SLOT_INDEX_BITS = (RULES_PER_BUCKET > 1) ? $clog2(RULES_PER_BUCKET) : 1;
  localparam int FIELD_BITS = NODE_OFFSET_LSB - NODE_FIELD_LSB;
  localparam int WIDTH_BITS = NODE_BASE_LSB - NODE_WIDTH_LSB;

  // command fields
  logic [1:0]             unit;
  logic [ENGINE_BITS-1:0] engine;
  logic [TARGET_BITS-1:0] target;
  logic [ADDR_BITS-1:0]   address;

  assign unit = command[CMD_UNIT_LSB-CMD_ADDR_LSB +: 2];
  assign engine = command[CMD_ENGINE_LSB-CMD_ADDR_LSB +: ENGINE_BITS];
  assign target = command[CMD_TARGET_LSB-CMD_ADDR_LSB +: TARGET_BITS];
  assign address = command[0 +: ADDR_BITS];

  // target decode
  logic                       config_packet;
  logic                       engine_unit;
  logic                       profile_unit;
  logic                       root_target;
  logic                       node_target;
  logic                       leaf_target;
  logic                       low_half;
  logic                       high_half;
  logic [TARGET_BITS-1:0]     leaf_offset;
  logic [SLOT_INDEX_BITS-1:0] slot;
  logic                       target_exists;

  assign config_packet = valid & packet_type;
  assign engine_unit = unit == UNIT_ENGINE;
  assign profile_unit = unit == UNIT_PROFILE;
  assign root_target = target == TARGET_ROOT;
  assign node_target = target >= TARGET_BITS'(1) && target <= TARGET_BITS'(NODE_LEVELS);
  assign leaf_offset = target - TARGET_LEAF_FIRST;
  assign leaf_target = target >= TARGET_LEAF_FIRST && leaf_offset < TARGET_BITS'(LEAF_SRAMS);
  assign low_half = leaf_target & ~leaf_offset[0];
  assign high_half = leaf_target & leaf_offset[0];
  assign slot = leaf_offset[1 +: SLOT_INDEX_BITS];

  assign target_exists = engine_unit & (root_target | node_target | leaf_target) |
                         profile_unit & address < ADDR_BITS'(PROFILES);

  // node word check
  logic [1:0]            node_format;
  logic [FIELD_BITS-1:0] node_field;
  logic [WIDTH_BITS-1:0] node_width;
  logic                  bad_word;

  assign node_format = node_word[NODE_FORMAT_LSB +: 2];
  assign node_field = node_word[NODE_FIELD_LSB +: FIELD_BITS];
  assign node_width = node_word[NODE_WIDTH_LSB +: WIDTH_BITS];

  assign bad_word = node_format == FORMAT_RESERVED |
                    node_field >= FIELD_BITS'(KEY_FIELDS) |
                    node_width > WIDTH_BITS'(MAX_CUT_WIDTH) |
                    |node_word[NODE_BITS-1:NODE_RESERVED_LSB];

  // last low half
  logic                       record_valid;
  logic [ENGINE_BITS-1:0]     record_engine;
  logic [SLOT_INDEX_BITS-1:0] record_slot;
  logic [ADDR_BITS-1:0]       record_bucket;
  logic                       paired;

  assign paired = record_valid &
                  record_engine == engine &
                  record_slot == slot &
                  record_bucket == address;

  // status, first failing check wins
  always_comb begin
    if (!target_exists) begin
      status = STATUS_NO_TARGET[STATUS_BITS-1:0];
    end else if (engine_unit & (root_target | node_target) & bad_word) begin
      status = STATUS_BAD_WORD[STATUS_BITS-1:0];
    end else if (engine_unit & high_half & ~paired) begin
      status = STATUS_UNPAIRED[STATUS_BITS-1:0];
    end else begin
      status = STATUS_WRITTEN[STATUS_BITS-1:0];
    end
  end

  logic written;
  logic engine_written;
  logic half_seen;
  logic low_half_written;

  assign written = config_packet & status == STATUS_WRITTEN[STATUS_BITS-1:0];
  assign engine_written = written & engine_unit;
  assign profile_write = written & profile_unit;
  assign half_seen = config_packet & engine_unit & leaf_target;
  assign low_half_written = engine_written & low_half;

  // Every high half that names an existing slot clears the record, whether it
  // pairs or not. A rejected low half leaves it alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (half_seen) begin
      record_valid <= low_half;
    end
  end

  logic record_clk;

  pcl_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (low_half_written),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_engine <= engine;
    record_slot <= slot;
    record_bucket <= address;
  end

  // stage 2 command registers
  logic [ENGINES-1:0]     decoded_valid;
  logic [TARGET_BITS-1:0] decoded_target;
  logic [ADDR_BITS-1:0]   decoded_addr;
  logic                   decoded_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= '0;
    end else begin
      decoded_valid <= {ENGINES{engine_written}} & (ENGINES'(1) << engine);
    end
  end

  pcl_clock_gate u_decoded_gate (
    .clk         (clk),
    .enable      (config_packet),
    .test_enable (scan_en),
    .gated_clk   (decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded_target <= target;
    decoded_addr <= address;
  end

  assign engine_write = |decoded_valid;

  // stage 3 command registers, beside the key
  logic command_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= decoded_valid;
    end
  end

  pcl_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (engine_write),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cfg_target <= decoded_target;
    cfg_addr <= decoded_addr;
  end

endmodule
