--- a/tb/pcl_bench_pkg.sv
+++ b/tb/pcl_bench_pkg.sv
@@ -8,7 +8,11 @@
   localparam int FLOWS = 8;
   localparam int RING = 64;
   localparam int ERROR_LIMIT = 20;
-  localparam int FLAWS = 52;
+  localparam int SINGLE_FLAWS = 51;
+  localparam int TWO_FIELD_FLAWS = 68;
+  localparam int FLAWS = SINGLE_FLAWS + TWO_FIELD_FLAWS;
+  localparam int ROOT_BITS = 34;
+  localparam logic [1:0] FORMAT_TWO_FIELD = 2'd3;
   localparam logic [15:0] TOP_PRIORITY = 16'hff00;
 
   localparam int DROP = 0;
@@ -69,29 +73,75 @@
     return word;
   endfunction
 
+  function automatic logic [63:0] two_field_node(int field, int offset, int width, int base,
+                                                  int field2, int offset2, int width2);
+    logic [63:0] word;
+    word = node(FORMAT_TWO_FIELD, field, offset, width, base);
+    word[24:22] = 3'(field2);
+    word[29:25] = 5'(offset2);
+    word[33:30] = 4'(width2);
+    return word;
+  endfunction
+
   function automatic bit node_legal(logic [63:0] word);
