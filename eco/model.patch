--- a/model/citrine_pcl_model.py
+++ b/model/citrine_pcl_model.py
@@ -14,8 +14,13 @@
 FORMAT_LEAF = 1
 FORMAT_CUT = 2
 FORMAT_RESERVED = 3
+FORMAT_TWO_FIELD = 3
 MAX_CUT_WIDTH = 8
 
+# the final revision gives format 3 to the two-field cut
+REVISIONS = ("base", "final")
+ROOT_BITS = {"base": 22, "final": 34}
+
 UNIT_ENGINE = 0
 UNIT_PROFILE = 1
 
@@ -65,52 +70,86 @@
     offset: int
     width: int
     base: int
+    field2: int = 0
+    offset2: int = 0
+    width2: int = 0
 
 
 def decode_node(word):
     return Node(bits(word, 0, 2), bits(word, 2, 3), bits(word, 5, 5),
-                bits(word, 10, 4), bits(word, 14, 8))
+                bits(word, 10, 4), bits(word, 14, 8), bits(word, 22, 3),
+                bits(word, 25, 5), bits(word, 30, 4))
+
 
+def encode_node(format, field=0, offset=0, width=0, base=0, field2=0, offset2=0,
+                width2=0):
+    return (format | field << 2 | offset << 5 | width << 10 | base << 14
+            | field2 << 22 | offset2 << 25 | width2 << 30)
 
-def encode_node(format, field=0, offset=0, width=0, base=0):
-    return format | field << 2 | offset << 5 | width << 10 | base << 14
 
+def check_revision(revision):
+    if revision not in REVISIONS:
+        raise ValueError(f"unknown revision {revision!r}")
 
-def node_word_is_legal(word):
+
+def node_word_is_legal(word, revision="base"):
+    check_revision(revision)
     node = decode_node(word & ((1 << 64) - 1))
-    if node.format == FORMAT_RESERVED:
-        return False
     if node.field >= 6:
         return False
     if node.width > MAX_CUT_WIDTH:
         return False
-    return bits(word, 22, 42) == 0
+    if node.format != FORMAT_TWO_FIELD:
+        return bits(word, 22, 42) == 0
+    if revision == "base":
+        return False
+    if node.field2 >= 6 or node.width2 > MAX_CUT_WIDTH:
+        return False
+    if node.width + node.width2 > MAX_CUT_WIDTH:
+        return False
+    # the second cut starts on a byte of its field
+    if node.offset2 % 8:
+        return False
+    return bits(word, 34, 30) == 0
 
 
-def cut_value(node, key):
+def field_cut(key, field, offset, width):
     # bits above the field's own width read as zero
-    value = key_field(key, node.field) >> node.offset
-    return value & ((1 << node.width) - 1)
+    value = key_field(key, field) >> offset
+    return value & ((1 << width) - 1)
+
+
+def cut_value(node, key):
+    return field_cut(key, node.field, node.offset, node.width)
+
+
+def two_field_cut_value(node, key):
+    first = field_cut(key, node.field, node.offset, node.width)
+    second = field_cut(key, node.field2, node.offset2, node.width2)
+    return first << node.width2 | second
 
 
-def node_step(word, key):
+def node_step(word, key, revision="base"):
     """Return ('miss', None), ('bucket', b) or ('child', address)."""
     node = decode_node(word)
     if node.format == FORMAT_LEAF:
         return "bucket", node.base
     if node.format == FORMAT_CUT:
         return "child", (node.base + cut_value(node, key)) % WORDS
+    if node.format == FORMAT_TWO_FIELD and revision == "final":
+        return "child", (node.base + two_field_cut_value(node, key)) % WORDS
+    # format 3 of the base revision ends the walk as an empty word does
     return "miss", None
 
 
-def walk(root, nodes, key):
+def walk(root, nodes, key, revision="base"):
     """Walk one engine's tree. nodes[level - 1][address] is a word or None.
 
     Returns (bucket or None, path), path being the (level, address) pairs
     read, level 0 for the root.
     """
     path = [(0, 0)]
-    kind, value = node_step(root, key)
+    kind, value = node_step(root, key, revision)
     for level in range(1, NODE_LEVELS + 1):
         if kind != "child":
             break
@@ -118,7 +157,7 @@
         if word is None:
             raise UndefinedRead(f"node level {level} word {value}")
         path.append((level, value))
