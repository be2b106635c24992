module citrine_pcl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcl_pkg::*;
  import pcl_bench_pkg::*;

  localparam int VECTOR_LINES = 4096;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int WORKLOAD_LOOKUPS = 3000;

  localparam int RESET_NONE = 0;
  localparam int RESET_FALL = 1;
  localparam int RESET_RISE_LATE = 2;
  localparam int RESET_RISE_EARLY = 3;
  // rst_n falls inside this time after a rising edge, the window of both grades
  localparam real RESET_WINDOW_NS = 0.075;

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
  string         test_name;
  int            seed;
  int            reset_change;
  int            orphans_sent;
  bit            leave_test_mode;
  pcl_scoreboard board;
  pcl_stimulus   stim;

  longint posedges = 0;

  always @(posedge clk) begin
    posedges <= posedges + 1;
  end

  // one packet per cycle, at the falling edge

  task automatic set_reset_pin(real delay, logic value);
    fork
      begin
        #(delay);
        rst_n = value;
      end
    join_none
  endtask

  task automatic send(packet_t packet);
    longint at_edge;
    int change;
    real delay;
    @(negedge clk);
    at_edge = posedges + 1;
    board.check_outputs(at_edge, res_valid, {res_hit, res_tag, res_index, res_action});
    hdr_valid = packet.valid;
    hdr_type = packet.kind;
    hdr_profile = packet.profile;
    hdr_tag = packet.tag;
    hdr_data = packet.data;
    change = reset_change;
    reset_change = RESET_NONE;
    // test mode ends while rst_n is still low, so that the synchronizer releases the reset
    if (leave_test_mode && (change == RESET_RISE_LATE || change == RESET_RISE_EARLY)) begin
      test_mode = 1'b0;
      leave_test_mode = 1'b0;
    end
    // rst_n falls inside its window after the edge before edge A
    if (change == RESET_FALL) begin
      delay = period_ns / 2.0 + RESET_WINDOW_NS * stim.fraction(0.05, 0.95);
      set_reset_pin(delay, 1'b0);
    end else if (change == RESET_RISE_LATE) begin
      board.end_reset(at_edge);
      set_reset_pin(period_ns * stim.fraction(0.05, 0.45), 1'b1);
    end else if (change == RESET_RISE_EARLY) begin
      board.end_reset(at_edge + 1);
      set_reset_pin(period_ns * stim.fraction(0.55, 0.95), 1'b1);
    end
    if (packet.valid) begin
      board.accept_packet(at_edge, packet);
    end
    if (change == RESET_FALL) begin
      board.start_reset(at_edge + 1);
    end
  endtask

  // edge of the next send
  function automatic longint next_edge();
    return posedges + 2;
  endfunction

  task automatic idles(int count);
    repeat (count) begin
      send(stim.idle());
    end
  endtask

  task automatic probes(int count);
    repeat (count) begin
      send(stim.probe());
    end
  endtask

  task automatic write_rule(int engine, int bucket, int slot, logic [255:0] rule);
    send(stim.low_write(engine, bucket, slot, rule));
    send(stim.high_write(engine, bucket, slot, rule));
  endtask

  task automatic random_traffic(int cycles, bit growing);
    repeat (cycles) begin
      send(stim.random_packet(growing, 1'b0));
    end
  endtask

  task automatic setup_profiles();
    send(stim.profile_write(0, stim.identity_profile()));
    for (int profile = 1; profile < PROFILES; profile++) begin
      send(stim.profile_write(profile, stim.random_profile_word()));
    end
  endtask

  // a full window at every level; a cut wider than one bit takes up to three top bits of
  // its field, so that it reaches every word of the window below and its width counts
  task automatic build_tree(int engine);
    int field;
    int width;
    int offset;
    for (int position = 0; position < WINDOW; position++) begin
      for (int slot = 0; slot < R; slot++) begin
        write_rule(engine, stim.window_address(engine, LEVEL_BUCKET, position), slot,
                   stim.random_rule(stim.below(FLOWS)));
      end
    end
    for (int level = NODE_LEVELS; level >= 0; level--) begin
      for (int position = 0; position < ((level == 0) ? 1 : WINDOW); position++) begin
        field = stim.below(6);
        width = 1 + stim.below(MAX_CUT_WIDTH);
        offset = field_width(field) - ((width < 3) ? width : 3);
        if (width == 1) begin
          offset = stim.below(field_width(field));
        end
        send(stim.node_write(engine, level, stim.window_address(engine, level, position),
                             node(FORMAT_CUT, field, offset, width,
                                  stim.window_address(engine, level + 1, 0))));
      end
    end
  endtask

  // regrow a tree that overwrites emptied
  task automatic probe_or_rebuild(inout int engine);
    int found;
    found = stim.choose_probe(engine);
    if (found < 0) begin
      build_tree(engine);
      send(stim.profile_write(0, stim.identity_profile()));
      found = stim.choose_probe(engine);
    end
    if (found < 0) begin
      board.bench_error("no lookup reaches a bucket of any engine");
    end
    engine = found;
  endtask

  task automatic build_forest();
    setup_profiles();
    for (int engine = 0; engine < ENGINES; engine++) begin
      build_tree(engine);
      send(stim.random_lookup());
    end
  endtask

  // live words overwritten
  task automatic test_overwrite();
    int engine;
    build_forest();
    random_traffic(200, 1'b0);
    send(stim.profile_write(0, stim.identity_profile()));
    for (int round = 0; round < 160; round++) begin
      engine = stim.below(ENGINES);
      probe_or_rebuild(engine);
      stim.choose_change(engine, stim.below(LEVEL_BUCKET + 1));
      if (stim.change_level < 0) begin
        continue;
      end
      send(stim.probe());
      if (stim.change_level == LEVEL_BUCKET) begin
        send(stim.change_announce(engine));
      end
      idles(stim.below(3));
      send(stim.probe());
      send(stim.change_write(engine));
      idles(stim.below(3));
      send(stim.probe());
      if (stim.chance(30)) begin
        random_traffic(stim.below(8), 1'b0);
        send(stim.profile_write(0, stim.identity_profile()));
      end
    end
  endtask

  // write and lookup in adjacent cycles
  task automatic test_back_to_back();
    int engine;
    int profile;
    logic [127:0] word;
    logic [127:0] kept;
    result_t result_before;
    result_t result_after;
    build_forest();
    random_traffic(100, 1'b0);
    send(stim.profile_write(0, stim.identity_profile()));
    for (int round = 0; round < 160; round++) begin
      engine = stim.below(ENGINES);
      probe_or_rebuild(engine);
      stim.choose_change(engine, stim.below(LEVEL_BUCKET + 1));
      if (stim.change_level < 0) begin
        continue;
      end
      if (stim.change_level == LEVEL_BUCKET) begin
        send(stim.change_announce(engine));
      end
      probes(1 + stim.below(2));
      send(stim.change_write(engine));
      send(stim.probe());
      if (stim.chance(50)) begin
        // straight on to another word
        stim.choose_change(engine, stim.change_level);
        if (stim.change_level == LEVEL_BUCKET) begin
          send(stim.change_announce(engine));
        end
        if (stim.change_level >= 0) begin
          send(stim.change_write(engine));
          send(stim.probe());
        end
      end
    end
    // profile writes between lookups
    for (int round = 0; round < 60; round++) begin
      profile = 1 + stim.below(PROFILES - 1);
      stim.probe_header = stim.header_for(board.profile_table[profile], stim.random_key());
      result_before = board.predict_lookup(3'(profile), stim.probe_header);
      for (int attempt = 0; attempt < 40; attempt++) begin
        word = stim.chance(50) ? stim.random_profile_word() : stim.identity_profile();
        kept = board.profile_table[profile];
        board.profile_table[profile] = word;
        result_after = board.predict_lookup(3'(profile), stim.probe_header);
        board.profile_table[profile] = kept;
        if (result_after !== result_before) begin
          break;
        end
      end
      repeat (1 + stim.below(2)) begin
        send(stim.lookup(profile, stim.probe_header));
      end
      send(stim.profile_write(profile, word));
      repeat (1 + stim.below(2)) begin
        send(stim.lookup(profile, stim.probe_header));
      end
    end
  endtask

  // rule replaced under lookups
  task automatic test_atomic();
    int engine;
    int bucket;
    int slot;
    logic [255:0] old_rule;
    logic [255:0] new_rule;
    logic [127:0] old_key;
    logic [127:0] new_key;
    logic [15:0] rank;
    build_forest();
    for (int round = 0; round < 48; round++) begin
      engine = stim.below(ENGINES);
      bucket = stim.window_address(engine, LEVEL_BUCKET, stim.below(2));
      slot = stim.below(R);
      rank = 16'hff80 + 16'(stim.below(128));
      old_key = {stim.random64(), stim.random64()};
      new_key = {stim.random64(), stim.random64()};
      old_key[47:32] = 16'(stim.below(100));
      new_key[47:32] = 16'(100 + stim.below(100));
      // Each whole rule matches its own key, and each mix of halves matches the other key
      // with the wrong action.
      old_rule = stim.exact_rule(old_key, rank);
      {old_rule[111:96], old_rule[95:80]} = {16'hffff, 16'h0000};
      {old_rule[143:128], old_rule[127:112]} = {16'hffff, 16'h0000};
      old_rule[159:152] = 8'h00;
      new_rule = stim.exact_rule(new_key, rank);
      {new_rule[111:96], new_rule[95:80]} = {16'hffff, 16'h0000};
      {new_rule[143:128], new_rule[127:112]} = {16'd199, 16'd100};
      new_rule[159:152] = 8'h00;
      send(stim.node_write(engine, 0, 0, node(FORMAT_LEAF, 0, 0, 0, bucket)));
      write_rule(engine, bucket, slot, old_rule);
      for (int lookup = 0; lookup < 4; lookup++) begin
        send(stim.key_lookup(0, (lookup % 2 == 1) ? new_key : old_key));
      end
      send(stim.low_write(engine, bucket, slot, new_rule));
      for (int lookup = 0; lookup < round % 6; lookup++) begin
        send(stim.key_lookup(0, (lookup % 2 == 1) ? new_key : old_key));
      end
      send(stim.high_write(engine, bucket, slot, new_rule));
      for (int lookup = 0; lookup < 26; lookup++) begin
        send(stim.key_lookup(0, (lookup % 2 == 1) ? new_key : old_key));
      end
    end
  endtask

  // reserved node words
  task automatic test_reserved();
    int engine;
    build_forest();
    for (int first = 0; first < ENGINES; first++) begin
      for (int level = 0; level <= NODE_LEVELS; level++) begin
        for (int flaw = 0; flaw < FLAWS; flaw++) begin
          if (first > 0 && !stim.chance(15)) begin
            continue;
          end
          for (int attempt = 0; attempt < 20 && (attempt == 0 || stim.change_level < 0); attempt++) begin
            engine = first;
            probe_or_rebuild(engine);
            stim.choose_change(engine, level);
          end
          if (stim.change_level < 0) begin
            continue;
          end
          send(stim.probe());
          send(stim.node_write(engine, stim.change_level, stim.change_address,
                               flawed_node_word(stim.change_word[63:0], flaw)));
          send(stim.probe());
        end
        // upper half ignored
        engine = first;
        probe_or_rebuild(engine);
        stim.choose_change(engine, level);
        if (stim.change_level >= 0) begin
          send(stim.command(0, engine, stim.change_level, stim.change_address,
                            {~64'd0, stim.change_word[63:0]}));
          send(stim.probe());
        end
      end
    end
  endtask

  // priority ties
  task automatic test_ties();
    logic [127:0] key;
    logic [255:0] rule [ENGINES];
    int slot [ENGINES];
    int bucket [ENGINES];
    logic [15:0] rank;
    logic [15:0] top;
    setup_profiles();
    key = {stim.random64(), stim.random64()};
    stim.probe_header = stim.header_for(board.profile_table[0], key);
    for (int engine = 0; engine < ENGINES; engine++) begin
      bucket[engine] = stim.window_address(engine, LEVEL_BUCKET, 0);
      slot[engine] = stim.below(R);
      for (int other = 0; other < R; other++) begin
        rule[engine] = stim.exact_rule(key, 16'hffff);
        rule[engine][31:0] = ~key[127:96];
        write_rule(engine, bucket[engine], other, rule[engine]);
      end
      rule[engine] = stim.exact_rule(key, 16'h0100 + 16'(stim.below(256)));
      write_rule(engine, bucket[engine], slot[engine], rule[engine]);
      send(stim.node_write(engine, 0, 0, node(FORMAT_LEAF, 0, 0, 0, bucket[engine])));
    end
    send(stim.probe());
    // every pair of engines
    for (int first = 0; first < ENGINES; first++) begin
      for (int second = first + 1; second < ENGINES; second++) begin
        top = stim.chance(10) ? 16'hffff : 16'h8000 + 16'(stim.below(256));
        for (int engine = 0; engine < ENGINES; engine++) begin
          rank = (engine == first || engine == second) ? top : 16'h0100 + 16'(stim.below(256));
          rule[engine][175:160] = rank;
          rule[engine][191:176] = 16'(stim.below(65536));
          write_rule(engine, bucket[engine], slot[engine], rule[engine]);
        end
        probes(2);
      end
    end
    // all at 0, then raised in turn
    for (int engine = 0; engine < ENGINES; engine++) begin
      rule[engine][175:160] = 16'h0000;
      write_rule(engine, bucket[engine], slot[engine], rule[engine]);
    end
    send(stim.probe());
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      rule[engine][175:160] = 16'h0001;
      write_rule(engine, bucket[engine], slot[engine], rule[engine]);
      send(stim.probe());
    end
    // every pair of slots
    for (int engine = 0; engine < ENGINES; engine += 3) begin
      for (int other = 0; other < ENGINES; other++) begin
        send(stim.node_write(other, 0, 0, node((other == engine) ? FORMAT_LEAF : FORMAT_EMPTY,
                                               0, 0, 0, bucket[other])));
      end
      for (int first = 0; first < R; first++) begin
        for (int second = first + 1; second < R; second++) begin
          top = 16'd1 + 16'(stim.below(65535));
          for (int candidate = 0; candidate < R; candidate++) begin
            rank = (candidate == first || candidate == second) ? top : top - 16'd1;
            write_rule(engine, bucket[engine], candidate, stim.exact_rule(key, rank));
          end
          send(stim.probe());
        end
      end
    end
  endtask

  // Every node word of every level points to a decoy bucket whose rules match any key at the
  // top priority. A walk that ends at the root or early must never read them.
  task automatic write_decoys();
    int decoy;
    for (int engine = 0; engine < ENGINES; engine++) begin
      decoy = stim.window_address(engine, LEVEL_BUCKET, 1);
      for (int slot = 0; slot < R; slot++) begin
        write_rule(engine, decoy, slot, stim.wildcard_rule(16'hffff));
      end
      for (int level = 1; level <= NODE_LEVELS; level++) begin
        for (int address = 0; address < 256; address++) begin
          send(stim.node_write(engine, level, address,
                               node(FORMAT_LEAF, stim.below(6), stim.below(32), stim.below(9), decoy)));
        end
      end
    end
  endtask

  // A root cut of width 8 on eight live bits reaches every level 1 word. Words at an odd
  // parity of the cut point to one bucket and the rest pass through to a one-bit cut at level
  // 5, so that any mask bit lost at the root changes the bucket. Level 5 then cuts on each
  // field other than 0 in turn.
  task automatic cut_paths();
    int leaf_bucket;
    int cut_bucket;
    int root_field;
    int last_field;
    int address [LEVEL_BUCKET];
    logic [7:0] cut;
    for (int engine = 0; engine < ENGINES; engine++) begin
      send(stim.node_write(engine, 0, 0, node(FORMAT_EMPTY, 0, 0, 0, 0)));
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      leaf_bucket = stim.window_address(engine, LEVEL_BUCKET, 2);
      cut_bucket = stim.window_address(engine, LEVEL_BUCKET, 3);
      for (int bucket = 0; bucket < 3; bucket++) begin
        for (int slot = 0; slot < R; slot++) begin
          write_rule(engine, (bucket == 0) ? leaf_bucket : (cut_bucket + bucket - 1) % 256, slot,
                     stim.wildcard_rule(16'(stim.below(65536))));
        end
      end
      for (int level = 1; level <= NODE_LEVELS; level++) begin
        address[level] = stim.below(256);
      end
      for (int word = 0; word < 256; word++) begin
        cut = 8'(word);
        send(stim.node_write(engine, 1, (address[1] + word) % 256,
                             (^cut) ? node(FORMAT_LEAF, 0, 0, 0, leaf_bucket)
                                    : node(FORMAT_CUT, stim.below(6), stim.below(32), 0,
                                           address[2])));
      end
      for (int level = 2; level < NODE_LEVELS; level++) begin
        send(stim.node_write(engine, level, address[level],
                             node(FORMAT_CUT, stim.below(6), stim.below(32), 0, address[level + 1])));
      end
      root_field = stim.below(6);
      send(stim.node_write(engine, 0, 0, node(FORMAT_CUT, root_field,
                                              stim.below(field_width(root_field) - 7),
                                              MAX_CUT_WIDTH, address[1])));
      for (int field = 1; field < KEY_FIELDS; field++) begin
        last_field = 1 + (engine + field) % (KEY_FIELDS - 1);
        send(stim.node_write(engine, NODE_LEVELS, address[NODE_LEVELS],
                             node(FORMAT_CUT, last_field, stim.below(field_width(last_field)), 1,
                                  cut_bucket)));
        for (int lookup = 0; lookup < 16; lookup++) begin
          send(stim.key_lookup(0, {stim.random64(), stim.random64()}));
        end
      end
      // leaf pointer read at level 5 by some walks, while the others end at level 1
      send(stim.node_write(engine, NODE_LEVELS, address[NODE_LEVELS],
                           node(FORMAT_LEAF, stim.below(6), stim.below(32), stim.below(9),
                                (cut_bucket + 1) % 256)));
      for (int lookup = 0; lookup < 16; lookup++) begin
        send(stim.key_lookup(0, {stim.random64(), stim.random64()}));
      end
      send(stim.node_write(engine, 0, 0, node(FORMAT_EMPTY, 0, 0, 0, 0)));
    end
  endtask

  // Level 5 keeps the format and base of the last word it read until a walk reaches it again.
  // A walk that ends on an empty word at the root or levels 1 to 4, just after a walk through
  // a level 5 leaf pointer, must miss and not read that pointer's bucket.
  task automatic empty_after_leaf();
    int bucket;
    int address [LEVEL_BUCKET];
    logic [63:0] path [LEVEL_BUCKET];
    packet_t packet;
    result_t result;
    for (int engine = 0; engine < ENGINES; engine++) begin
      send(stim.node_write(engine, 0, 0, node(FORMAT_EMPTY, 0, 0, 0, 0)));
    end
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      bucket = stim.window_address(engine, LEVEL_BUCKET, 4);
      for (int slot = 0; slot < R; slot++) begin
        write_rule(engine, bucket, slot, stim.wildcard_rule(16'(stim.below(65536))));
      end

      // width-0 cuts down to a leaf pointer at level 5
      address[0] = 0;
      path[NODE_LEVELS] = node(FORMAT_LEAF, stim.below(6), stim.below(32), stim.below(9), bucket);
      for (int level = NODE_LEVELS - 1; level >= 0; level--) begin
        address[level + 1] = stim.below(256);
        path[level] = node(FORMAT_CUT, stim.below(6), stim.below(32), 0, address[level + 1]);
      end
      for (int level = NODE_LEVELS; level >= 0; level--) begin
        send(stim.node_write(engine, level, address[level], path[level]));
      end

      // empty word at each level in turn
      for (int level = 0; level < NODE_LEVELS; level++) begin
        packet = stim.random_lookup();
        result = board.predict_lookup(packet.profile, packet.data);
        if (!result.hit || result.index[13:3] != {3'(engine), 8'(bucket)}) begin
          board.bench_error($sformatf("no walk through level 5 to bucket %0d of engine %0d", bucket,
                                      engine));
        end
        send(packet);
        send(stim.node_write(engine, level, address[level], {path[level][63:2], FORMAT_EMPTY}));
        idles(stim.below(3));
        repeat (2) begin
          packet = stim.random_lookup();
          result = board.predict_lookup(packet.profile, packet.data);
          if (result.hit) begin
            board.bench_error($sformatf("a walk that ends on the empty word at level %0d hits", level));
          end
          send(packet);
        end
        send(stim.node_write(engine, level, address[level], path[level]));
      end
      send(stim.node_write(engine, 0, 0, node(FORMAT_EMPTY, 0, 0, 0, 0)));
    end
  endtask

  // every key bit decisive in every compare unit
  task automatic test_compare();
    logic [127:0] key;
    logic [255:0] exact [ENGINES];
    logic [255:0] open_rule;
    logic [255:0] rule;
    logic [127:0] moved;
    int bucket [ENGINES];
    int port [4];
    setup_profiles();
    for (int engine = 0; engine < ENGINES; engine++) begin
      bucket[engine] = stim.window_address(engine, LEVEL_BUCKET, 0);
      for (int slot = 0; slot < R; slot++) begin
        rule = stim.random_rule(0);
        rule[192] = 1'b0;
        write_rule(engine, bucket[engine], slot, rule);
      end
      send(stim.node_write(engine, 0, 0, node(FORMAT_LEAF, 0, 0, 0, bucket[engine])));
    end
    write_decoys();
    for (int slot = 0; slot < R; slot++) begin
      // exact rules in every engine: any changed address or protocol bit misses
      key = {stim.random64(), stim.random64()};
      for (int engine = 0; engine < ENGINES; engine++) begin
        exact[engine] = stim.exact_rule(key, 16'h0100 + 16'(engine * 256 + stim.below(256)));
        exact[engine][69:64] = 6'(32 + stim.below(32));
        exact[engine][77:72] = 6'(32 + stim.below(32));
        exact[engine][95:80] = key[63:48] - 16'(stim.below(int'(key[63:48]) + 1) % 300);
        exact[engine][111:96] = key[63:48] + 16'(stim.below(65536 - int'(key[63:48])) % 300);
        exact[engine][127:112] = key[47:32] - 16'(stim.below(int'(key[47:32]) + 1) % 300);
        exact[engine][143:128] = key[47:32] + 16'(stim.below(65536 - int'(key[47:32])) % 300);
        write_rule(engine, bucket[engine], slot, exact[engine]);
      end
      send(stim.key_lookup(0, key));
      for (int position = 24; position < 128; position++) begin
        if (position < 32 || position >= 64) begin
          send(stim.key_lookup(0, key ^ (128'd1 << position)));
        end
      end
      for (int aux = 0; aux < 4; aux++) begin
        send(stim.key_lookup(0, key ^ (128'd1 << stim.below(24))));
      end
      // port bounds of one engine, each bound and one beyond it
      for (int engine = 0; engine < ENGINES; engine += 3) begin
        port[0] = int'(exact[engine][95:80]) - 1;
        port[1] = int'(exact[engine][111:96]) + 1;
        port[2] = int'(exact[engine][127:112]) - 1;
        port[3] = int'(exact[engine][143:128]) + 1;
        for (int bound = 0; bound < 4; bound++) begin
          for (int step = 0; step < 2; step++) begin
            moved = key;
            if (bound < 2) begin
              moved[63:48] = 16'(port[bound] + ((step == 0) ? 0 : ((bound % 2 == 0) ? 1 : -1)));
            end else begin
              moved[47:32] = 16'(port[bound] + ((step == 0) ? 0 : ((bound % 2 == 0) ? 1 : -1)));
            end
            send(stim.key_lookup(0, moved));
          end
        end
      end
      // a open_rule rule in one engine at a time: no address or protocol bit counts
      for (int engine = 0; engine < ENGINES; engine++) begin
        open_rule = exact[engine];
        open_rule[69:64] = 6'd0;
        open_rule[77:72] = 6'd0;
        open_rule[159:152] = 8'h00;
        write_rule(engine, bucket[engine], slot, open_rule);
        for (int position = 24; position < 128; position++) begin
          if (position < 32 || position >= 64) begin
            send(stim.key_lookup(0, key ^ (128'd1 << position)));
          end
        end
        write_rule(engine, bucket[engine], slot, exact[engine]);
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        rule = exact[engine];
        rule[192] = 1'b0;
        write_rule(engine, bucket[engine], slot, rule);
      end
    end
    cut_paths();
    empty_after_leaf();
  endtask

  // missing targets
  task automatic test_targets();
    int engine;
    int address;
    int level;
    logic [127:0] word;
    build_forest();
    // words that would show if written
    for (int unit = 2; unit < 4; unit++) begin
      for (int target = 0; target < 32; target++) begin
        engine = stim.below(ENGINES);
        probe_or_rebuild(engine);
        if (target <= NODE_LEVELS) begin
          level = (target > board.path_levels) ? 0 : target;
          address = (level == 0) ? stim.window_address(engine, 1, 0) : board.path_address[level];
          word = {stim.random64(), stim.random_node_word(engine, level)};
        end else if (unit == 3) begin
          address = stim.below(PROFILES);
          word = stim.random_profile_word();
        end else begin
          address = stim.probe_bucket;
          word = stim.exact_rule(stim.probe_key, 16'hffff) >> (target % 2 * 128);
        end
        send(stim.command(unit, engine, target, address, word));
        send(stim.probe());
      end
    end
    for (int target = NODE_LEVELS + 1; target < 32; target++) begin
      if (target >= 16 && target < 16 + 2 * R) begin
        continue;
      end
      for (int round = 0; round < 3; round++) begin
        engine = stim.below(ENGINES);
        probe_or_rebuild(engine);
        level = (target < 16) ? target % 8 : LEVEL_BUCKET;
        if (level <= board.path_levels) begin
          address = (level == 0) ? stim.window_address(engine, 1, 0) : board.path_address[level];
          word = {stim.random64(), stim.random_node_word(engine, level)};
        end else begin
          address = stim.probe_bucket;
          word = stim.exact_rule(stim.probe_key, 16'hffff) >> (target % 2 * 128);
        end
        send(stim.command(0, engine, target, address, word));
        send(stim.probe());
      end
    end
    for (address = PROFILES; address < 256; address++) begin
      send(stim.command(1, stim.below(ENGINES), stim.below(32), address, stim.random_profile_word()));
      if (address % 8 == 0) begin
        engine = stim.below(ENGINES);
        probe_or_rebuild(engine);
        send(stim.probe());
      end
    end
    // profile writes with any engine and target
    for (int profile = 0; profile < PROFILES; profile++) begin
      send(stim.command(1, stim.below(ENGINES), stim.below(32), profile,
                        (profile == 0) ? stim.identity_profile() : stim.random_profile_word()));
      send(stim.random_lookup());
    end
    random_traffic(300, 1'b0);
  endtask

  // pairing of rule halves
  task automatic pair_case(int kind);
    int engine;
    int other_engine;
    int other_bucket;
    int bucket;
    int slot;
    logic [255:0] rule;
    logic [255:0] other_rule;
    engine = stim.below(ENGINES);
    other_engine = (engine + 1 + stim.below(ENGINES - 1)) % ENGINES;
    bucket = stim.window_address(engine, LEVEL_BUCKET, stim.below(2));
    other_bucket = stim.window_address(other_engine, LEVEL_BUCKET, 0);
    slot = stim.below(R);
    stim.probe_key = {stim.random64(), stim.random64()};
    stim.probe_header = stim.header_for(board.profile_table[0], stim.probe_key);
    rule = stim.exact_rule(stim.probe_key, 16'hff00 + 16'(stim.below(256)));
    other_rule = stim.exact_rule(stim.probe_key, 16'hff00 + 16'(stim.below(256)));
    send(stim.node_write(engine, 0, 0, node(FORMAT_LEAF, 0, 0, 0, bucket)));
    send(stim.node_write(other_engine, 0, 0, node(FORMAT_LEAF, 0, 0, 0, other_bucket)));
    case (kind)
      0: begin
        // high half of the first low half
        send(stim.low_write(engine, bucket, slot, rule));
        send(stim.low_write(engine, bucket, (slot + 1) % R, other_rule));
        send(stim.high_write(engine, bucket, slot, rule));
        send(stim.probe());
        send(stim.high_write(engine, bucket, (slot + 1) % R, other_rule));
      end
      1: begin
        // high half of the second low half
        send(stim.low_write(engine, bucket, slot, rule));
        send(stim.low_write(engine, bucket, (slot + 1) % R, other_rule));
        send(stim.high_write(engine, bucket, (slot + 1) % R, other_rule));
      end
      2: begin
        send(stim.high_write(engine, bucket, slot, rule));
      end
      3: begin
        // high half repeated
        write_rule(engine, bucket, slot, rule);
        send(stim.probe());
        send(stim.high_write(engine, bucket, slot, other_rule));
      end
      4: begin
        // another engine, slot or bucket
        send(stim.low_write(engine, bucket, slot, rule));
        case (stim.below(3))
          0: send(stim.high_write(other_engine, other_bucket, slot, rule));
          1: send(stim.high_write(engine, bucket, (slot + 1 + stim.below(R - 1)) % R, rule));
          default: send(stim.high_write(engine, (bucket + 1) % 256, slot, rule));
        endcase
        send(stim.probe());
        send(stim.high_write(engine, bucket, slot, rule));
      end
      5: begin
        // later low half elsewhere
        send(stim.low_write(engine, bucket, slot, rule));
        send(stim.low_write(other_engine, other_bucket, slot, other_rule));
        send(stim.high_write(engine, bucket, slot, rule));
      end
      6: begin
        // no high half in between
        send(stim.low_write(engine, bucket, slot, rule));
        send(stim.probe());
        send(stim.command(0, engine, 16 + 2 * R + stim.below(16 - 2 * R), bucket, other_rule[127:0]));
        send(stim.command(2 + stim.below(2), engine, 17 + 2 * slot, bucket, other_rule[255:128]));
        send(stim.node_write(other_engine, 0, 0, node(FORMAT_LEAF, 0, 0, 0, other_bucket)));
        send(stim.node_write(engine, 0, 0, flawed_node_word(node(FORMAT_LEAF, 0, 0, 0, bucket),
                                                            stim.below(FLAWS))));
        send(stim.command(1, engine, 17 + 2 * slot, PROFILES + stim.below(256 - PROFILES),
                          stim.random_profile_word()));
        send(stim.command(1, engine, 17 + 2 * slot, 0, stim.identity_profile()));
        send(stim.command(0, engine, 6 + stim.below(10), bucket, rule[255:128]));
        send(stim.random_lookup());
        send(stim.high_write(engine, bucket, slot, rule));
      end
      default: begin
        // same low half twice
        send(stim.low_write(engine, bucket, slot, other_rule));
        send(stim.low_write(engine, bucket, slot, rule));
        send(stim.high_write(engine, bucket, slot, rule));
      end
    endcase
    send(stim.probe());
    idles(stim.below(2));
    send(stim.probe());
  endtask

  task automatic test_pairing();
    setup_profiles();
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int position = 0; position < 2; position++) begin
        for (int slot = 0; slot < R; slot++) begin
          write_rule(engine, stim.window_address(engine, LEVEL_BUCKET, position), slot,
                     stim.random_rule(stim.below(FLOWS)));
        end
      end
    end
    for (int round = 0; round < 120; round++) begin
      pair_case(round % 8);
    end
  endtask

  // reset in traffic
  task automatic reset_case(int variant);
    int engine;
    int other;
    int bucket;
    int slot;
    int low_edges;
    int rise;
    int hits;
    logic [255:0] rule;
    logic [63:0] kept_root [ENGINES];
    logic [127:0] kept_profile [PROFILES];
    logic [127:0] hit_key [4];
    result_t result;
    // low half orphaned by the reset
    engine = stim.below(ENGINES);
    bucket = -1;
    for (int position = 0; position < ENGINES * WINDOW && bucket < 0; position++) begin
      other = stim.window_address(engine, LEVEL_BUCKET, position % WINDOW);
      if (stim.child_ready(engine, LEVEL_BUCKET, other)) begin
        bucket = other;
      end else if (position % WINDOW == WINDOW - 1) begin
        engine = (engine + 1) % ENGINES;
      end
    end
    slot = stim.below(R);
    rule = stim.exact_rule(stim.random_key(), 16'hff00 + 16'(stim.below(256)));
    if (bucket >= 0) begin
      send(stim.low_write(engine, bucket, slot, rule));
    end
    // keys that hit before the reset
    send(stim.profile_write(0, stim.identity_profile()));
    hits = 0;
    for (int attempt = 0; attempt < 200 && hits < 4; attempt++) begin
      hit_key[hits] = stim.random_key();
      result = board.predict_lookup(3'd0, stim.header_for(board.profile_table[0], hit_key[hits]));
      hits += int'(result.hit);
    end
    // No SRAM write may be in flight at the reset, because whether it lands is not defined.
    repeat (LATENCY + 2) begin
      send(stim.random_packet(1'b0, 1'b1));
    end
    repeat (3) begin
      send(stim.random_lookup());
    end
    kept_root = board.root_word;
    kept_profile = board.profile_table;
    reset_change = RESET_FALL;
    send(stim.random_packet(1'b0, 1'b1));
    low_edges = (variant == 3) ? 5 : 2;
    rise = stim.chance(50) ? RESET_RISE_LATE : RESET_RISE_EARLY;
    while (next_edge() < board.reset_from_edge + low_edges - ((rise == RESET_RISE_EARLY) ? 1 : 0)) begin
      send(stim.random_packet(1'b0, 1'b1));
    end
    reset_change = rise;
    send(stim.random_packet(1'b0, 1'b1));
    // edges 0 to 6
    while (next_edge() < board.maybe_edge) begin
      other = stim.below(ENGINES);
      if (stim.chance(50)) begin
        send(stim.node_write(other, 0, 0, stim.random_node_word(other, 0)));
      end else if (stim.chance(50)) begin
        send(stim.profile_write(stim.below(PROFILES), stim.random_profile_word()));
      end else begin
        send(stim.random_lookup());
      end
    end
    send(stim.chance(80) ? stim.random_lookup() : stim.idle());
    if (next_edge() != board.accept_from_edge) begin
      board.bench_error("reset sequence out of step");
    end
    if (variant == 1 || bucket < 0) begin
      send(stim.lookup(stim.below(PROFILES), stim.header_for(kept_profile[stim.below(PROFILES)],
                                                              hit_key[0])));
    end else if (variant == 0) begin
      send(stim.profile_write(0, stim.identity_profile()));
    end else begin
      // orphaned high half
      send(stim.high_write(engine, bucket, slot, rule));
      orphans_sent++;
      send(stim.profile_write(0, stim.identity_profile()));
      send(stim.node_write(engine, 0, 0, node(FORMAT_LEAF, 0, 0, 0, bucket)));
      send(stim.key_lookup(0, rule_key(rule)));
    end
    // roots cleared, profiles cleared, trees kept
    send(stim.profile_write(0, stim.identity_profile()));
    for (int key = 0; key < hits; key++) begin
      send(stim.key_lookup(0, hit_key[key]));
    end
    for (int root = 0; root < ENGINES; root++) begin
      send(stim.node_write(root, 0, 0, kept_root[root]));
    end
    for (int profile = 1; profile < PROFILES; profile++) begin
      send(stim.lookup(profile, stim.header_for(kept_profile[profile], hit_key[profile % 4])));
    end
    for (int key = 0; key < hits; key++) begin
      send(stim.key_lookup(0, hit_key[key]));
    end
    random_traffic(20, 1'b0);
    setup_profiles();
    random_traffic(120, 1'b0);
  endtask

  // test_mode changes only while rst_n is low; in test mode the release does not pass the
  // synchronizer, so no header is sent before edge 7
  task automatic enter_test_mode();
    logic [63:0] kept_root [ENGINES];
    logic [127:0] kept_profile [PROFILES];
    repeat (LATENCY + 2) begin
      send(stim.random_packet(1'b0, 1'b1));
    end
    kept_root = board.root_word;
    kept_profile = board.profile_table;
    reset_change = RESET_FALL;
    send(stim.idle());
    while (next_edge() < board.reset_from_edge + 2) begin
      send(stim.idle());
    end
    test_mode = 1'b1;
    reset_change = RESET_RISE_LATE;
    send(stim.idle());
    while (next_edge() < board.accept_from_edge) begin
      send(stim.idle());
    end
    for (int profile = 0; profile < PROFILES; profile++) begin
      send(stim.profile_write(profile, kept_profile[profile]));
    end
    for (int root = 0; root < ENGINES; root++) begin
      send(stim.node_write(root, 0, 0, kept_root[root]));
    end
  endtask

  task automatic test_reset();
    random_traffic(300, 1'b1);
    random_traffic(300, 1'b0);
    for (int round = 0; round < 8; round++) begin
      reset_case(round % 4);
    end
    // With test_mode high and scan_en low the block works as in functional mode.
    enter_test_mode();
    random_traffic(200, 1'b0);
    leave_test_mode = 1'b1;
    reset_case(2);
  endtask

  task automatic test_random(int cycles);
    setup_profiles();
    random_traffic(cycles * 2 / 5, 1'b1);
    random_traffic(cycles * 3 / 5, 1'b0);
  endtask

  // Python model's stream
  logic [311:0] vector_line [VECTOR_LINES];

  task automatic test_vectors();
    string path;
    logic [311:0] line;
    packet_t packet;
    int lines;
    bit ended;
    path = "tests/cases/random_stream.hex";
    void'($value$plusargs("vectors=%s", path));
    for (int index = 0; index < VECTOR_LINES; index++) begin
      vector_line[index] = '0;
    end
    $readmemh(path, vector_line);
    ended = 1'b0;
    lines = 0;
    board.use_file_result = 1'b1;
    for (int index = 0; index < VECTOR_LINES; index++) begin
      line = vector_line[index];
      if ($isunknown(line) || line[311]) begin
        ended = !$isunknown(line);
        break;
      end
      packet.valid = line[310];
      packet.kind = line[309];
      packet.profile = line[306:304];
      packet.tag = line[303:288];
      packet.data = line[287:32];
      board.file_result.hit = line[308];
      board.file_result.tag = line[303:288];
      board.file_result.index = line[29:16];
      board.file_result.action = line[15:0];
      send(packet);
      lines++;
    end
    board.use_file_result = 1'b0;
    if (!ended || lines == 0) begin
      board.finish_fail($sformatf("vector file %s missing, empty or without its end line", path));
    end
    $display("vector lines %0d", lines);
  endtask

  task automatic test_workload();
    packet_t packet;
    longint first_edge;
    build_forest();
    random_traffic(320, 1'b1);
    idles(LATENCY);
    board.workload_active = 1'b1;
    first_edge = next_edge();
    board.window_first_edge = first_edge + LATENCY + 1000;
    board.window_last_edge = board.window_first_edge + 999;
    for (int lookup = 0; lookup < WORKLOAD_LOOKUPS; lookup++) begin
      packet = stim.random_lookup();
      packet.tag = 16'(lookup);
      send(packet);
    end
    idles(LATENCY + 2);
    board.workload_active = 1'b0;
    if (board.latency_max == 0 || board.window_results == 0) begin
      board.finish_fail("the workload gave no results to measure");
    end
    if (board.latency_min != board.latency_max) begin
      board.finish_fail($sformatf("latency varied from %0d to %0d cycles", board.latency_min,
                                  board.latency_max));
    end
    $display("FIGURE lookups_per_kcycle %0d", board.window_results);
    $display("FIGURE latency_cycles %0d", board.latency_max);
  endtask

  initial begin
    #1;
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    $display("BENCH FAIL: watchdog, the test did not end");
    $fatal(1, "BENCH FAIL");
  end

  initial begin : main
    longint unsigned name_hash;
    period_ns = 0.88888;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++) begin
      name_hash = name_hash * 131 + longint'(test_name[i]);
    end
    board = new(test_name);
    stim = new(board, longint'(seed) * 64'h2545f4914f6cdd1d ^ name_hash);
    reset_change = RESET_NONE;
    orphans_sent = 0;
    leave_test_mode = 1'b0;

    // The power-on reset falls after time 0, because an asynchronous clear needs an edge.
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
    set_reset_pin(period_ns / 2.0 + RESET_WINDOW_NS / 2.0, 1'b0);
    board.start_reset(2);
    board.resets_done = 0;
    board.first_check_edge = 3;
    idles(2);
    reset_change = RESET_RISE_LATE;
    idles(1);
    repeat (7) begin
      send(stim.random_lookup());
    end

    case (test_name)
      "random": test_random(10000);
      "vectors": test_vectors();
      "overwrite": test_overwrite();
      "atomic": test_atomic();
      "back_to_back": test_back_to_back();
      "reserved": test_reserved();
      "ties": test_ties();
      "compare": test_compare();
      "reset": test_reset();
      "targets": test_targets();
      "pairing": test_pairing();
      "workload": test_workload();
      default: board.finish_fail($sformatf("unknown test %s", test_name));
    endcase

    idles(LATENCY + 2);
    if (board.results_due() != 0) begin
      board.finish_fail($sformatf("%0d results still due at the end", board.results_due()));
    end

    $display("test %s seed %0d: %0d results checked, %0d lookups, %0d hits, status 1 to 4: %0d %0d %0d %0d",
             test_name, seed, board.results_checked, board.lookups_sent, board.hits_expected,
             board.status_count[1], board.status_count[2], board.status_count[3],
             board.status_count[4]);
    $display("headers dropped %0d, edge-6 headers taken %0d and dropped %0d, resets %0d",
             board.headers_dropped, board.maybe_accepted, board.maybe_dropped, board.resets_done);
    $display("hits won by engine 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", board.engine_wins[0],
             board.engine_wins[1], board.engine_wins[2], board.engine_wins[3], board.engine_wins[4],
             board.engine_wins[5], board.engine_wins[6], board.engine_wins[7]);

    // each run must exercise its case
    if (board.results_checked < 100 || board.hits_expected == 0) begin
      board.finish_fail("too few results or no hits");
    end
    if (test_name == "random" && (board.status_count[2] == 0 || board.status_count[3] == 0
                                  || board.status_count[4] == 0)) begin
      board.finish_fail("random traffic missed a status");
    end
    if (test_name == "reserved" && board.status_count[3] < (NODE_LEVELS + 1) * FLAWS) begin
      board.finish_fail("too few reserved words");
    end
    if (test_name == "targets" && board.status_count[2] < 300) begin
      board.finish_fail("too few missing targets");
    end
    if (test_name == "pairing" && board.status_count[4] < 60) begin
      board.finish_fail("too few unpaired high halves");
    end
    if (test_name == "reset" && (board.resets_done < 9 || board.headers_dropped < 50
                                 || orphans_sent < 3 || test_mode)) begin
      board.finish_fail("resets were not exercised");
    end
    if (board.errors != 0) begin
      board.finish_fail($sformatf("%0d mismatches", board.errors));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
