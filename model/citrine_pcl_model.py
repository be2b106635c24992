"""Transaction-level reference model of citrine_pcl and pcl_engine."""

from collections import deque
from dataclasses import dataclass

RULES_PER_BUCKET = 6
ENGINES = 8
NODE_LEVELS = 5
WORDS = 256
PROFILES = 8
ENGINE_LATENCY = 15

FORMAT_EMPTY = 0
FORMAT_LEAF = 1
FORMAT_CUT = 2
FORMAT_RESERVED = 3
MAX_CUT_WIDTH = 8

UNIT_ENGINE = 0
UNIT_PROFILE = 1

TARGET_ROOT = 0
TARGET_LEAF_FIRST = 16

STATUS_WRITTEN = 1
STATUS_NO_TARGET = 2
STATUS_BAD_WORD = 3
STATUS_UNPAIRED = 4

# (lsb, width) of each key field
KEY_FIELDS = ((96, 32), (64, 32), (48, 16), (32, 16), (24, 8), (0, 24))


class UndefinedRead(Exception):
    """A walk reached an SRAM word that was never written."""


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# key building

def build_key(profile_word, header):
    mask = bits(profile_word, 80, 16)
    key = 0
    for byte in range(16):
        if mask >> byte & 1:
            select = bits(profile_word, 5 * byte, 5)
            key |= bits(header, 8 * select, 8) << (8 * byte)
    return key


def key_field(key, field):
    lsb, width = KEY_FIELDS[field]
    return bits(key, lsb, width)


# node words

@dataclass(frozen=True)
class Node:
    format: int
    field: int
    offset: int
    width: int
    base: int


def decode_node(word):
    return Node(bits(word, 0, 2), bits(word, 2, 3), bits(word, 5, 5),
                bits(word, 10, 4), bits(word, 14, 8))


def encode_node(format, field=0, offset=0, width=0, base=0):
    return format | field << 2 | offset << 5 | width << 10 | base << 14


def node_word_is_legal(word):
    node = decode_node(word & ((1 << 64) - 1))
    if node.format == FORMAT_RESERVED:
        return False
    if node.field >= 6:
        return False
    if node.width > MAX_CUT_WIDTH:
        return False
    return bits(word, 22, 42) == 0


def cut_value(node, key):
    # bits above the field's own width read as zero
    value = key_field(key, node.field) >> node.offset
    return value & ((1 << node.width) - 1)


def node_step(word, key):
    """Return ('miss', None), ('bucket', b) or ('child', address)."""
    node = decode_node(word)
    if node.format == FORMAT_LEAF:
        return "bucket", node.base
    if node.format == FORMAT_CUT:
        return "child", (node.base + cut_value(node, key)) % WORDS
    return "miss", None


def walk(root, nodes, key):
    """Walk one engine's tree. nodes[level - 1][address] is a word or None.

    Returns (bucket or None, path), path being the (level, address) pairs
    read, level 0 for the root.
    """
    path = [(0, 0)]
    kind, value = node_step(root, key)
    for level in range(1, NODE_LEVELS + 1):
        if kind != "child":
            break
        word = nodes[level - 1][value]
        if word is None:
            raise UndefinedRead(f"node level {level} word {value}")
        path.append((level, value))
        kind, value = node_step(word, key)
    if kind == "miss":
        return None, path
    # a cut at level 5 addresses a bucket
    return value, path


# rules

def rule_fields(rule):
    return {
        "src_value": bits(rule, 0, 32),
        "dst_value": bits(rule, 32, 32),
        "src_length": min(bits(rule, 64, 6), 32),
        "dst_length": min(bits(rule, 72, 6), 32),
        "sport_low": bits(rule, 80, 16),
        "sport_high": bits(rule, 96, 16),
        "dport_low": bits(rule, 112, 16),
        "dport_high": bits(rule, 128, 16),
        "proto_value": bits(rule, 144, 8),
        "proto_mask": bits(rule, 152, 8),
        "priority": bits(rule, 160, 16),
        "action": bits(rule, 176, 16),
        "valid": bits(rule, 192, 1),
    }


def make_rule(src_value=0, dst_value=0, src_length=0, dst_length=0,
              sport_low=0, sport_high=0xFFFF, dport_low=0, dport_high=0xFFFF,
              proto_value=0, proto_mask=0, priority=0, action=0, valid=1,
              ignored=0):
    rule = (src_value | dst_value << 32 | src_length << 64 | dst_length << 72
            | sport_low << 80 | sport_high << 96 | dport_low << 112
            | dport_high << 128 | proto_value << 144 | proto_mask << 152
            | priority << 160 | action << 176 | valid << 192)
    return rule | ignored


def prefix_equal(a, b, length):
    if length == 0:
        return True
    shift = 32 - length
    return a >> shift == b >> shift


def rule_matches(rule, key):
    r = rule_fields(rule)
    if not r["valid"]:
        return False
    if not prefix_equal(key_field(key, 0), r["src_value"], r["src_length"]):
        return False
    if not prefix_equal(key_field(key, 1), r["dst_value"], r["dst_length"]):
        return False
    if not r["sport_low"] <= key_field(key, 2) <= r["sport_high"]:
        return False
    if not r["dport_low"] <= key_field(key, 3) <= r["dport_high"]:
        return False
    mask = r["proto_mask"]
    return key_field(key, 4) & mask == r["proto_value"] & mask


# engine

@dataclass
class Match:
    hit: int = 0
    bucket: int = 0
    slot: int = 0
    priority: int = 0
    action: int = 0