-        kind, value = node_step(word, key)
+        kind, value = node_step(word, key, revision)
     if kind == "miss":
         return None, path
     # a cut at level 5 addresses a bucket
@@ -207,7 +246,9 @@
 class Engine:
     """pcl_engine at its ports, one call per accepted request."""
 
-    def __init__(self):
+    def __init__(self, revision="base"):
+        check_revision(revision)
+        self.revision = revision
         self.root = 0
         self.nodes = [[None] * WORDS for _ in range(NODE_LEVELS)]
         self.rules = [[None] * RULES_PER_BUCKET for _ in range(WORDS)]
@@ -219,7 +260,7 @@
 
     def write(self, target, address, word):
         if target == TARGET_ROOT:
-            self.root = word & ((1 << 64) - 1)
+            self.root = word & ((1 << ROOT_BITS[self.revision]) - 1)
         elif 1 <= target <= NODE_LEVELS:
             self.nodes[target - 1][address] = word & ((1 << 64) - 1)
         else:
@@ -230,7 +271,7 @@
                 self.held_low = word
 
     def lookup(self, key):
-        bucket, _ = walk(self.root, self.nodes, key)
+        bucket, _ = walk(self.root, self.nodes, key, self.revision)
         if bucket is None:
             return Match()
         match = best_in_bucket(self.rules[bucket], key)
@@ -242,8 +283,8 @@
     """pcl_engine cycle by cycle. step() returns the match due in this cycle, or
     None while match_valid is low (every match output 0)."""
 
-    def __init__(self):
-        self.engine = Engine()
+    def __init__(self, revision="base"):
+        self.engine = Engine(revision)
         self.line = deque([None] * ENGINE_LATENCY)
 
     def reset(self):
@@ -335,8 +376,10 @@
 class CitrinePcl:
     """citrine_pcl at its ports: each accepted packet in arrival order."""
 
-    def __init__(self):
-        self.engines = [Engine() for _ in range(ENGINES)]
+    def __init__(self, revision="base"):
+        check_revision(revision)
+        self.revision = revision
+        self.engines = [Engine(revision) for _ in range(ENGINES)]
         self.profiles = [0] * PROFILES
         self.last_low = None
 
@@ -359,7 +402,8 @@
         """Status of a configuration command against the current record."""
         if not target_exists(command):
             return STATUS_NO_TARGET
-        if is_node_target(command) and not node_word_is_legal(command.word):
+        if is_node_target(command) and not node_word_is_legal(command.word,
+                                                              self.revision):
             return STATUS_BAD_WORD
         if is_high_half(command):
             record = (command.engine, half_slot(command), command.address)
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -10,6 +10,17 @@
 
 WINDOW = 8
 FIELD_WIDTHS = [width for _, width in pcl.KEY_FIELDS]
+SINGLE_FIELD_BITS = (1 << 22) - 1
+
+# limits of the two-field cut, drawn more often than a random split
+WIDTH_PAIRS = ((8, 0), (0, 8), (0, 0), (4, 4), (1, 7), (7, 1), (2, 6), (6, 2), (3, 5), (5, 3))
+
+
+def cut_reach(field, offset, width):
+    # bits above the field's own width read as zero
+    if offset >= FIELD_WIDTHS[field]:
+        return 1
+    return min(1 << width, 1 << (FIELD_WIDTHS[field] - offset))
 
 
 class Flow:
@@ -73,6 +84,9 @@
         word = self.usable_node_word(engine, level)
         if self.rng.random() < 0.1:
             word &= ~3
+            # bits [33:22] of an empty word are refused
+            if self.model.revision == "final":
+                word &= SINGLE_FIELD_BITS
         return word
 
     def usable_node_word(self, engine, level):
@@ -82,6 +96,10 @@
         if rng.random() < 0.28 and buckets:
             return pcl.encode_node(pcl.FORMAT_LEAF, rng.randrange(6), rng.randrange(32),
                                    rng.randrange(9), rng.choice(buckets))
+        if self.model.revision == "final" and rng.random() < 0.9:
+            word = self.two_field_word(engine, level)
+            if word is not None:
+                return word
         start = self.window(engine, level + 1)[0]
         for _ in range(20):
             field = rng.randrange(6)