-    if (word[1:0] == FORMAT_RESERVED) begin
-      return 1'b0;
-    end
     if (word[4:2] >= 3'd6) begin
       return 1'b0;
     end
     if (word[13:10] > 4'(MAX_CUT_WIDTH)) begin
       return 1'b0;
     end
-    return word[63:22] == '0;
+    if (word[1:0] != FORMAT_TWO_FIELD) begin
+      return word[63:22] == '0;
+    end
+    if (word[24:22] >= 3'd6 || word[33:30] > 4'(MAX_CUT_WIDTH)) begin
+      return 1'b0;
+    end
+    if (5'(word[13:10]) + 5'(word[33:30]) > 5'(MAX_CUT_WIDTH)) begin
+      return 1'b0;
+    end
+    // the second cut starts on a byte of its field
+    return word[27:25] == '0 && word[63:34] == '0;
   endfunction
 
-  // flaws: format 3, fields 6 and 7, widths 9 to 15, bits 22 to 63
+  // Flaws below SINGLE_FLAWS turn the word into a single-field one first: fields 6 and 7,
+  // widths 9 to 15, bits 22 to 63. The others make it a two-field word: field or field2 6 or 7,
+  // width or width2 9 to 15, 9 + 0 and 0 + 9, widths that each fit but pass 8 together, bits
+  // 34 to 63, and offset2 off a byte boundary.
   function automatic logic [63:0] flawed_node_word(logic [63:0] word, int flaw);
-    if (flaw == 0) begin
-      word[1:0] = FORMAT_RESERVED;
-    end else if (flaw <= 2) begin
-      word[4:2] = 3'(5 + flaw);
-    end else if (flaw <= 9) begin
-      word[13:10] = 4'(6 + flaw);
+    if (flaw < SINGLE_FLAWS) begin
+      if (word[1:0] == FORMAT_TWO_FIELD) begin
+        word[1:0] = FORMAT_CUT;
+        word[63:22] = '0;
+      end
+      if (flaw < 2) begin
+        word[4:2] = 3'(6 + flaw);
+      end else if (flaw < 9) begin
+        word[13:10] = 4'(7 + flaw);
+      end else begin
+        word[13 + flaw] = 1'b1;
+      end
+      return word;
+    end
+    flaw -= SINGLE_FLAWS;
+    word[1:0] = FORMAT_TWO_FIELD;
+    if (flaw < 2) begin
+      word[4:2] = 3'(6 + flaw);
+    end else if (flaw < 4) begin
+      word[24:22] = 3'(4 + flaw);
+    end else if (flaw < 11) begin
+      word[13:10] = 4'(5 + flaw);
+    end else if (flaw < 18) begin
+      word[33:30] = 4'(flaw - 2);
+    end else if (flaw < 20) begin
+      {word[33:30], word[13:10]} = (flaw == 18) ? {4'd0, 4'd9} : {4'd9, 4'd0};
+    end else if (flaw < 28) begin
+      {word[33:30], word[13:10]} = {4'd8, 4'(flaw - 19)};
+    end else if (flaw < 35) begin
+      {word[33:30], word[13:10]} = {4'(flaw - 27), 4'd8};
+    end else if (flaw < 65) begin
+      word[flaw - 1] = 1'b1;
     end else begin
-      word[12 + flaw] = 1'b1;
+      word[25 + flaw - 65] = 1'b1;
     end
     return word;
   endfunction
@@ -165,6 +215,8 @@
     int path_address [LEVEL_BUCKET + 1];
     int path_levels;
     bit walk_undefined;
+    bit walk_two_field;
+    bit lookup_two_field;
 
     bit      due [RING];
     bit      due_optional [RING];
@@ -191,6 +243,8 @@
     int    maybe_accepted;
     int    maybe_dropped;
     int    resets_done;
+    int    two_field_written;
+    int    two_field_lookups;
 
     bit     workload_active;
     longint tag_edge [int];
@@ -210,6 +264,8 @@
       maybe_accepted = 0;
       maybe_dropped = 0;
       resets_done = 0;
+      two_field_written = 0;
+      two_field_lookups = 0;
       foreach (status_count[i]) begin
         status_count[i] = 0;
       end
@@ -293,6 +349,7 @@
 
     function int node_step(logic [63:0] word, logic [127:0] key, output int address);
       logic [31:0] value;
+      logic [31:0] second;
       address = int'(word[21:14]);
       case (word[1:0])
         FORMAT_LEAF: begin
@@ -304,6 +361,15 @@
           address = (address + int'(value)) % 256;
           return STEP_CHILD;
         end
+        FORMAT_TWO_FIELD: begin
+          value = key_field(key, int'(word[4:2])) >> word[9:5];
+          value = value & ((32'd1 << word[13:10]) - 32'd1);
+          second = key_field(key, int'(word[24:22])) >> word[29:25];
+          second = second & ((32'd1 << word[33:30]) - 32'd1);
+          address = (address + int'(value << word[33:30] | second)) % 256;
+          walk_two_field = 1'b1;
+          return STEP_CHILD;
+        end
         default: begin
           return STEP_MISS;
         end
@@ -315,6 +381,7 @@
       int step;
       int address;
       walk_undefined = 1'b0;
+      walk_two_field = 1'b0;
       path_levels = 0;
       step = node_step(root_word[engine], key, address);
       for (int level = 1; level <= NODE_LEVELS; level++) begin
@@ -372,8 +439,10 @@
       key = build_key(profile_table[profile], header);
       result = '0;
       best = -1;
+      lookup_two_field = 1'b0;
       for (int engine = 0; engine < ENGINES; engine++) begin
         engine_lookup(engine, key, bucket, slot, rank, action);
+        lookup_two_field |= walk_two_field;
         if (walk_undefined) begin
           bench_error($sformatf("a lookup reaches an unwritten word in engine %0d", engine));
         end
@@ -446,7 +515,7 @@
       if (data[CMD_UNIT_LSB +: 2] == UNIT_PROFILE) begin
         profile_table[address] = data[127:0];
       end else if (target == 0) begin
-        root_word[engine] = data[63:0];
+        root_word[engine] = 64'(data[ROOT_BITS - 1:0]);
       end else if (target <= NODE_LEVELS) begin
         node_word[engine][target - 1][address] = data[63:0];
         node_written[engine][target - 1][address] = 1'b1;
@@ -516,6 +585,11 @@
         result.action = apply_config(packet.data);
         status_count[int'(result.action)]++;
         if (result.action == STATUS_WRITTEN && packet.data[CMD_UNIT_LSB +: 2] == UNIT_ENGINE
+            && packet.data[CMD_TARGET_LSB +: TARGET_BITS] <= NODE_LEVELS
+            && packet.data[1:0] == FORMAT_TWO_FIELD) begin
+          two_field_written++;
+        end
+        if (result.action == STATUS_WRITTEN && packet.data[CMD_UNIT_LSB +: 2] == UNIT_ENGINE
             && packet.data[CMD_TARGET_LSB +: TARGET_BITS] != TARGET_ROOT
             && !(packet.data[CMD_TARGET_LSB + 4] && !packet.data[CMD_TARGET_LSB])) begin
           last_sram_write_edge = at_edge;
@@ -523,6 +597,7 @@
       end else begin
         result = predict_lookup(packet.profile, packet.data);
         lookups_sent++;
+        two_field_lookups += int'(lookup_two_field);
         hits_expected += int'(result.hit);
         if (result.hit) begin
           engine_wins[int'(result.index[13:11])]++;
@@ -822,17 +897,171 @@
     endfunction
 
     // An empty word keeps the fields of a usable one, so that reading it as a cut or a leaf
-    // shows at the ports.
+    // shows at the ports. Bits [33:22] are cleared, because an empty word with them is refused.
     function logic [63:0] random_node_word(int engine, int level);
       logic [63:0] word;
       word = usable_node_word(engine, level);
       if (chance(10)) begin
         word[1:0] = FORMAT_EMPTY;
+        word[63:22] = '0;
       end
       return word;
     endfunction
 
+    function int cut_offset(int field, int width);
+      int kind;
+      kind = below(100);
+      if (kind < 15 && field_width(field) < 32) begin
+        return field_width(field) + below(32 - field_width(field));
+      end
+      if (width > 2 && kind < 85) begin
+        return field_width(field) - 1 - below(3);
+      end
+      return below(32);
+    endfunction
+
+    function int byte_offset(int field, int width);
+      int kind;
+      kind = below(100);
+      if (kind < 15 && field_width(field) < 32) begin
+        return 8 * (field_width(field) / 8 + below(4 - field_width(field) / 8));
+      end
+      if (width > 2 && kind < 85) begin
+        return field_width(field) - 8;
+      end
+      return 8 * below(4);
+    endfunction
+
+    // Half of the words take a width pair from the limits, the others any legal split. Returns
+    // an empty word if no base fits the window.
+    function logic [63:0] two_field_word(int engine, int level);
+      int limit_width [10] = '{8, 0, 0, 4, 1, 7, 2, 6, 3, 5};
+      int limit_width2 [10] = '{0, 8, 0, 4, 7, 1, 6, 2, 5, 3};
+      int bases [WINDOW];
+      int base_count;
+      int field;
+      int field2;
+      int offset;
+      int offset2;
+      int width;
+      int width2;
+      int first;
+      int second;
+      int pick;
+      int base;
+      bit usable;
+      for (int attempt = 0; attempt < 30; attempt++) begin
+        if (chance(50)) begin
+          pick = below(10);
+          width = limit_width[pick];
+          width2 = limit_width2[pick];
+        end else begin
+          width = below(MAX_CUT_WIDTH + 1);
+          width2 = below(MAX_CUT_WIDTH + 1 - width);
+        end
+        field = below(6);
+        field2 = chance(15) ? field : below(6);
+        offset = cut_offset(field, width);
+        offset2 = byte_offset(field2, width2);
+        first = cut_reach(field, offset, width);
+        second = cut_reach(field2, offset2, width2);
+        if (((first - 1) << width2) + second > WINDOW) begin
+          continue;
+        end
+        base_count = 0;
+        for (int position = 0; position <= WINDOW - ((first - 1) << width2) - second; position++) begin
+          base = window_address(engine, level + 1, position);
+          usable = 1'b1;
+          for (int high = 0; high < first; high++) begin
+            for (int low = 0; low < second; low++) begin
+              if (!child_ready(engine, level + 1, (base + (high << width2 | low)) % 256)) begin
+                usable = 1'b0;
+              end
+            end
+          end
+          if (usable) begin
+            bases[base_count] = base;
+            base_count++;
+          end
+        end
+        if (base_count > 0) begin
+          return two_field_node(field, offset, width, bases[below(base_count)], field2, offset2,
+                                width2);
+        end
+      end
+      return '0;
+    endfunction
+
+    // Three live bits reach every word of the window below. The second cut takes one to three
+    // bits from the top byte of its field, the first the rest, and any width left over falls
+    // beyond its field or is dropped.
+    function logic [63:0] window_two_field_cut(int base);
+      int field;
+      int field2;
+      int live;
+      int offset;
+      int width;
+      int width2;
+      field = below(6);
+      field2 = below(6);
+      width2 = 1 + below(3);
+      live = 3 - width2;
+      width = live + below(MAX_CUT_WIDTH - width2 - live + 1);
+      offset = field_width(field) - live;
+      if (live == 0 && field_width(field) < 32 && chance(50)) begin
+        offset = field_width(field) + below(32 - field_width(field));
+      end else if (live == 0) begin
+        width = 0;
+        offset = below(32);
+      end
+      return two_field_node(field, offset, width, base, field2, field_width(field2) - 8, width2);
+    endfunction
+
+    // A two-field word of the given widths at a level on the probe's path. Its child for the
+    // probe key is a written word, and the probe's result changes. change_level is -1 if none
+    // is found.
+    function void choose_wide(int engine, int level, int width, int width2);
+      result_t result_before;
+      result_t result_after;
+      logic [31:0] first;
+      logic [31:0] second;
+      int field;
+      int field2;
+      int offset;
+      int offset2;
+      int child;
+      logic [63:0] word;
+      result_before = board.predict_lookup(3'd0, probe_header);
+      void'(board.walk(engine, probe_key));
+      change_level = -1;
+      if (level > board.path_levels) begin
+        return;
+      end
+      change_address = (level == 0) ? 0 : board.path_address[level];
+      for (int attempt = 0; attempt < 40; attempt++) begin
+        field = below(6);
+        field2 = below(6);
+        offset = below(32);
+        offset2 = 8 * below(4);
+        first = (key_field(probe_key, field) >> offset) & ((32'd1 << width) - 32'd1);
+        second = (key_field(probe_key, field2) >> offset2) & ((32'd1 << width2) - 32'd1);
+        child = window_address(engine, level + 1, below(WINDOW));
+        if (!child_ready(engine, level + 1, child)) begin
+          continue;
+        end
+        word = two_field_node(field, offset, width, (child - int'(first << width2 | second)) & 255,
+                              field2, offset2, width2);
+        result_after = predict_with_node(engine, level, change_address, word);
+        if (result_after !== result_before) begin
+          change_level = level;
+          change_word = {192'd0, word};
+          return;
+        end
+      end
+    endfunction
+
     function logic [63:0] usable_node_word(int engine, int level);
+      logic [63:0] word;
       int ready [WINDOW];
       int ready_count;
       int bases [WINDOW];
@@ -856,6 +1085,12 @@
       if (choice < 28 && ready_count > 0) begin
         return node(FORMAT_LEAF, below(6), below(32), below(9), ready[below(ready_count)]);
       end
+      if (choice < 64) begin
+        word = two_field_word(engine, level);
+        if (word[1:0] == FORMAT_TWO_FIELD) begin
+          return word;
+        end
+      end
       for (int attempt = 0; attempt < 20; attempt++) begin
         field = below(6);
         offset = below(32);
--- a/tb/citrine_pcl_tb.sv
+++ b/tb/citrine_pcl_tb.sv
@@ -58,6 +58,8 @@
   int            seed;
   int            reset_change;
   int            orphans_sent;
+  int            limits_accepted;
+  int            revision_probes;
   bit            leave_test_mode;
   pcl_scoreboard board;
   pcl_stimulus   stim;
@@ -165,6 +167,7 @@
     int field;
     int width;
     int offset;
+    logic [63:0] word;
     for (int position = 0; position < WINDOW; position++) begin
       for (int slot = 0; slot < R; slot++) begin
         write_rule(engine, stim.window_address(engine, LEVEL_BUCKET, position), slot,
@@ -179,9 +182,11 @@
         if (width == 1) begin
           offset = stim.below(field_width(field));
         end
-        send(stim.node_write(engine, level, stim.window_address(engine, level, position),
-                             node(FORMAT_CUT, field, offset, width,
-                                  stim.window_address(engine, level + 1, 0))));
+        word = node(FORMAT_CUT, field, offset, width, stim.window_address(engine, level + 1, 0));
+        if (stim.chance(40)) begin
+          word = stim.window_two_field_cut(stim.window_address(engine, level + 1, 0));
+        end
+        send(stim.node_write(engine, level, stim.window_address(engine, level, position), word));
       end
     end
   endtask
@@ -348,6 +353,9 @@
   // reserved node words
   task automatic test_reserved();
     int engine;
+    for (int first = 0; first < ENGINES; first++) begin
+      revision_probe_after_reset(first);
+    end
     build_forest();
     for (int first = 0; first < ENGINES; first++) begin
       for (int level = 0; level <= NODE_LEVELS; level++) begin
@@ -379,6 +387,75 @@
         end
       end
     end
+    width_limits();
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      revision_probe(engine);
+    end
+  endtask
+
+  // Two-field words at the width limits, and some other splits, are written on the probe's
+  // path and must change its result. Each is put back at once, because other keys may reach
+  // words that were never written.
+  task automatic width_limits();
+    int limit_width [6] = '{8, 0, 0, 4, 3, 6};
+    int limit_width2 [6] = '{0, 8, 0, 4, 5, 1};
+    int engine;
+    logic [63:0] kept;
+    for (int first = 0; first < ENGINES; first++) begin
+      for (int level = 0; level <= NODE_LEVELS; level++) begin
+        for (int pick = 0; pick < 6; pick++) begin
+          for (int attempt = 0; attempt < 20 && (attempt == 0 || stim.change_level < 0); attempt++) begin
+            engine = first;
+            probe_or_rebuild(engine);
+            stim.choose_wide(engine, level, limit_width[pick], limit_width2[pick]);
+          end
+          if (stim.change_level < 0) begin
+            continue;
+          end
+          kept = (level == 0) ? board.root_word[engine]
+                              : board.node_word[engine][level - 1][stim.change_address];
+          send(stim.probe());
+          send(stim.node_write(engine, level, stim.change_address, stim.change_word[63:0]));
+          send(stim.probe());
+          send(stim.node_write(engine, level, stim.change_address, kept));
+          send(stim.probe());
+          limits_accepted++;
+        end
+      end
+    end
+  endtask
+
+  // Software's revision probe: 0x3, a two-field cut with both widths 0, written to word 0 of
+  // level 1 while the engine's root is still empty. Lookups miss in that engine.
+  task automatic revision_probe_after_reset(int engine);
+    send(stim.node_write(engine, 1, 0, 64'h3));
+    send(stim.random_lookup());
+    revision_probes++;
+  endtask
+
+  // The same word at the root takes effect, so lookups then go to word 0 of level 1.
+  task automatic revision_probe(int engine);
+    logic [63:0] kept;
+    int bucket;
+    bucket = -1;
+    for (int position = 0; position < WINDOW; position++) begin
+      if (stim.child_ready(engine, LEVEL_BUCKET, stim.window_address(engine, LEVEL_BUCKET, position))) begin
+        bucket = stim.window_address(engine, LEVEL_BUCKET, position);
+      end
+    end
+    if (bucket < 0) begin
+      board.bench_error($sformatf("engine %0d has no bucket for the revision probe", engine));
+    end
+    kept = board.root_word[engine];
+    send(stim.node_write(engine, 1, 0, node(FORMAT_LEAF, 0, 0, 0, bucket)));
+    send(stim.random_lookup());
+    send(stim.node_write(engine, 0, 0, 64'h3));
+    repeat (3) begin
+      send(stim.random_lookup());
+    end
+    send(stim.node_write(engine, 0, 0, kept));
+    send(stim.random_lookup());
+    revision_probes++;
   endtask
 
   // priority ties
@@ -581,6 +658,118 @@
     end
   endtask
 
+  // a word of a level 1 to 5 table that passes the walk on through width-0 cuts
+  function automatic logic [63:0] pass_word(int child);
+    if (stim.chance(50)) begin
+      return node(FORMAT_CUT, stim.below(6), stim.below(32), 0, child);
+    end
+    return two_field_node(stim.below(6), stim.below(32), 0, child, stim.below(6), 8 * stim.below(4), 0);
+  endfunction
+
+  // two-field cut whose bits all lie inside their fields
+  function automatic logic [63:0] live_two_field_cut(int width, int width2, int base);
+    int field;
+    int field2;
+    field = stim.below(6);
+    field2 = stim.chance(20) ? field : stim.below(6);
+    return two_field_node(field, stim.below(field_width(field) - width + 1), width, base,
+                          field2, 8 * stim.below((field_width(field2) - width2) / 8 + 1), width2);
+  endfunction
+
+  // Every word of node levels 1 to 5 belongs to a table. A word at an odd parity of its place
+  // in the table is a leaf pointer to one bucket, and the others pass the walk on to one chain
+  // word of the next level and, from level 5, to a second bucket. A two-field cut of eight bits
+  // in all, at the root or on the chain, then reaches every word of the table below, so that
+  // any cut bit lost or moved changes the bucket. At level 5 the cut addresses buckets, so it
+  // is kept to live bits that reach a few written buckets. The shift is then tried with one
+  // live bit in the first cut and the second cut beyond its field, for second widths 1 to 7.
+  task automatic two_field_paths();
+    int leaf_bucket;
+    int pass_bucket;
+    int first_bucket;
+    int table_base [LEVEL_BUCKET];
+    int chain [LEVEL_BUCKET + 1];
+    int width;
+    int width2;
+    int field;
+    int field2;
+    logic [7:0] place;
+    logic [63:0] word;
+    int buckets [13] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 16, 32, 64, 128};
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      send(stim.node_write(engine, 0, 0, node(FORMAT_EMPTY, 0, 0, 0, 0)));
+      leaf_bucket = stim.window_address(engine, LEVEL_BUCKET, 5);
+      pass_bucket = stim.window_address(engine, LEVEL_BUCKET, 6);
+      for (int slot = 0; slot < R; slot++) begin
+        write_rule(engine, leaf_bucket, slot, stim.wildcard_rule(16'(stim.below(65536))));
+        write_rule(engine, pass_bucket, slot, stim.wildcard_rule(16'(stim.below(65536))));
+      end
+      chain[LEVEL_BUCKET] = pass_bucket;
+      for (int level = 1; level <= NODE_LEVELS; level++) begin
+        table_base[level] = stim.below(256);
+        place = 8'(stim.below(256));
+        place[0] = ^place[7:1];
+        chain[level] = (table_base[level] + int'(place)) % 256;
+      end
+
+      // tables, from level 5 up
+      for (int level = NODE_LEVELS; level >= 1; level--) begin
+        for (int offset = 0; offset < 256; offset++) begin
+          place = 8'(offset);
+          word = (^place) ? node(FORMAT_LEAF, stim.below(6), stim.below(32), stim.below(9), leaf_bucket)
+                          : pass_word(chain[level + 1]);
+          send(stim.node_write(engine, level, (table_base[level] + offset) % 256, word));
+        end
+      end
+
+      // root and levels 1 to 4, each width split, then two random splits
+      for (int level = 0; level < NODE_LEVELS; level++) begin
+        for (int split = 0; split <= MAX_CUT_WIDTH + 2; split++) begin
+          width2 = split;
+          width = MAX_CUT_WIDTH - width2;
+          if (split > MAX_CUT_WIDTH) begin
+            width = stim.below(MAX_CUT_WIDTH + 1);
+            width2 = stim.below(MAX_CUT_WIDTH + 1 - width);
+          end
+          send(stim.node_write(engine, level, (level == 0) ? 0 : chain[level],
+                               live_two_field_cut(width, width2, table_base[level + 1])));
+          repeat (8) begin
+            send(stim.key_lookup(0, {stim.random64(), stim.random64()}));
+          end
+        end
+        send(stim.node_write(engine, level, (level == 0) ? 0 : chain[level],
+                             pass_word(chain[level + 1])));
+      end
+
+      // level 5 into buckets
+      first_bucket = stim.below(256);
+      foreach (buckets[index]) begin
+        for (int slot = 0; slot < R; slot++) begin
+          write_rule(engine, (first_bucket + buckets[index]) % 256, slot,
+                     stim.wildcard_rule(16'(stim.below(65536))));
+        end
+      end
+      for (int split = 0; split < 4 + MAX_CUT_WIDTH; split++) begin
+        if (split < 4) begin
+          word = live_two_field_cut(3 - split, split, first_bucket);
+        end else if (split < 11) begin
+          field = stim.below(6);
+          field2 = 2 + stim.below(4);
+          word = two_field_node(field, field_width(field) - 1, MAX_CUT_WIDTH - (split - 3),
+                                first_bucket, field2, 8 * (field_width(field2) / 8 + stim.below(4 - field_width(field2) / 8)),
+                                split - 3);
+        end else begin
+          word = live_two_field_cut(1, 1, first_bucket);
+        end
+        send(stim.node_write(engine, NODE_LEVELS, chain[NODE_LEVELS], word));
+        repeat (8) begin
+          send(stim.key_lookup(0, {stim.random64(), stim.random64()}));
+        end
+      end
+      send(stim.node_write(engine, 0, 0, node(FORMAT_EMPTY, 0, 0, 0, 0)));
+    end
+  endtask
+
   // every key bit decisive in every compare unit
   task automatic test_compare();
     logic [127:0] key;
@@ -663,6 +852,7 @@
     end
     cut_paths();
     empty_after_leaf();
+    two_field_paths();
   endtask
 
   // missing targets
@@ -963,7 +1153,7 @@
     packet_t packet;
     int lines;
     bit ended;
-    path = "tests/cases/random_stream.hex";
+    path = "build/final/tests/cases/random_stream.hex";
     void'($value$plusargs("vectors=%s", path));
     for (int index = 0; index < VECTOR_LINES; index++) begin
       vector_line[index] = '0;
@@ -1050,6 +1240,8 @@
     stim = new(board, longint'(seed) * 64'h2545f4914f6cdd1d ^ name_hash);
     reset_change = RESET_NONE;
     orphans_sent = 0;
+    limits_accepted = 0;
+    revision_probes = 0;
     leave_test_mode = 1'b0;
 
     // The power-on reset falls after time 0, because an asynchronous clear needs an edge.
@@ -1105,6 +1297,8 @@
              test_name, seed, board.results_checked, board.lookups_sent, board.hits_expected,
              board.status_count[1], board.status_count[2], board.status_count[3],
              board.status_count[4]);
+    $display("two-field words written %0d, lookups through them %0d", board.two_field_written,
+             board.two_field_lookups);
     $display("headers dropped %0d, edge-6 headers taken %0d and dropped %0d, resets %0d",
              board.headers_dropped, board.maybe_accepted, board.maybe_dropped, board.resets_done);
     $display("hits won by engine 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", board.engine_wins[0],
@@ -1119,8 +1313,14 @@
                                   || board.status_count[4] == 0)) begin
       board.finish_fail("random traffic missed a status");
     end
-    if (test_name == "reserved" && board.status_count[3] < (NODE_LEVELS + 1) * FLAWS) begin
-      board.finish_fail("too few reserved words");
+    if (test_name == "reserved" && (board.status_count[3] < (NODE_LEVELS + 1) * FLAWS
+                                    || limits_accepted < 4 * (NODE_LEVELS + 1)
+                                    || revision_probes < 2 * ENGINES)) begin
+      board.finish_fail("too few refused words, width limits or revision probes");
+    end
+    if ((test_name == "random" || test_name == "vectors")
+        && (board.two_field_written < 20 || board.two_field_lookups < 100)) begin
+      board.finish_fail("too few two-field cuts written or walked");
     end
     if (test_name == "targets" && board.status_count[2] < 300) begin
       board.finish_fail("too few missing targets");
