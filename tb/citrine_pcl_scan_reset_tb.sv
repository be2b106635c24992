module citrine_pcl_scan_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcl_pkg::*;
  import pcl_bench_pkg::*;

  // the high half at edges A - 18 to A - 12, then six sets of scan edges among A + 1 to A + 3
  localparam int LEAD_FIRST = 18;
  localparam int LEAD_LAST = 12;
  localparam int SCAN_SETS = 6;
  localparam int CASES_PER_PASS = (LEAD_FIRST - LEAD_LAST + 1) * SCAN_SETS;
  localparam int CASES = 2 * CASES_PER_PASS;
  localparam int RESULT_WAIT = LATENCY + 16;
  localparam int WATCHDOG_CYCLES = 100000;

  // release at edges 0 to 8
  localparam int PROFILE_EDGE = 6;
  localparam int PROBE_EDGE = 8;

  // bit k for edge A + 1 + k
  localparam logic [2:0] SCAN_SET [SCAN_SETS] = '{3'b001, 3'b010, 3'b100, 3'b011, 3'b101, 3'b110};

  // ports
  logic                   clk;
  logic                   rst_n;
  logic                   hdr_valid;
  logic                   hdr_type;
  logic [2:0]             hdr_profile;
  logic [TAG_BITS-1:0]    hdr_tag;
  logic [HDR_BITS-1:0]    hdr_data;
  logic                   res_valid;
  logic                   res_hit;
  logic [TAG_BITS-1:0]    res_tag;
  logic [INDEX_BITS-1:0]  res_index;
  logic [ACTION_BITS-1:0] res_action;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  citrine_pcl dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_type    (hdr_type),
    .hdr_profile (hdr_profile),
    .hdr_tag     (hdr_tag),
    .hdr_data    (hdr_data),
    .res_valid   (res_valid),
    .res_hit     (res_hit),
    .res_tag     (res_tag),
    .res_index   (res_index),
    .res_action  (res_action),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  real           period_ns;
  pcl_scoreboard board;
  pcl_stimulus   stim;

  longint  posedges = 0;
  longint  first_low_edge;
  longint  last_low_edge;
  longint  check_from_edge;
  int      next_tag;
  bit      awaited [int];
  result_t arrived [int];
  int      strays;
  string   stray_note;

  always @(posedge clk) begin
    posedges <= posedges + 1;
    if (!rst_n) begin
      if (first_low_edge < 0) begin
        first_low_edge = posedges + 1;
      end
      last_low_edge = posedges + 1;
    end
  end

  // results by tag, and any other result from check_from_edge on
  always @(negedge clk) begin
    if (posedges >= check_from_edge && $isunknown({res_valid, res_hit, res_tag, res_index, res_action})) begin
      strays++;
      stray_note = show(res_valid, {res_hit, res_tag, res_index, res_action});
    end else if (res_valid === 1'b1) begin
      if (awaited.exists(int'(res_tag))) begin
        arrived[int'(res_tag)] = {res_hit, res_tag, res_index, res_action};
      end else if (posedges >= check_from_edge) begin
        strays++;
        stray_note = show(res_valid, {res_hit, res_tag, res_index, res_action});
      end
    end
  end

  // one packet per cycle, at the falling edge
  task automatic send(packet_t packet);
    @(negedge clk);
    hdr_valid = packet.valid;
    hdr_type = packet.kind;
    hdr_profile = packet.profile;
    hdr_tag = packet.tag;
    hdr_data = packet.data;
  endtask

  // edge of the next send
  function automatic longint next_edge();
    return posedges + 2;
  endfunction

  function automatic packet_t with_tag(packet_t packet);
    packet.tag = 16'(next_tag);
    next_tag++;
    return packet;
  endfunction

  task automatic send_awaited(packet_t packet, output int tag);
    packet = with_tag(packet);
    tag = int'(packet.tag);
    awaited[tag] = 1'b1;
    send(packet);
  endtask

  task automatic idles(int count);
    repeat (count) begin
      send(stim.idle());
    end
  endtask

  task automatic await_result(int tag, output result_t result, output bit found);
    found = arrived.exists(tag);
    for (int cycle = 0; cycle < RESULT_WAIT && !found; cycle++) begin
      send(stim.idle());
      found = arrived.exists(tag);
    end
    result = found ? arrived[tag] : '0;
  endtask

  function automatic string outcome(bit found, result_t result);
    if (!found) begin
      return "no result";
    end
    if (!result.hit) begin
      return "miss";
    end
    return $sformatf("hit %0d/%02h/%0d action %04h", result.index[13:11], result.index[10:3],
                     result.index[2:0], result.action);
  endfunction

  function automatic logic [INDEX_BITS-1:0] rule_index(int engine, int bucket, int slot);
    return {3'(engine), 8'(bucket), 3'(slot)};
  endfunction

  // every field but the source a wildcard
  function automatic logic [255:0] source_rule(logic [31:0] source, logic [15:0] action);
    logic [255:0] rule;
    rule = stim.wildcard_rule(16'(stim.below(65536)));
    rule[RULE_SRC_VALUE_LSB +: 32] = source;
    rule[RULE_SRC_LENGTH_LSB +: 6] = 6'd32;
    rule[RULE_ACTION_LSB +: ACTION_BITS] = action;
    return rule;
  endfunction

  function automatic logic [127:0] source_key(logic [31:0] source);
    logic [127:0] key;
    key = {stim.random64(), stim.random64()};
    key[127:96] = source;
    return key;
  endfunction

  function automatic bit acknowledged(bit found, result_t result);
    return found && !result.hit && result.index == '0 && result.action == STATUS_WRITTEN;
  endfunction

  task automatic check_acks(input int tags[$], inout string problem);
    result_t result;
    bit found;
    foreach (tags[i]) begin
      await_result(tags[i], result, found);
      if (!acknowledged(found, result) && problem == "") begin
        problem = $sformatf("write tag %04h: %s status %0d", tags[i], outcome(found, result),
                            found ? int'(result.action) : -1);
      end
    end
  endtask

  task automatic power_on_reset();
    rst_n = 1'b1;
    @(posedge clk);
    #(fall_delay_ns());
    rst_n = 1'b0;
    idles(3);
    rst_n = 1'b1;
    idles(10);
  endtask

  // rst_n falls 4 to 71 ps after an edge
  function automatic real fall_delay_ns();
    return 0.004 + 0.001 * real'(stim.below(68));
  endfunction

  task automatic run_case(int index, output bit passed);
    bit           traffic;
    int           lead;
    logic [2:0]   scan_set;
    int           engine;
    int           bucket;
    int           slot;
    logic [31:0]  old_source;
    logic [31:0]  new_source;
    logic [31:0]  last_source;
    logic [15:0]  old_action;
    logic [15:0]  new_action;
    logic [15:0]  last_action;
    logic [255:0] old_rule;
    logic [255:0] new_rule;
    logic [255:0] last_rule;
    logic [255:0] rule;
    logic [127:0] profile_word;
    logic [63:0]  leaf_word;
    logic [127:0] old_key;
    logic [127:0] new_key;
    logic [127:0] last_key;
    longint       edge_a;
    longint       edge_0;
    real          fall_delay;
    int           tags[$];
    int           tag;
    result_t      old_result;
    result_t      new_result;
    result_t      result;
    bit           old_found;
    bit           new_found;
    bit           found;
    bit           old_whole;
    bit           new_whole;
    string        problem;
    string        scan_text;
    string        verdict;

    traffic = index >= CASES_PER_PASS;
    lead = LEAD_FIRST - (index % CASES_PER_PASS) / SCAN_SETS;
    scan_set = SCAN_SET[index % SCAN_SETS];
    engine = (index * 5 + index / 16) % ENGINES;
    bucket = (index * 73 + 19) % 256;
    slot = (index + index / R) % R;
    problem = "";

    old_source = 32'(stim.random64());
    new_source = old_source ^ (32'(stim.random64()) | 32'h8000_0000);
    last_source = old_source ^ 32'h4000_0000;
    old_action = 16'(stim.below(65536));
    new_action = old_action ^ 16'(1 + stim.below(65535));
    last_action = ~new_action;
    old_rule = source_rule(old_source, old_action);
    new_rule = source_rule(new_source, new_action);
    last_rule = source_rule(last_source, last_action);
    profile_word = stim.identity_profile();
    leaf_word = node(int'(FORMAT_LEAF), 0, 0, 0, bucket);
    old_key = source_key(old_source);
    new_key = source_key(new_source);
    last_key = source_key(last_source);
    if (!rule_match(old_rule, old_key) || rule_match(old_rule, new_key)
        || !rule_match(new_rule, new_key) || rule_match(new_rule, old_key)) begin
      board.bench_error("probe keys do not tell the two rules apart");
    end

    // bucket and root
    awaited.delete();
    arrived.delete();
    strays = 0;
    check_from_edge = next_edge();
    send_awaited(stim.profile_write(0, profile_word), tag);
    tags.push_back(tag);
    for (int other = 0; other < ENGINES; other++) begin
      if (other != engine) begin
        send_awaited(stim.node_write(other, 0, 0, node(int'(FORMAT_EMPTY), 0, 0, 0, 0)), tag);
        tags.push_back(tag);
      end
    end
    for (int position = 0; position < R; position++) begin
      if (position == slot) begin
        rule = old_rule;
      end else begin
        do begin
          rule = source_rule(32'(stim.random64()), 16'(stim.below(65536)));
        end while (rule_match(rule, old_key) || rule_match(rule, new_key) || rule_match(rule, last_key));
      end
      send_awaited(stim.low_write(engine, bucket, position, rule), tag);
      tags.push_back(tag);
      send_awaited(stim.high_write(engine, bucket, position, rule), tag);
      tags.push_back(tag);
    end
    send_awaited(stim.node_write(engine, 0, 0, leaf_word), tag);
    tags.push_back(tag);

    // old rule in place
    send_awaited(stim.lookup(0, stim.header_for(profile_word, source_key(old_source))), tag);
    check_acks(tags, problem);
    await_result(tag, result, found);
    if (problem == "" && !(found && result.hit && result.index == rule_index(engine, bucket, slot)
                           && result.action == old_action)) begin
      problem = {"setup lookup ", outcome(found, result)};
    end
    tags.delete();
    idles(2);

    // new rule in flight at the reset
    edge_a = next_edge() + 2 + longint'(lead);
    edge_0 = edge_a + 4;
    check_from_edge = edge_0;
    first_low_edge = -1;
    fall_delay = fall_delay_ns();
    send(with_tag(stim.low_write(engine, bucket, slot, new_rule)));
    send(with_tag(stim.lookup(0, stim.random256())));
    send(with_tag(stim.high_write(engine, bucket, slot, new_rule)));
    while (next_edge() < edge_a) begin
      send(traffic ? with_tag(stim.lookup(stim.below(PROFILES), stim.random256())) : stim.idle());
    end
    fork
      begin
        #(period_ns / 2.0 + fall_delay);
        rst_n = 1'b0;
      end
    join_none
    send(stim.idle());

    // scan session, each change in the high phase after an edge
    @(posedge clk);
    for (int step = 0; step < 3; step++) begin
      #(period_ns / 8.0);
      test_mode = scan_set[step];
      scan_en = scan_set[step];
      scan_in = scan_set[step] ? SCAN_CHAINS'(stim.random64()) : '0;
      @(posedge clk);
    end
    #(period_ns / 8.0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #(period_ns / 4.0);
    rst_n = 1'b1;

    // release
    idles(PROFILE_EDGE);
    send_awaited(stim.profile_write(0, profile_word), tag);
    tags.push_back(tag);
    send_awaited(stim.node_write(engine, 0, 0, leaf_word), tag);
    tags.push_back(tag);
    if (first_low_edge != edge_a || last_low_edge != edge_0 - 1 || next_edge() != edge_0 + longint'(PROBE_EDGE)) begin
      board.bench_error($sformatf("reset out of step: low from %0d to %0d, edge A %0d, edge 0 %0d",
                                  first_low_edge, last_low_edge, edge_a, edge_0));
    end
    send_awaited(stim.lookup(0, stim.header_for(profile_word, old_key)), tag);
    await_result(tag, old_result, old_found);
    send_awaited(stim.lookup(0, stim.header_for(profile_word, new_key)), tag);
    await_result(tag, new_result, new_found);
    check_acks(tags, problem);
    tags.delete();

    old_whole = old_found && new_found && old_result.hit && !new_result.hit
                && old_result.index == rule_index(engine, bucket, slot) && old_result.action == old_action;
    new_whole = old_found && new_found && !old_result.hit && new_result.hit
                && new_result.index == rule_index(engine, bucket, slot) && new_result.action == new_action;
    if (problem == "" && (!old_found || !new_found)) begin
      problem = "no result for a probe";
    end else if (problem == "" && !old_result.hit && !new_result.hit) begin
      problem = "both missed";
    end else if (problem == "" && !old_whole && !new_whole) begin
      problem = "neither rule whole";
    end

    // the slot written whole
    send_awaited(stim.low_write(engine, bucket, slot, last_rule), tag);
    tags.push_back(tag);
    send_awaited(stim.high_write(engine, bucket, slot, last_rule), tag);
    tags.push_back(tag);
    send_awaited(stim.lookup(0, stim.header_for(profile_word, last_key)), tag);
    check_acks(tags, problem);
    await_result(tag, result, found);
    if (problem == "" && !(found && result.hit && result.index == rule_index(engine, bucket, slot)
                           && result.action == last_action)) begin
      problem = {"rewritten slot ", outcome(found, result)};
    end
    tags.delete();
    idles(2);
    if (problem == "" && strays != 0) begin
      problem = $sformatf("%0d results after the release that no packet asked for, last %s", strays,
                          stray_note);
    end

    scan_text = "";
    for (int step = 0; step < 3; step++) begin
      if (scan_set[step]) begin
        scan_text = {scan_text, (scan_text == "") ? "" : ",", $sformatf("A+%0d", step + 1)};
      end
    end
    passed = problem == "";
    if (!passed) begin
      verdict = {"FAIL, ", problem};
    end else if (old_whole) begin
      verdict = "old rule, pass";
    end else begin
      verdict = "new rule, pass";
    end
    $display("case %2d %s H=A-%0d scan %s engine %0d bucket %02h slot %0d: X %s, Y %s: %s",
             index, traffic ? "traffic" : "idle   ", lead, scan_text, engine, bucket, slot,
             outcome(old_found, old_result), outcome(new_found, new_result), verdict);
  endtask

  initial begin
    #1;
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    $display("FAIL watchdog, the bench did not end");
    $fatal(1, "watchdog");
  end

  initial begin : main
    int failures;
    bit passed;
    period_ns = 0.88888;
    void'($value$plusargs("period_ns=%f", period_ns));
    board = new("scan_reset");
    stim = new(board, 64'h5ca2_4e5e_7c17_0b1e);
    next_tag = 0;
    first_low_edge = -1;
    last_low_edge = -1;
    check_from_edge = 0;
    strays = 0;
    stray_note = "";

    clk = 1'b0;
    rst_n = 1'b1;
    hdr_valid = 1'b0;
    hdr_type = 1'b0;
    hdr_profile = '0;
    hdr_tag = '0;
    hdr_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none
    power_on_reset();

    failures = 0;
    for (int index = 0; index < CASES; index++) begin
      run_case(index, passed);
      failures += passed ? 0 : 1;
    end

    if (failures == 0) begin
      $display("PASS %0d cases", CASES);
      $finish;
    end
    $display("FAIL %0d of %0d cases", failures, CASES);
    $fatal(1, "scan reset cases failed");
  end

endmodule