@@ -90,10 +108,7 @@
             if width > 3 and rng.random() < 0.8:
                 # wide cuts near the top of the field, where they reach few children
                 offset = FIELD_WIDTHS[field] - 1 - rng.randrange(3)
-            if offset >= FIELD_WIDTHS[field]:
-                reach = 1
-            else:
-                reach = min(1 << width, 1 << (FIELD_WIDTHS[field] - offset))
+            reach = cut_reach(field, offset, width)
             if reach > WINDOW:
                 continue
             bases = []
@@ -109,6 +124,54 @@
             return pcl.encode_node(pcl.FORMAT_LEAF, base=rng.choice(buckets))
         return pcl.encode_node(pcl.FORMAT_EMPTY)
 
+    def cut_offset(self, field, width):
+        rng = self.rng
+        size = FIELD_WIDTHS[field]
+        kind = rng.random()
+        if kind < 0.15 and size < 32:
+            return rng.randrange(size, 32)
+        if width > 2 and kind < 0.85:
+            return size - 1 - rng.randrange(3)
+        return rng.randrange(32)
+
+    def byte_offset(self, field, width):
+        rng = self.rng
+        size = FIELD_WIDTHS[field]
+        kind = rng.random()
+        if kind < 0.15 and size < 32:
+            return rng.randrange(size // 8, 4) * 8
+        if width > 2 and kind < 0.85:
+            return size - 8
+        return rng.randrange(4) * 8
+
+    def two_field_word(self, engine, level):
+        rng = self.rng
+        start = self.window(engine, level + 1)[0]
+        for _ in range(30):
+            if rng.random() < 0.5:
+                width, width2 = rng.choice(WIDTH_PAIRS)
+            else:
+                width = rng.randrange(pcl.MAX_CUT_WIDTH + 1)
+                width2 = rng.randrange(pcl.MAX_CUT_WIDTH + 1 - width)
+            field = rng.randrange(6)
+            field2 = field if rng.random() < 0.15 else rng.randrange(6)
+            offset = self.cut_offset(field, width)
+            offset2 = self.byte_offset(field2, width2)
+            first = cut_reach(field, offset, width)
+            second = cut_reach(field2, offset2, width2)
+            cuts = sorted({a << width2 | b for a in range(first) for b in range(second)})
+            if cuts[-1] >= WINDOW:
+                continue
+            bases = []
+            for position in range(WINDOW - cuts[-1]):
+                base = (start + position) % 256
+                if all(self.child_ready(engine, level + 1, (base + cut) % 256) for cut in cuts):
+                    bases.append(base)
+            if bases:
+                return pcl.encode_node(pcl.FORMAT_TWO_FIELD, field, offset, width,
+                                       rng.choice(bases), field2, offset2, width2)
+        return None
+
     def rule(self):
         rng = self.rng
         flow = rng.choice(self.flows)
@@ -237,15 +300,10 @@
         if kind in (2, 3):
             level = rng.randrange(6)
             node = self.node_word(engine, level)
-            flaw = rng.randrange(4)
-            if flaw == 0:
-                node = node & ~3 | 3
-            elif flaw == 1:
-                node = node & ~(7 << 2) | rng.choice((6, 7)) << 2
-            elif flaw == 2:
-                node = node & ~(15 << 10) | rng.randrange(9, 16) << 10
+            if self.model.revision == "final":
+                node = self.final_flaw(node)
             else:
-                node |= 1 << rng.randrange(22, 64)
+                node = self.base_flaw(node)
             address = rng.choice(self.window(engine, level)) if level else 0
             return 1, 0, self.command(0, engine, level, address, node)
         if kind == 4:
@@ -260,6 +318,49 @@
         return 1, 0, self.command(rng.randrange(2, 4), engine, rng.randrange(32),
                                   rng.randrange(256), word)
 
+    def base_flaw(self, node):
+        rng = self.rng
+        flaw = rng.randrange(4)
+        if flaw == 0:
+            return node & ~3 | 3
+        if flaw == 1:
+            return node & ~(7 << 2) | rng.choice((6, 7)) << 2
+        if flaw == 2:
+            return node & ~(15 << 10) | rng.randrange(9, 16) << 10
+        return node | 1 << rng.randrange(22, 64)
+
+    def final_flaw(self, node):
+        rng = self.rng
+        if rng.random() < 0.5:
+            if node & 3 == pcl.FORMAT_TWO_FIELD:
+                node = node & SINGLE_FIELD_BITS & ~3 | pcl.FORMAT_CUT
+            flaw = rng.randrange(4)
+            if flaw == 0:
+                return node & ~(7 << 2) | rng.choice((6, 7)) << 2
+            if flaw == 1:
+                return node & ~(15 << 10) | rng.randrange(9, 16) << 10
+            if flaw == 2:
+                return node | 1 << rng.randrange(22, 34)
+            return node | 1 << rng.randrange(34, 64)
+        node |= pcl.FORMAT_TWO_FIELD
+        flaw = rng.randrange(7)
+        if flaw == 0:
+            return node & ~(7 << 2) | rng.choice((6, 7)) << 2
+        if flaw == 1:
+            return node & ~(7 << 22) | rng.choice((6, 7)) << 22
+        if flaw == 2:
+            return node & ~(15 << 10) | rng.randrange(9, 16) << 10
+        if flaw == 3:
+            return node & ~(15 << 30) | rng.randrange(9, 16) << 30
+        if flaw == 4:
+            # each width legal, the two together above 8
+            width = rng.randrange(1, pcl.MAX_CUT_WIDTH + 1)
+            width2 = rng.randrange(pcl.MAX_CUT_WIDTH + 1 - width, pcl.MAX_CUT_WIDTH + 1)
+            return node & ~(15 << 10 | 15 << 30) | width << 10 | width2 << 30
+        if flaw == 5:
+            return node | rng.randrange(1, 8) << 25
+        return node | 1 << rng.randrange(34, 64)
+
     def next_packet(self, growing):
         rng = self.rng
         if self.pending_high is not None and rng.random() < 0.6:
@@ -282,6 +383,7 @@
 
 def main():
     parser = argparse.ArgumentParser()
+    parser.add_argument("--revision", choices=pcl.REVISIONS, default="final")
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--packets", type=int, default=2000)
     parser.add_argument("--out", default="tests/cases/random_stream.hex")
@@ -294,10 +396,16 @@
         sys.exit(f"RULES_PER_BUCKET of the model differs from {package.name}")
 
     rng = random.Random(args.seed)
-    model = pcl.CitrinePcl()
+    model = pcl.CitrinePcl(args.revision)
     stimulus = Stimulus(rng, model)
-    lines = [f"// model/gen_vectors.py --seed {args.seed} --packets {args.packets}"]
+    # the base stream keeps the title line it was committed with
+    title = "// model/gen_vectors.py"
+    if args.revision != "base":
+        title += f" --revision {args.revision}"
+    lines = [f"{title} --seed {args.seed} --packets {args.packets}"]
     counts = {"lookups": 0, "hits": 0, "status": [0] * 5}
+    two_field = {"written": 0, "refused": 0, "width 0": 0, "width 8": 0, "width2 0": 0,
+                 "width2 8": 0}
 
     # every profile first, so that lookups build real keys
     for profile in range(pcl.PROFILES):
@@ -324,6 +432,7 @@
             counts["hits"] += result.hit
         else:
             counts["status"][result.action] += 1
+            count_two_field(two_field, data, result.action)
         control = 4 | packet_type << 1 | result.hit
         lines.append(f"{control:01x}{profile:01x}{tag:04x}{data:064x}"
                      f"{result.index:04x}{result.action:04x}")
@@ -334,6 +443,23 @@
         out.write("\n".join(lines) + "\n")
     print(f"{sent} packets, {counts['lookups']} lookups, {counts['hits']} hits, "
           f"status counts {counts['status'][1:]}")
+    if args.revision != "base":
+        print("two-field node words: " + ", ".join(f"{name} {count}"
+                                                   for name, count in two_field.items()))
+
+
+def count_two_field(two_field, data, status):
+    command = pcl.decode_command(data)
+    node = pcl.decode_node(command.word)
+    if not pcl.is_node_target(command) or node.format != pcl.FORMAT_TWO_FIELD:
+        return
+    if status != pcl.STATUS_WRITTEN:
+        two_field["refused"] += 1
+        return
+    two_field["written"] += 1
+    for name, width in (("width", node.width), ("width2", node.width2)):
+        if width in (0, 8):
+            two_field[f"{name} {width}"] += 1
 
 
 if __name__ == "__main__":
