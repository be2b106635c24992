"""Random stream of configuration and lookup packets with the model's results."""

import argparse
import pathlib
import random
import re
import sys

import citrine_pcl_model as pcl

WINDOW = 8
FIELD_WIDTHS = [width for _, width in pcl.KEY_FIELDS]


class Flow:
    def __init__(self, rng):
        self.src = rng.getrandbits(32)
        self.dst = rng.getrandbits(32)
        self.sport = rng.getrandbits(16)
        self.dport = rng.getrandbits(16)
        self.proto = rng.getrandbits(8)
        self.aux = rng.getrandbits(24)

    def key(self, rng):
        fields = [self.src, self.dst, self.sport, self.dport, self.proto, self.aux]
        if rng.random() < 0.3:
            field = rng.randrange(6)
            width = FIELD_WIDTHS[field]
            if field in (2, 3):
                # a step of a power of two meets a range bound at every bit
                step = 1 if rng.random() < 0.5 else 1 << rng.randrange(16)
                fields[field] = (fields[field] + rng.choice((-1, 1)) * step) % (1 << width)
            else:
                fields[field] ^= 1 << rng.randrange(width)
        key = 0
        for (lsb, _), value in zip(pcl.KEY_FIELDS, fields):
            key |= value << lsb
        return key


class Stimulus:
    def __init__(self, rng, model):
        self.rng = rng
        self.model = model
        self.flows = [Flow(rng) for _ in range(8)]
        # every level and the buckets of an engine share one window, so that a
        # write that lands on the wrong target meets a live word
        self.node_start = []
        self.bucket_start = []
        for engine in range(pcl.ENGINES):
            shared = rng.randrange(256)
            self.node_start.append([shared] * (pcl.NODE_LEVELS + 1))
            self.bucket_start.append(shared)
        self.pending_high = None

    # what a walk may reach

    def child_ready(self, engine, level, address):
        state = self.model.engines[engine]
        if level > pcl.NODE_LEVELS:
            return all(rule is not None for rule in state.rules[address])
        return state.nodes[level - 1][address] is not None

    def window(self, engine, level):
        if level > pcl.NODE_LEVELS:
            start = self.bucket_start[engine]
        else:
            start = self.node_start[engine][level]
        return [(start + i) % 256 for i in range(WINDOW)]

    def node_word(self, engine, level):
        # an empty word carries the fields of a usable one
        word = self.usable_node_word(engine, level)
        if self.rng.random() < 0.1:
            word &= ~3
        return word

    def usable_node_word(self, engine, level):
        rng = self.rng
        buckets = [b for b in self.window(engine, pcl.NODE_LEVELS + 1)
                   if self.child_ready(engine, pcl.NODE_LEVELS + 1, b)]
        if rng.random() < 0.28 and buckets:
            return pcl.encode_node(pcl.FORMAT_LEAF, rng.randrange(6), rng.randrange(32),
                                   rng.randrange(9), rng.choice(buckets))
        start = self.window(engine, level + 1)[0]
        for _ in range(20):
            field = rng.randrange(6)
            width = rng.choice((0, 1, 1, 2, 2, 3, 4, 5, 8))
            offset = rng.randrange(32)
            if width > 3 and rng.random() < 0.8:
                # wide cuts near the top of the field, where they reach few children
                offset = FIELD_WIDTHS[field] - 1 - rng.randrange(3)
            if offset >= FIELD_WIDTHS[field]:
                reach = 1
            else:
                reach = min(1 << width, 1 << (FIELD_WIDTHS[field] - offset))
            if reach > WINDOW:
                continue
            bases = []
            for first in range(WINDOW - reach + 1):
                base = (start + first) % 256
                children = [(base + cut) % 256 for cut in range(reach)]
                if all(self.child_ready(engine, level + 1, c) for c in children):
                    bases.append(base)
            if bases:
                return pcl.encode_node(pcl.FORMAT_CUT, field, offset, width,
                                       rng.choice(bases))
        if buckets:
            return pcl.encode_node(pcl.FORMAT_LEAF, base=rng.choice(buckets))
        return pcl.encode_node(pcl.FORMAT_EMPTY)

    def rule(self):
        rng = self.rng
        flow = rng.choice(self.flows)

        def prefix(value):
            length = rng.choice((0, 1, rng.randrange(33), rng.randrange(33), rng.randrange(33),
                                 31, 32, 32, 32, rng.randrange(33, 64)))
            kept = min(length, 32)
            noise = rng.getrandbits(32 - kept) if kept < 32 else 0
            return value ^ noise, length

        def port_range(value):
            kind = rng.random()
            if kind < 0.3:
                return 0, 0xFFFF
            if kind < 0.5:
                return value, value
            if kind < 0.6:
                return value + 1 if value < 0xFFFF else 0, value
            low = max(0, value - rng.randrange(64))
            high = min(0xFFFF, value + rng.randrange(64))
            return low, high

        src, src_length = prefix(flow.src)
        dst, dst_length = prefix(flow.dst)
        sport_low, sport_high = port_range(flow.sport)
        dport_low, dport_high = port_range(flow.dport)
        mask = rng.choice((0, 0xFF, 0xFF, rng.getrandbits(8)))
        proto = (flow.proto & mask) | (rng.getrandbits(8) & ~mask & 0xFF)
        if rng.random() < 0.5:
            priority = rng.randrange(8)
        else:
            priority = rng.getrandbits(16)
        ignored = (rng.getrandbits(2) << 70 | rng.getrandbits(2) << 78
                   | rng.getrandbits(63) << 193)
        return pcl.make_rule(src, dst, src_length, dst_length, sport_low, sport_high,
                             dport_low, dport_high, proto, mask, priority,
                             rng.getrandbits(16), int(rng.random() < 0.9), ignored)

    def profile_word(self):
        rng = self.rng
        if rng.random() < 0.7:
            selects = rng.sample(range(32), 16)
            mask = 0xFFFF
        else:
            selects = [rng.randrange(32) for _ in range(16)]
            mask = rng.getrandbits(16)
        word = mask << 80 | rng.getrandbits(32) << 96
        for byte, select in enumerate(selects):
            word |= select << (5 * byte)
        return word

    def header(self, profile):
        rng = self.rng
        key = rng.choice(self.flows).key(rng)
        if rng.random() < 0.1:
            key = rng.getrandbits(128)
        word = self.model.profiles[profile]
        header = bytearray(rng.randbytes(32))
        for byte in range(16):
            if word >> (80 + byte) & 1:
                select = word >> (5 * byte) & 31
                header[select] = key >> (8 * byte) & 0xFF
        return int.from_bytes(header, "little")

    # packets

    def command(self, unit, engine=0, target=0, address=0, word=0):
        ignored = self.rng.getrandbits(110)
        return pcl.encode_command(unit, engine, target, address, word, ignored)

    def lookup(self):
        profile = self.rng.randrange(pcl.PROFILES)
        return 0, profile, self.header(profile)

    def node_write(self):
        rng = self.rng
        engine = rng.randrange(pcl.ENGINES)
        level = rng.choice((0, 1, 2, 3, 4, 5, 5))
        address = rng.choice(self.window(engine, level or 1))
        word = self.node_word(engine, level) | rng.getrandbits(64) << 64
        return 1, rng.randrange(8), self.command(0, engine, level, address, word)

    def low_half(self):
        rng = self.rng
        engine = rng.randrange(pcl.ENGINES)
        slot = rng.randrange(pcl.RULES_PER_BUCKET)
        bucket = rng.choice(self.window(engine, pcl.NODE_LEVELS + 1))
        if rng.random() < 0.7:
            # fill buckets in turn, so that walks soon have somewhere to go
            rules = self.model.engines[engine].rules
            empty = [(b, s) for b in self.window(engine, pcl.NODE_LEVELS + 1)
                     for s in range(pcl.RULES_PER_BUCKET) if rules[b][s] is None]
            if empty:
                bucket, slot = empty[0]
        rule = self.rule()
        self.pending_high = (engine, slot, bucket, rule >> 128)
        target = pcl.TARGET_LEAF_FIRST + 2 * slot
        return 1, rng.randrange(8), self.command(0, engine, target, bucket,
                                                 rule & ((1 << 128) - 1))

    def high_half(self):
        rng = self.rng
        engine, slot, bucket, word = self.pending_high
        if rng.random() < 0.9:
            self.pending_high = None
        elif rng.random() < 0.5:
            bucket = (bucket + 1) % 256
        target = pcl.TARGET_LEAF_FIRST + 2 * slot + 1
        return 1, rng.randrange(8), self.command(0, engine, target, bucket, word)

    def profile_write(self):
        rng = self.rng
        return 1, rng.randrange(8), self.command(1, rng.randrange(8), rng.randrange(32),
                                                 rng.randrange(8), self.profile_word())

    def bad_packet(self):
        rng = self.rng
        kind = rng.randrange(7)
        engine = rng.randrange(pcl.ENGINES)
        word = rng.getrandbits(128)
        if kind == 0:
            return 1, 0, self.command(0, engine, rng.randrange(6, 16), rng.randrange(256), word)
        if kind == 1:
            return 1, 0, self.command(1, engine, rng.randrange(32), rng.randrange(8, 256), word)
        if kind in (2, 3):
            level = rng.randrange(6)
            node = self.node_word(engine, level)
            flaw = rng.randrange(4)
            if flaw == 0:
                node = node & ~3 | 3
            elif flaw == 1:
                node = node & ~(7 << 2) | rng.choice((6, 7)) << 2
            elif flaw == 2:
                node = node & ~(15 << 10) | rng.randrange(9, 16) << 10
            else:
                node |= 1 << rng.randrange(22, 64)
            address = rng.choice(self.window(engine, level)) if level else 0
            return 1, 0, self.command(0, engine, level, address, node)
        if kind == 4:
            # a high half that no low half announced
            slot = rng.randrange(pcl.RULES_PER_BUCKET)
            target = pcl.TARGET_LEAF_FIRST + 2 * slot + 1
            return 1, 0, self.command(0, engine, target, rng.randrange(256), word)
        if kind == 5:
            first_missing = pcl.TARGET_LEAF_FIRST + 2 * pcl.RULES_PER_BUCKET
            return 1, 0, self.command(0, engine, rng.randrange(first_missing, 32),
                                      rng.randrange(256), word)
        return 1, 0, self.command(rng.randrange(2, 4), engine, rng.randrange(32),
                                  rng.randrange(256), word)

    def next_packet(self, growing):
        rng = self.rng
        if self.pending_high is not None and rng.random() < 0.6:
            return self.high_half()
        choice = rng.random()
        if growing:
            weights = ((0.05, None), (0.25, self.lookup), (0.35, self.low_half),
                       (0.25, self.node_write), (0.05, self.profile_write),
                       (0.05, self.bad_packet))
        else:
            weights = ((0.05, None), (0.55, self.lookup), (0.15, self.low_half),
                       (0.15, self.node_write), (0.03, self.profile_write),
                       (0.07, self.bad_packet))
        for weight, make in weights:
            if choice < weight:
                return make() if make else None
            choice -= weight
        return self.lookup()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--packets", type=int, default=2000)
    parser.add_argument("--out", default="tests/cases/random_stream.hex")
    args = parser.parse_args()

    # the model's sizes must be those of the RTL package
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "pcl_pkg.sv"
    found = re.search(r"RULES_PER_BUCKET\s*=\s*(\d+)", package.read_text())
    if not found or int(found.group(1)) != pcl.RULES_PER_BUCKET:
        sys.exit(f"RULES_PER_BUCKET of the model differs from {package.name}")

    rng = random.Random(args.seed)
    model = pcl.CitrinePcl()
    stimulus = Stimulus(rng, model)
    lines = [f"// model/gen_vectors.py --seed {args.seed} --packets {args.packets}"]
    counts = {"lookups": 0, "hits": 0, "status": [0] * 5}

    # every profile first, so that lookups build real keys
    for profile in range(pcl.PROFILES):
        word = stimulus.profile_word()
        data = stimulus.command(1, rng.randrange(8), rng.randrange(32), profile, word)
        result = model.packet(1, 0, 0, data)
        lines.append(f"6{0:01x}{0:04x}{data:064x}{0:04x}{result.action:04x}")

    sent = pcl.PROFILES
    while sent < args.packets:
        packet = stimulus.next_packet(sent < args.packets * 0.4)
        if packet is None:
            idle = rng.getrandbits(256)
            lines.append(f"0{rng.randrange(8):01x}{rng.getrandbits(16):04x}{idle:064x}00000000")
            continue
        packet_type, profile, data = packet
        tag = rng.getrandbits(16)
        try:
            result = model.packet(packet_type, profile, tag, data)
        except pcl.UndefinedRead as error:
            sys.exit(f"stimulus reached an unwritten word: {error}")
        if packet_type == 0:
            counts["lookups"] += 1
            counts["hits"] += result.hit
        else:
            counts["status"][result.action] += 1
        control = 4 | packet_type << 1 | result.hit
        lines.append(f"{control:01x}{profile:01x}{tag:04x}{data:064x}"
                     f"{result.index:04x}{result.action:04x}")
        sent += 1
    lines.append("8" + "0" * 77)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{sent} packets, {counts['lookups']} lookups, {counts['hits']} hits, "
          f"status counts {counts['status'][1:]}")


if __name__ == "__main__":
    main()
