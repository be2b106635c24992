package pcl_bench_pkg;

  import pcl_pkg::*;

  localparam int R = RULES_PER_BUCKET;
  localparam int LEVEL_BUCKET = NODE_LEVELS + 1;
  localparam int WINDOW = 8;
  localparam int FLOWS = 8;
  localparam int RING = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int FLAWS = 52;
  localparam logic [15:0] TOP_PRIORITY = 16'hff00;

  localparam int DROP = 0;
  localparam int ACCEPT = 1;
  localparam int MAYBE = 2;

  localparam int STEP_MISS = 0;
  localparam int STEP_BUCKET = 1;
  localparam int STEP_CHILD = 2;

  typedef struct packed {
    logic        hit;
    logic [15:0] tag;
    logic [13:0] index;
    logic [15:0] action;
  } result_t;

  typedef struct packed {
    logic         valid;
    logic         kind;
    logic [2:0]   profile;
    logic [15:0]  tag;
    logic [255:0] data;
  } packet_t;

  // words and fields

  function automatic logic [31:0] key_field(logic [127:0] key, int field);
    case (field)
      0: return key[127:96];
      1: return key[95:64];
      2: return {16'd0, key[63:48]};
      3: return {16'd0, key[47:32]};
      4: return {24'd0, key[31:24]};
      default: return {8'd0, key[23:0]};
    endcase
  endfunction

  function automatic int field_width(int field);
    case (field)
      0: return 32;
      1: return 32;
      2: return 16;
      3: return 16;
      4: return 8;
      default: return 24;
    endcase
  endfunction

  function automatic logic [63:0] node(int format, int field, int offset, int width, int base);
    logic [63:0] word;
    word = '0;
    word[1:0] = 2'(format);
    word[4:2] = 3'(field);
    word[9:5] = 5'(offset);
    word[13:10] = 4'(width);
    word[21:14] = 8'(base);
    return word;
  endfunction

  function automatic bit node_legal(logic [63:0] word);
    if (word[1:0] == FORMAT_RESERVED) begin
      return 1'b0;
    end
    if (word[4:2] >= 3'd6) begin
      return 1'b0;
    end
    if (word[13:10] > 4'(MAX_CUT_WIDTH)) begin
      return 1'b0;
    end
    return word[63:22] == '0;
  endfunction

  // flaws: format 3, fields 6 and 7, widths 9 to 15, bits 22 to 63
  function automatic logic [63:0] flawed_node_word(logic [63:0] word, int flaw);
    if (flaw == 0) begin
      word[1:0] = FORMAT_RESERVED;
    end else if (flaw <= 2) begin
      word[4:2] = 3'(5 + flaw);
    end else if (flaw <= 9) begin
      word[13:10] = 4'(6 + flaw);
    end else begin
      word[12 + flaw] = 1'b1;
    end
    return word;
  endfunction

  function automatic logic [127:0] build_key(logic [127:0] profile, logic [255:0] header);
    logic [127:0] key;
    int select;
    key = '0;
    for (int i = 0; i < KEY_BYTES; i++) begin
      select = int'(profile[SELECT_BITS * i +: SELECT_BITS]);
      if (profile[80 + i]) begin
        key[8 * i +: 8] = header[8 * select +: 8];
      end
    end
    return key;
  endfunction

  function automatic bit prefix_match(logic [31:0] value, logic [31:0] rule_value, logic [5:0] length);
    int kept;
    kept = (length > 6'd32) ? 32 : int'(length);
    if (kept == 0) begin
      return 1'b1;
    end
    return (value >> (32 - kept)) == (rule_value >> (32 - kept));
  endfunction

  function automatic bit rule_match(logic [255:0] rule, logic [127:0] key);
    if (!rule[192]) begin
      return 1'b0;
    end
    if (!prefix_match(key[127:96], rule[31:0], rule[69:64])) begin
      return 1'b0;
    end
    if (!prefix_match(key[95:64], rule[63:32], rule[77:72])) begin
      return 1'b0;
    end
    if (key[63:48] < rule[95:80] || key[63:48] > rule[111:96]) begin
      return 1'b0;
    end
    if (key[47:32] < rule[127:112] || key[47:32] > rule[143:128]) begin
      return 1'b0;
    end
    return (key[31:24] & rule[159:152]) == (rule[151:144] & rule[159:152]);
  endfunction

  // key from a rule's values
  function automatic logic [127:0] rule_key(logic [255:0] rule);
    return {rule[31:0], rule[63:32], rule[95:80], rule[127:112], rule[151:144], 24'd0};
  endfunction

  function automatic string show(logic valid, result_t result);
    return $sformatf("valid %b hit %b tag %h index %h action %h", valid, result.hit, result.tag,
                     result.index, result.action);
  endfunction

  // block model and result checker
  class pcl_scoreboard;

    logic [127:0] profile_table [PROFILES];
    logic [63:0]  root_word [ENGINES];
    logic [63:0]  node_word [ENGINES][NODE_LEVELS][256];
    bit           node_written [ENGINES][NODE_LEVELS][256];
    logic [255:0] rule_word [ENGINES][256][R];
    bit           slot_written [ENGINES][256][R];
    logic [127:0] held_low [ENGINES];
    bit           record_valid;
    int           record_engine;
    int           record_slot;
    int           record_bucket;

    int path_address [LEVEL_BUCKET + 1];
    int path_levels;
    bit walk_undefined;

    bit      due [RING];
    bit      due_optional [RING];
    longint  due_edge [RING];
    result_t due_result [RING];

    longint reset_from_edge;
    longint accept_from_edge;
    longint maybe_edge;
    longint first_check_edge;
    longint last_sram_write_edge;

    bit      use_file_result;
    result_t file_result;

    string test_name;
    int    errors;
    int    results_checked;
    int    lookups_sent;
    int    hits_expected;
    int    engine_wins [ENGINES];
    int    status_count [5];
    int    headers_dropped;
    int    maybe_accepted;
    int    maybe_dropped;
    int    resets_done;

    bit     workload_active;
    longint tag_edge [int];
    int     latency_min;
    int     latency_max;
    longint window_first_edge;
    longint window_last_edge;
    int     window_results;

    function new(string name);
      test_name = name;
      errors = 0;
      results_checked = 0;
      lookups_sent = 0;
      hits_expected = 0;
      headers_dropped = 0;
      maybe_accepted = 0;
      maybe_dropped = 0;
      resets_done = 0;
      foreach (status_count[i]) begin
        status_count[i] = 0;
      end
      foreach (engine_wins[i]) begin
        engine_wins[i] = 0;
      end
      foreach (due[i]) begin
        due[i] = 1'b0;
        due_optional[i] = 1'b0;
        due_edge[i] = 0;
        due_result[i] = '0;
      end
      reset_from_edge = 0;
      accept_from_edge = 0;
      maybe_edge = -1;
      first_check_edge = 0;
      last_sram_write_edge = -1000;
      use_file_result = 1'b0;
      file_result = '0;
      workload_active = 1'b0;
      latency_min = 1 << 30;
      latency_max = 0;
      window_first_edge = 0;
      window_last_edge = 0;
      window_results = 0;
      clear_model();
    endfunction

    // reporting

    function void finish_fail(string reason);
      $display("BENCH FAIL: %s", reason);
      $fatal(1, "BENCH FAIL");
    endfunction

    function void bench_error(string message);
      finish_fail({"bench error: ", message});
    endfunction

    function void mismatch(longint at_edge, string message);
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $display("mismatch at edge %0d (%0t): %s", at_edge, $realtime, message);
      end
      if (errors >= ERROR_LIMIT) begin
        finish_fail($sformatf("%0d mismatches in test %s", errors, test_name));
      end
    endfunction

    // the model

    function void reset_model();
      for (int profile = 0; profile < PROFILES; profile++) begin
        profile_table[profile] = '0;
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        root_word[engine] = '0;
      end
      record_valid = 1'b0;
    endfunction

    function void clear_model();
      reset_model();
      for (int engine = 0; engine < ENGINES; engine++) begin
        held_low[engine] = '0;
        for (int address = 0; address < 256; address++) begin
          for (int level = 0; level < NODE_LEVELS; level++) begin
            node_word[engine][level][address] = '0;
            node_written[engine][level][address] = 1'b0;
          end
          for (int slot = 0; slot < R; slot++) begin
            rule_word[engine][address][slot] = '0;
            slot_written[engine][address][slot] = 1'b0;
          end
        end
      end
      record_engine = 0;
      record_slot = 0;
      record_bucket = 0;
    endfunction

    function int node_step(logic [63:0] word, logic [127:0] key, output int address);
      logic [31:0] value;
      address = int'(word[21:14]);
      case (word[1:0])
        FORMAT_LEAF: begin
          return STEP_BUCKET;
        end
        FORMAT_CUT: begin
          value = key_field(key, int'(word[4:2])) >> word[9:5];
          value = value & ((32'd1 << word[13:10]) - 32'd1);
          address = (address + int'(value)) % 256;
          return STEP_CHILD;
        end
        default: begin
          return STEP_MISS;
        end
      endcase
    endfunction

    // bucket reached, -1 on a miss
    function int walk(int engine, logic [127:0] key);
      int step;
      int address;
      walk_undefined = 1'b0;
      path_levels = 0;
      step = node_step(root_word[engine], key, address);
      for (int level = 1; level <= NODE_LEVELS; level++) begin
        if (step != STEP_CHILD) begin
          break;
        end
        if (!node_written[engine][level - 1][address]) begin
          walk_undefined = 1'b1;
          return -1;
        end
        path_address[level] = address;
        path_levels = level;
        step = node_step(node_word[engine][level - 1][address], key, address);
      end
      if (step == STEP_MISS) begin
        return -1;
      end
      for (int slot = 0; slot < R; slot++) begin
        if (!slot_written[engine][address][slot]) begin
          walk_undefined = 1'b1;
        end
      end
      return address;
    endfunction

    // best rule, rank -1 on a miss
    function void engine_lookup(int engine, logic [127:0] key, output int bucket, output int slot,
                                output int rank, output logic [15:0] action);
      logic [255:0] rule;
      bucket = walk(engine, key);
      slot = 0;
      rank = -1;
      action = '0;
      if (bucket < 0 || walk_undefined) begin
        return;
      end
      for (int candidate = 0; candidate < R; candidate++) begin
        rule = rule_word[engine][bucket][candidate];
        if (rule_match(rule, key) && int'(rule[175:160]) > rank) begin
          rank = int'(rule[175:160]);
          slot = candidate;
          action = rule[191:176];
        end
      end
    endfunction

    function result_t predict_lookup(logic [2:0] profile, logic [255:0] header);
      result_t result;
      logic [127:0] key;
      logic [15:0] action;
      int best;
      int bucket;
      int slot;
      int rank;
      key = build_key(profile_table[profile], header);
      result = '0;
      best = -1;
      for (int engine = 0; engine < ENGINES; engine++) begin
        engine_lookup(engine, key, bucket, slot, rank, action);
        if (walk_undefined) begin
          bench_error($sformatf("a lookup reaches an unwritten word in engine %0d", engine));
        end
        if (rank > best) begin
          best = rank;
          result.hit = 1'b1;
          result.index = {3'(engine), 8'(bucket), 3'(slot)};
          result.action = action;
        end
      end
      return result;
    endfunction

    function bit is_high_half(logic [255:0] data);
      int target;
      target = int'(data[CMD_TARGET_LSB +: TARGET_BITS]);
      return data[CMD_UNIT_LSB +: 2] == UNIT_ENGINE && target >= 16 && target % 2 == 1
             && (target - 16) / 2 < R;
    endfunction

    function logic [15:0] config_status(logic [255:0] data);
      logic [1:0] unit;
      int engine;
      int target;
      int address;
      int slot;
      unit = data[CMD_UNIT_LSB +: 2];
      engine = int'(data[CMD_ENGINE_LSB +: ENGINE_BITS]);
      target = int'(data[CMD_TARGET_LSB +: TARGET_BITS]);
      address = int'(data[CMD_ADDR_LSB +: ADDR_BITS]);
      slot = (target - 16) / 2;
      if (unit == UNIT_PROFILE) begin
        return (address < PROFILES) ? STATUS_WRITTEN : STATUS_NO_TARGET;
      end
      if (unit != UNIT_ENGINE) begin
        return STATUS_NO_TARGET;
      end
      if (target <= NODE_LEVELS) begin
        return node_legal(data[63:0]) ? STATUS_WRITTEN : STATUS_BAD_WORD;
      end
      if (target < 16 || slot >= R) begin
        return STATUS_NO_TARGET;
      end
      if (target % 2 == 1) begin
        if (!record_valid || record_engine != engine || record_slot != slot
            || record_bucket != address) begin
          return STATUS_UNPAIRED;
        end
      end
      return STATUS_WRITTEN;
    endfunction

    function logic [15:0] apply_config(logic [255:0] data);
      logic [15:0] status;
      int engine;
      int target;
      int address;
      int slot;
      status = config_status(data);
      engine = int'(data[CMD_ENGINE_LSB +: ENGINE_BITS]);
      target = int'(data[CMD_TARGET_LSB +: TARGET_BITS]);
      address = int'(data[CMD_ADDR_LSB +: ADDR_BITS]);
      slot = (target - 16) / 2;
      if (is_high_half(data)) begin
        record_valid = 1'b0;
      end
      if (status != STATUS_WRITTEN) begin
        return status;
      end
      if (data[CMD_UNIT_LSB +: 2] == UNIT_PROFILE) begin
        profile_table[address] = data[127:0];
      end else if (target == 0) begin
        root_word[engine] = data[63:0];
      end else if (target <= NODE_LEVELS) begin
        node_word[engine][target - 1][address] = data[63:0];
        node_written[engine][target - 1][address] = 1'b1;
      end else if (target % 2 == 0) begin
        held_low[engine] = data[127:0];
        record_valid = 1'b1;
        record_engine = engine;
        record_slot = slot;
        record_bucket = address;
      end else begin
        rule_word[engine][address][slot] = {data[127:0], held_low[engine]};
        slot_written[engine][address][slot] = 1'b1;
      end
      return status;
    endfunction

    // reset at the ports

    function int acceptance(longint at_edge);
      if (at_edge >= reset_from_edge && at_edge < accept_from_edge) begin
        return (at_edge == maybe_edge) ? MAYBE : DROP;
      end
      return ACCEPT;
    endfunction

    // edge A
    function void start_reset(longint at_edge);
      if (at_edge - last_sram_write_edge <= LATENCY) begin
        bench_error("an SRAM write is in flight at a reset");
      end
      reset_from_edge = at_edge;
      accept_from_edge = 64'h7fffffffffffffff;
      maybe_edge = -1;
      for (int position = 0; position < RING; position++) begin
        if (due[position] && due_edge[position] > at_edge) begin
          due[position] = 1'b0;
        end
      end
      reset_model();
      resets_done++;
    endfunction

    // edge 0
    function void end_reset(longint at_edge);
      accept_from_edge = at_edge + 7;
      maybe_edge = at_edge + 6;
    endfunction

    // packets and results

    function void accept_packet(longint at_edge, packet_t packet);
      result_t result;
      int verdict;
      int position;
      verdict = acceptance(at_edge);
      if (verdict == DROP) begin
        headers_dropped++;
        return;
      end
      if (verdict == MAYBE && packet.kind) begin
        bench_error("a configuration packet at the edge that may be dropped");
      end
      result = '0;
      if (packet.kind) begin
        result.action = apply_config(packet.data);
        status_count[int'(result.action)]++;
        if (result.action == STATUS_WRITTEN && packet.data[CMD_UNIT_LSB +: 2] == UNIT_ENGINE
            && packet.data[CMD_TARGET_LSB +: TARGET_BITS] != TARGET_ROOT
            && !(packet.data[CMD_TARGET_LSB + 4] && !packet.data[CMD_TARGET_LSB])) begin
          last_sram_write_edge = at_edge;
        end
      end else begin
        result = predict_lookup(packet.profile, packet.data);
        lookups_sent++;
        hits_expected += int'(result.hit);
        if (result.hit) begin
          engine_wins[int'(result.index[13:11])]++;
        end
      end
      result.tag = packet.tag;
      if (use_file_result && result !== file_result) begin
        mismatch(at_edge, $sformatf("models disagree: bench %s, vector file %s",
                                    show(1'b1, result), show(1'b1, file_result)));
        result = file_result;
      end
      position = int'((at_edge + LATENCY) % RING);
      if (due[position]) begin
        bench_error("two results due at one edge");
      end
      due[position] = 1'b1;
      due_optional[position] = verdict == MAYBE;
      due_edge[position] = at_edge + LATENCY;
      due_result[position] = result;
      if (workload_active) begin
        tag_edge[int'(packet.tag)] = at_edge;
      end
    endfunction

    function void observe_result(longint at_edge, logic [15:0] tag);
      int latency;
      if (!workload_active) begin
        return;
      end
      if (at_edge >= window_first_edge && at_edge <= window_last_edge) begin
        window_results++;
      end
      if (!tag_edge.exists(int'(tag))) begin
        return;
      end
      latency = int'(at_edge - tag_edge[int'(tag)]);
      tag_edge.delete(int'(tag));
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
    endfunction

    // all result outputs, every cycle
    function void check_outputs(longint at_edge, logic valid, result_t seen);
      int position;
      position = int'(at_edge % RING);
      if (at_edge < first_check_edge) begin
        due[position] = 1'b0;
        return;
      end
      if (due[position] && due_edge[position] != at_edge) begin
        bench_error("result ring overrun");
      end
      if ($isunknown({valid, seen})) begin
        mismatch(at_edge, $sformatf("unknown value on the result outputs: %s", show(valid, seen)));
      end else if (due[position]) begin
        if (valid) begin
          if (seen !== due_result[position]) begin
            mismatch(at_edge, $sformatf("expected %s, got %s", show(1'b1, due_result[position]),
                                        show(valid, seen)));
          end
          results_checked++;
          if (due_optional[position]) begin
            maybe_accepted++;
          end
          observe_result(at_edge, seen.tag);
        end else if (!due_optional[position]) begin
          mismatch(at_edge, $sformatf("missing result: expected %s",
                                      show(1'b1, due_result[position])));
        end else begin
          maybe_dropped++;
          if (seen !== '0) begin
            mismatch(at_edge, $sformatf("result outputs not 0 while res_valid is low: %s",
                                        show(valid, seen)));
          end
        end
      end else if (valid) begin
        mismatch(at_edge, $sformatf("result where none is due: %s", show(valid, seen)));
      end else if (seen !== '0) begin
        mismatch(at_edge, $sformatf("result outputs not 0 while res_valid is low: %s",
                                    show(valid, seen)));
      end
      due[position] = 1'b0;
    endfunction

    function int results_due();
      int count;
      count = 0;
      foreach (due[i]) begin
        count += int'(due[i]);
      end
      return count;
    endfunction

  endclass

  // Stimulus reads the scoreboard's state, so that no lookup walks into a word that was never
  // written and holds undefined power-up content.
  class pcl_stimulus;

    pcl_scoreboard board;

    longint unsigned random_state;

    logic [127:0] flow_base [FLOWS];
    int           window_start [ENGINES][LEVEL_BUCKET + 1];
    bit           pending_valid;
    int           pending_engine;
    int           pending_slot;
    int           pending_bucket;
    logic [127:0] pending_word;

    logic [127:0] probe_key;
    logic [255:0] probe_header;
    int           probe_bucket;

    logic [255:0] change_word;
    int           change_level;
    int           change_address;
    int           change_slot;

    function new(pcl_scoreboard scoreboard, longint unsigned seed);
      board = scoreboard;
      random_state = seed;
      for (int flow = 0; flow < FLOWS; flow++) begin
        flow_base[flow] = {random64(), random64()};
      end
      // Every level and the buckets of an engine share one window, so that a write that
      // lands on the wrong target meets a live word.
      for (int engine = 0; engine < ENGINES; engine++) begin
        window_start[engine][0] = below(256);
        for (int level = 1; level <= LEVEL_BUCKET; level++) begin
          window_start[engine][level] = window_start[engine][0];
        end
      end
      pending_valid = 1'b0;
      pending_engine = 0;
      pending_slot = 0;
      pending_bucket = 0;
      pending_word = '0;
      probe_key = '0;
      probe_header = '0;
      probe_bucket = 0;
      change_word = '0;
      change_level = -1;
      change_address = 0;
      change_slot = 0;
    endfunction

    // random numbers

    function longint unsigned random64();
      longint unsigned mixed;
      random_state = random_state + 64'h9e3779b97f4a7c15;
      mixed = random_state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
      return mixed ^ (mixed >> 31);
    endfunction

    function int below(int limit);
      return int'(random64() % longint'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] random256();
      return {random64(), random64(), random64(), random64()};
    endfunction

    function real fraction(real low, real high);
      return low + (high - low) * real'(below(1000)) / 1000.0;
    endfunction

    // packets

    function packet_t idle();
      packet_t packet;
      packet.valid = 1'b0;
      packet.kind = 1'(below(2));
      packet.profile = 3'(below(8));
      packet.tag = 16'(below(65536));
      packet.data = random256();
      return packet;
    endfunction

    function packet_t lookup(int profile, logic [255:0] header);
      packet_t packet;
      packet.valid = 1'b1;
      packet.kind = 1'b0;
      packet.profile = 3'(profile);
      packet.tag = 16'(below(65536));
      packet.data = header;
      return packet;
    endfunction

    // ignored fields random
    function packet_t command(int unit, int engine, int target, int address, logic [127:0] word);
      packet_t packet;
      packet.valid = 1'b1;
      packet.kind = 1'b1;
      packet.profile = 3'(below(8));
      packet.tag = 16'(below(65536));
      packet.data = random256();
      packet.data[127:0] = word;
      packet.data[CMD_ADDR_LSB +: ADDR_BITS] = 8'(address);
      packet.data[CMD_TARGET_LSB +: TARGET_BITS] = 5'(target);
      packet.data[CMD_ENGINE_LSB +: ENGINE_BITS] = 3'(engine);
      packet.data[CMD_UNIT_LSB +: 2] = 2'(unit);
      return packet;
    endfunction

    function packet_t node_write(int engine, int level, int address, logic [63:0] word);
      return command(0, engine, level, address, {random64(), word});
    endfunction

    function packet_t low_write(int engine, int bucket, int slot, logic [255:0] rule);
      return command(0, engine, 16 + 2 * slot, bucket, rule[127:0]);
    endfunction

    function packet_t high_write(int engine, int bucket, int slot, logic [255:0] rule);
      return command(0, engine, 17 + 2 * slot, bucket, rule[255:128]);
    endfunction

    function packet_t profile_write(int profile, logic [127:0] word);
      return command(1, below(8), below(32), profile, word);
    endfunction

    // flows, words and rules

    function logic [127:0] flow_key(int flow);
      logic [127:0] key;
      logic [15:0] step;
      int position;
      key = flow_base[flow];
      if (chance(30)) begin
        case (below(6))
          0: position = 96 + below(32);
          1: position = 64 + below(32);
          4: position = 24 + below(8);
          5: position = below(24);
          default: position = -1;
        endcase
        // a step of a power of two meets a range bound at every bit
        step = chance(50) ? 16'd1 : 16'd1 << below(16);
        if (chance(50)) begin
          step = -step;
        end
        if (position >= 0) begin
          key[position] = ~key[position];
        end else if (chance(50)) begin
          key[63:48] = key[63:48] + step;
        end else begin
          key[47:32] = key[47:32] + step;
        end
      end
      return key;
    endfunction

    function logic [127:0] random_key();
      if (chance(10)) begin
        return {random64(), random64()};
      end
      return flow_key(below(FLOWS));
    endfunction

    function int window_address(int engine, int level, int position);
      return (window_start[engine][level] + position) % 256;
    endfunction

    function bit child_ready(int engine, int level, int address);
      if (level == LEVEL_BUCKET) begin
        for (int slot = 0; slot < R; slot++) begin
          if (!board.slot_written[engine][address][slot]) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
      return board.node_written[engine][level - 1][address];
    endfunction

    // children a cut can reach
    function int cut_reach(int field, int offset, int width);
      if (offset >= field_width(field)) begin
        return 1;
      end
      if (field_width(field) - offset < width) begin
        return 1 << (field_width(field) - offset);
      end
      return 1 << width;
    endfunction

    // An empty word keeps the fields of a usable one, so that reading it as a cut or a leaf
    // shows at the ports.
    function logic [63:0] random_node_word(int engine, int level);
      logic [63:0] word;
      word = usable_node_word(engine, level);
      if (chance(10)) begin
        word[1:0] = FORMAT_EMPTY;
      end
      return word;
    endfunction

    function logic [63:0] usable_node_word(int engine, int level);
      int ready [WINDOW];
      int ready_count;
      int bases [WINDOW];
      int base_count;
      int choice;
      int field;
      int offset;
      int width;
      int reach;
      int base;
      bit usable;
      ready_count = 0;
      for (int position = 0; position < WINDOW; position++) begin
        base = window_address(engine, LEVEL_BUCKET, position);
        if (child_ready(engine, LEVEL_BUCKET, base)) begin
          ready[ready_count] = base;
          ready_count++;
        end
      end
      choice = below(100);
      if (choice < 28 && ready_count > 0) begin
        return node(FORMAT_LEAF, below(6), below(32), below(9), ready[below(ready_count)]);
      end
      for (int attempt = 0; attempt < 20; attempt++) begin
        field = below(6);
        offset = below(32);
        case (below(9))
          0: width = 0;
          1, 2: width = 1;
          3, 4: width = 2;
          5: width = 3;
          6: width = 4;
          7: width = 5;
          default: width = 8;
        endcase
        // wide cuts near the top of the field, where they reach few children
        if (width > 3 && chance(80)) begin
          offset = field_width(field) - 1 - below(3);
        end
        reach = cut_reach(field, offset, width);
        if (reach > WINDOW) begin
          continue;
        end
        base_count = 0;
        for (int first = 0; first <= WINDOW - reach; first++) begin
          base = window_address(engine, level + 1, first);
          usable = 1'b1;
          for (int cut = 0; cut < reach; cut++) begin
            if (!child_ready(engine, level + 1, (base + cut) % 256)) begin
              usable = 1'b0;
            end
          end
          if (usable) begin
            bases[base_count] = base;
            base_count++;
          end
        end
        if (base_count > 0) begin
          return node(FORMAT_CUT, field, offset, width, bases[below(base_count)]);
        end
      end
      if (ready_count > 0) begin
        return node(FORMAT_LEAF, 0, 0, 0, ready[below(ready_count)]);
      end
      return node(FORMAT_EMPTY, 0, 0, 0, 0);
    endfunction

    function int random_prefix_length();
      case (below(10))
        0: return 0;
        1: return 1;
        2, 3, 4: return below(33);
        5: return 31;
        9: return 33 + below(31);
        default: return 32;
      endcase
    endfunction

    function logic [31:0] prefix_value(logic [31:0] value, int length);
      logic [63:0] noise;
      if (length >= 32) begin
        return value;
      end
      noise = random64();
      return value ^ (noise[31:0] >> length);
    endfunction

    // {high, low} around a port
    function logic [31:0] random_range(logic [15:0] value);
      int low;
      int high;
      case (below(10))
        0, 1, 2: begin
          low = 0;
          high = 65535;
        end
        3, 4: begin
          low = int'(value);
          high = int'(value);
        end
        5: begin
          low = (int'(value) + 1) % 65536;
          high = int'(value);
        end
        default: begin
          low = int'(value) - below(64);
          high = int'(value) + below(64);
        end
      endcase
      if (low < 0) begin
        low = 0;
      end
      if (high > 65535) begin
        high = 65535;
      end
      return {16'(high), 16'(low)};
    endfunction

    function logic [255:0] random_rule(int flow);
      logic [255:0] rule;
      logic [127:0] key;
      logic [7:0] mask;
      int length;
      key = flow_base[flow];
      rule = random256();
      length = random_prefix_length();
      rule[69:64] = 6'(length);
      rule[31:0] = prefix_value(key[127:96], length);
      length = random_prefix_length();
      rule[77:72] = 6'(length);
      rule[63:32] = prefix_value(key[95:64], length);
      {rule[111:96], rule[95:80]} = random_range(key[63:48]);
      {rule[143:128], rule[127:112]} = random_range(key[47:32]);
      case (below(4))
        0: mask = 8'h00;
        1, 2: mask = 8'hff;
        default: mask = 8'(below(256));
      endcase
      rule[159:152] = mask;
      rule[151:144] = (key[31:24] & mask) | (8'(below(256)) & ~mask);
      rule[175:160] = chance(50) ? 16'(below(8)) : 16'(below(int'(TOP_PRIORITY)));
      rule[191:176] = 16'(below(65536));
      rule[192] = chance(90);
      return rule;
    endfunction

    // rule for exactly one key
    function logic [255:0] exact_rule(logic [127:0] key, logic [15:0] rank);
      logic [255:0] rule;
      rule = random256();
      rule[31:0] = key[127:96];
      rule[63:32] = key[95:64];
      rule[69:64] = 6'd32;
      rule[77:72] = 6'd32;
      rule[95:80] = key[63:48];
      rule[111:96] = key[63:48];
      rule[127:112] = key[47:32];
      rule[143:128] = key[47:32];
      rule[151:144] = key[31:24];
      rule[159:152] = 8'hff;
      rule[175:160] = rank;
      rule[191:176] = 16'(below(65536));
      rule[192] = 1'b1;
      return rule;
    endfunction

    function logic [255:0] wildcard_rule(logic [15:0] rank);
      logic [255:0] rule;
      rule = exact_rule(random_key(), rank);
      rule[69:64] = 6'd0;
      rule[77:72] = 6'd0;
      {rule[111:96], rule[95:80]} = {16'hffff, 16'h0000};
      {rule[143:128], rule[127:112]} = {16'hffff, 16'h0000};
      rule[159:152] = 8'h00;
      return rule;
    endfunction

    function logic [127:0] random_profile_word();
      logic [127:0] word;
      int order [32];
      int swap;
      int other;
      word = {random64(), random64()};
      if (chance(70)) begin
        for (int i = 0; i < 32; i++) begin
          order[i] = i;
        end
        for (int i = 31; i > 0; i--) begin
          other = below(i + 1);
          swap = order[i];
          order[i] = order[other];
          order[other] = swap;
        end
        for (int i = 0; i < KEY_BYTES; i++) begin
          word[SELECT_BITS * i +: SELECT_BITS] = 5'(order[i]);
        end
        word[95:80] = 16'hffff;
      end
      return word;
    endfunction

    function logic [127:0] identity_profile();
      logic [127:0] word;
      word = {random64(), random64()};
      for (int i = 0; i < KEY_BYTES; i++) begin
        word[SELECT_BITS * i +: SELECT_BITS] = 5'(i);
      end
      word[95:80] = 16'hffff;
      return word;
    endfunction

    function logic [255:0] header_for(logic [127:0] profile, logic [127:0] key);
      logic [255:0] header;
      int select;
      header = random256();
      for (int i = 0; i < KEY_BYTES; i++) begin
        select = int'(profile[SELECT_BITS * i +: SELECT_BITS]);
        if (profile[80 + i]) begin
          header[8 * select +: 8] = key[8 * i +: 8];
        end
      end
      return header;
    endfunction

    function packet_t key_lookup(int profile, logic [127:0] key);
      return lookup(profile, header_for(board.profile_table[profile], key));
    endfunction

    // random traffic

    function packet_t random_lookup();
      return key_lookup(below(PROFILES), random_key());
    endfunction

    function packet_t random_node_write(bit root_only);
      int engine;
      int level;
      int address;
      engine = below(ENGINES);
      level = root_only ? 0 : below(7);
      if (level > NODE_LEVELS) begin
        level = NODE_LEVELS;
      end
      address = window_address(engine, (level == 0) ? 1 : level, below(WINDOW));
      return node_write(engine, level, address, random_node_word(engine, level));
    endfunction

    function packet_t random_low_half();
      int engine;
      int slot;
      int bucket;
      int address;
      logic [255:0] rule;
      bit found;
      engine = below(ENGINES);
      slot = below(R);
      bucket = window_address(engine, LEVEL_BUCKET, below(WINDOW));
      found = 1'b0;
      if (chance(70)) begin
        // fill buckets in turn
        for (int position = 0; position < WINDOW && !found; position++) begin
          address = window_address(engine, LEVEL_BUCKET, position);
          for (int candidate = 0; candidate < R && !found; candidate++) begin
            if (!board.slot_written[engine][address][candidate]) begin
              bucket = address;
              slot = candidate;
              found = 1'b1;
            end
          end
        end
      end
      rule = random_rule(below(FLOWS));
      pending_valid = 1'b1;
      pending_engine = engine;
      pending_slot = slot;
      pending_bucket = bucket;
      pending_word = rule[255:128];
      return low_write(engine, bucket, slot, rule);
    endfunction

    function packet_t pending_high_half();
      int bucket;
      bucket = pending_bucket;
      if (chance(90)) begin
        pending_valid = 1'b0;
      end else if (chance(50)) begin
        bucket = (bucket + 1) % 256;
      end
      return command(0, pending_engine, 17 + 2 * pending_slot, bucket, pending_word);
    endfunction

    function packet_t random_bad_packet();
      int engine;
      int level;
      int address;
      logic [127:0] word;
      engine = below(ENGINES);
      word = {random64(), random64()};
      case (below(7))
        0: begin
          return command(0, engine, 6 + below(10), below(256), word);
        end
        1: begin
          return command(1, engine, below(32), 8 + below(248), word);
        end
        2, 3: begin
          level = below(LEVEL_BUCKET);
          address = (level == 0) ? 0 : window_address(engine, level, below(WINDOW));
          word[63:0] = flawed_node_word(random_node_word(engine, level), below(FLAWS));
          return command(0, engine, level, address, word);
        end
        4: begin
          // lone high half
          level = below(R);
          address = below(256);
          if (board.record_valid && board.record_engine == engine && board.record_slot == level
              && board.record_bucket == address) begin
            address = (address + 1) % 256;
          end
          return command(0, engine, 17 + 2 * level, address, word);
        end
        5: begin
          return command(0, engine, 16 + 2 * R + below(16 - 2 * R), below(256), word);
        end
        default: begin
          return command(2 + below(2), engine, below(32), below(256), word);
        end
      endcase
    endfunction

    // safe traffic writes no SRAM
    function packet_t random_packet(bit growing, bit safe);
      int choice;
      if (pending_valid && !safe && chance(60)) begin
        return pending_high_half();
      end
      choice = below(100);
      if (choice < 5) begin
        return idle();
      end
      if (choice < (growing ? 30 : 60)) begin
        return random_lookup();
      end
      if (choice < (growing ? 65 : 75)) begin
        return random_low_half();
      end
      if (choice < 90) begin
        return random_node_write(safe);
      end
      if (choice < 93) begin
        return profile_write(below(PROFILES), random_profile_word());
      end
      return random_bad_packet();
    endfunction

    // probes through profile 0

    // The first tries look for a probe that this engine wins, so that a change to the engine's
    // words shows at the ports. Returns the engine reached, or -1.
    function int choose_probe(int engine);
      result_t result;
      for (int attempt = 0; attempt < 16 * ENGINES; attempt++) begin
        probe_header = header_for(board.profile_table[0], random_key());
        probe_key = build_key(board.profile_table[0], probe_header);
        probe_bucket = board.walk(engine, probe_key);
        if (probe_bucket >= 0 && !board.walk_undefined) begin
          if (attempt >= 32) begin
            return engine;
          end
          result = board.predict_lookup(3'd0, probe_header);
          if (result.hit && int'(result.index[13:11]) == engine) begin
            void'(board.walk(engine, probe_key));
            return engine;
          end
        end
        if (attempt >= 32 && attempt % 8 == 7) begin
          engine = (engine + 1) % ENGINES;
        end
      end
      return -1;
    endfunction

    function packet_t probe();
      return lookup(0, probe_header);
    endfunction

    // probe result with one word replaced
    function result_t predict_with_node(int engine, int level, int address, logic [63:0] word);
      result_t result;
      logic [63:0] kept;
      bit kept_written;
      if (level == 0) begin
        kept = board.root_word[engine];
        board.root_word[engine] = word;
        result = board.predict_lookup(3'd0, probe_header);
        board.root_word[engine] = kept;
        return result;
      end
      kept = board.node_word[engine][level - 1][address];
      kept_written = board.node_written[engine][level - 1][address];
      board.node_word[engine][level - 1][address] = word;
      board.node_written[engine][level - 1][address] = 1'b1;
      result = board.predict_lookup(3'd0, probe_header);
      board.node_word[engine][level - 1][address] = kept;
      board.node_written[engine][level - 1][address] = kept_written;
      return result;
    endfunction

    function result_t predict_with_rule(int engine, int bucket, int slot, logic [255:0] rule);
      result_t result;
      logic [255:0] kept;
      kept = board.rule_word[engine][bucket][slot];
      board.rule_word[engine][bucket][slot] = rule;
      result = board.predict_lookup(3'd0, probe_header);
      board.rule_word[engine][bucket][slot] = kept;
      return result;
    endfunction

    // word on the probe's path that changes its result
    function void choose_change(int engine, int level);
      result_t result_before;
      result_t result_after;
      logic [255:0] rule;
      result_before = board.predict_lookup(3'd0, probe_header);
      for (int attempt = 0; attempt < 40; attempt++) begin
        void'(board.walk(engine, probe_key));
        change_level = level;
        change_slot = below(R);
        if (level == LEVEL_BUCKET) begin
          change_address = probe_bucket;
          if (chance(50)) begin
            rule = exact_rule(probe_key, TOP_PRIORITY + 16'(below(255)));
          end else begin
            // valid bit turned over, mostly the winner's
            if (result_before.hit && int'(result_before.index[13:11]) == engine && chance(70)) begin
              change_slot = int'(result_before.index[2:0]);
            end
            rule = board.rule_word[engine][probe_bucket][change_slot];
            rule[192] = ~rule[192];
          end
          result_after = predict_with_rule(engine, probe_bucket, change_slot, rule);
          change_word = rule;
        end else begin
          if (level > board.path_levels) begin
            change_level = below(board.path_levels + 1);
          end
          change_address = (change_level == 0) ? window_address(engine, 1, below(WINDOW))
                                               : board.path_address[change_level];
          change_word = {192'd0, random_node_word(engine, change_level)};
          result_after = predict_with_node(engine, change_level, change_address, change_word[63:0]);
        end
        if (result_after !== result_before) begin
          return;
        end
      end
      change_level = -1;
    endfunction

    function packet_t change_announce(int engine);
      return low_write(engine, change_address, change_slot, change_word);
    endfunction

    function packet_t change_write(int engine);
      if (change_level == LEVEL_BUCKET) begin
        return high_write(engine, change_address, change_slot, change_word);
      end
      return node_write(engine, change_level, change_address, change_word[63:0]);
    endfunction

  endclass

endpackage