def best_in_bucket(rules, key):
    best = Match()
    for slot, rule in enumerate(rules):
        if rule is None:
            raise UndefinedRead(f"slot {slot}")
        if not rule_matches(rule, key):
            continue
        priority = rule_fields(rule)["priority"]
        # a tie keeps the lower slot
        if not best.hit or priority > best.priority:
            best = Match(1, 0, slot, priority, rule_fields(rule)["action"])
    return best


class Engine:
    """pcl_engine at its ports, one call per accepted request."""

    def __init__(self):
        self.root = 0
        self.nodes = [[None] * WORDS for _ in range(NODE_LEVELS)]
        self.rules = [[None] * RULES_PER_BUCKET for _ in range(WORDS)]
        self.held_low = None

    def reset(self):
        # SRAM contents and the held low half are kept
        self.root = 0

    def write(self, target, address, word):
        if target == TARGET_ROOT:
            self.root = word & ((1 << 64) - 1)
        elif 1 <= target <= NODE_LEVELS:
            self.nodes[target - 1][address] = word & ((1 << 64) - 1)
        else:
            slot = (target - TARGET_LEAF_FIRST) >> 1
            if target & 1:
                self.rules[address][slot] = word << 128 | self.held_low
            else:
                self.held_low = word

    def lookup(self, key):
        bucket, _ = walk(self.root, self.nodes, key)
        if bucket is None:
            return Match()
        match = best_in_bucket(self.rules[bucket], key)
        match.bucket = bucket if match.hit else 0
        return match


class EnginePorts:
    """pcl_engine cycle by cycle. step() returns the match due in this cycle, or
    None while match_valid is low (every match output 0)."""

    def __init__(self):
        self.engine = Engine()
        self.line = deque([None] * ENGINE_LATENCY)

    def reset(self):
        self.engine.reset()
        self.line = deque([None] * ENGINE_LATENCY)

    def step(self, key_valid=0, key_data=0, cfg_valid=0, cfg_target=0, cfg_addr=0):
        if key_valid and cfg_valid:
            raise ValueError("key_valid and cfg_valid are never high together")
        match = None
        if key_valid:
            match = self.engine.lookup(key_data)
        elif cfg_valid:
            self.engine.write(cfg_target, cfg_addr, key_data)
        self.line.append(match)
        return self.line.popleft()


def merge_matches(matches):
    """Best over engines, a tie going to the lower engine. Returns (engine, match)."""
    best_engine, best = 0, Match()
    for engine, match in enumerate(matches):
        if match.hit and (not best.hit or match.priority > best.priority):
            best_engine, best = engine, match
    return best_engine, best


# configuration command

@dataclass(frozen=True)
class Command:
    word: int
    address: int
    target: int
    engine: int
    unit: int


def decode_command(data):
    return Command(bits(data, 0, 128), bits(data, 128, 8), bits(data, 136, 5),
                   bits(data, 141, 3), bits(data, 144, 2))


def encode_command(unit, engine=0, target=0, address=0, word=0, ignored=0):
    data = word | address << 128 | target << 136 | engine << 141 | unit << 144
    return data | ignored << 146


def target_exists(command):
    if command.unit == UNIT_PROFILE:
        return command.address < PROFILES
    if command.unit != UNIT_ENGINE:
        return False
    if command.target <= NODE_LEVELS:
        return True
    slot = (command.target - TARGET_LEAF_FIRST) >> 1
    return command.target >= TARGET_LEAF_FIRST and slot < RULES_PER_BUCKET


def is_node_target(command):
    return command.unit == UNIT_ENGINE and command.target <= NODE_LEVELS


def is_rule_half(command):
    return (command.unit == UNIT_ENGINE and command.target >= TARGET_LEAF_FIRST
            and half_slot(command) < RULES_PER_BUCKET)


def is_low_half(command):
    return is_rule_half(command) and not command.target & 1


def is_high_half(command):
    return is_rule_half(command) and command.target & 1


def half_slot(command):
    return (command.target - TARGET_LEAF_FIRST) >> 1


@dataclass
class Result:
    hit: int
    tag: int
    index: int
    action: int


class CitrinePcl:
    """citrine_pcl at its ports: each accepted packet in arrival order."""

    def __init__(self):
        self.engines = [Engine() for _ in range(ENGINES)]
        self.profiles = [0] * PROFILES
        self.last_low = None

    def reset(self):
        self.profiles = [0] * PROFILES
        self.last_low = None
        for engine in self.engines:
            engine.reset()

    def lookup(self, profile, data):
        key = build_key(self.profiles[profile], data)
        matches = [engine.lookup(key) for engine in self.engines]
        engine, best = merge_matches(matches)
        if not best.hit:
            return 0, 0, 0
        index = engine << 11 | best.bucket << 3 | best.slot
        return 1, index, best.action

    def check(self, command):
        """Status of a configuration command against the current record."""
        if not target_exists(command):
            return STATUS_NO_TARGET
        if is_node_target(command) and not node_word_is_legal(command.word):
            return STATUS_BAD_WORD
        if is_high_half(command):
            record = (command.engine, half_slot(command), command.address)
            if self.last_low != record:
                return STATUS_UNPAIRED
        return STATUS_WRITTEN

    def configure(self, data):
        command = decode_command(data)
        status = self.check(command)
        if is_high_half(command):
            self.last_low = None
        if status != STATUS_WRITTEN:
            return status
        if command.unit == UNIT_PROFILE:
            self.profiles[command.address] = command.word
            return status
        if is_low_half(command):
            self.last_low = (command.engine, half_slot(command), command.address)
        self.engines[command.engine].write(command.target, command.address,
                                           command.word)
        return status

    def packet(self, packet_type, profile, tag, data):
        if packet_type == 0:
            hit, index, action = self.lookup(profile, data)
            return Result(hit, tag, index, action)
        return Result(0, tag, 0, self.configure(data))
