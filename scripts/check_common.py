"""Readers and helpers shared by the project's own checks."""
import os
import re
import subprocess
import sys

KIT = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
CELL_LEFS = [os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
SRAM_LEFS = [os.path.join(KIT, "lef", name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class CheckError(Exception):
    pass


def run_check(name, body):
    """Print one PASS or FAIL line from body(), which returns the verdict and its figure."""
    try:
        passed, text = body()
    except CheckError as error:
        passed, text = False, str(error)
    except Exception as error:
        passed, text = False, f"could not run: {type(error).__name__}: {error}"
    print(f"{name}: {'PASS' if passed else 'FAIL'} {text}", flush=True)
    sys.exit(0 if passed else 1)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"no {what} at {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is empty")
    return path


def plain_name(name):
    """Instance and net names without Verilog escapes or Tcl backslashes."""
    return name.replace("\\", "").strip()


# LEF

def read_lef(paths):
    """Macro name to its class, size in um and pin directions."""
    macros = {}
    for path in paths:
        need_file(path, "LEF")
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not macros:
        raise CheckError(f"no macros in {' '.join(paths)}")
    return macros


# DEF

def read_def(path):
    """Die, rows and components of a DEF, in um."""
    need_file(path, "DEF")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise CheckError(f"{path} has no rectangular DIEAREA")
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": []}
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        design["rows"].append({"site": site, "x": int(x) / scale, "y": int(y) / scale,
                               "across": int(across), "up": int(up), "step": int(step_x) / scale})
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    expected = int(section.group(1))
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unread component entry '{' '.join(words[:6])}'")
        component = {"name": plain_name(words[1]), "master": words[2], "status": None}
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if placed:
            status, x, y, orient = placed.groups()
            component.update(status=status, x=int(x) / scale, y=int(y) / scale, orient=orient)
        design["components"].append(component)
    if len(design["components"]) != expected:
        raise CheckError(f"{path}: {len(design['components'])} components read of {expected}")
    return design


def row_box(row, site_height):
    width = row["across"] * row["step"]
    height = site_height if row["up"] == 1 else row["up"] * site_height
    return (row["x"], row["y"], row["x"] + width, row["y"] + height)


# Verilog netlists written by the layout tool or by synthesis

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            need_file(path, "netlist")
            self._parse(tokens(open(path).read()), path)
        if not self.modules:
            raise CheckError(f"no module in {' '.join(paths)}")

    def _parse(self, words, path):
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            module = Module(plain_name(words[position + 1]))
            position = words.index(";", position) + 1
            while words[position] != "endmodule":
                position = self._statement(module, words, position, path)
            self.modules[module.name] = module
            position += 1

    def _statement(self, module, words, position, path):
        end = words.index(";", position)
        statement = words[position:end]
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (plain_name(word) for word in rest if word != ","):
                if span:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.directions[name] = keyword
                    module.ports.append(name)
        elif keyword == "assign":
            split = statement.index("=")
            module.assigns.append((statement[1:split], statement[split + 1:]))
        elif len(statement) >= 3 and statement[2] == "(":
            self._instance(module, statement, path)
        else:
            raise CheckError(f"{path}: unread statement '{' '.join(statement[:8])}' in {module.name}")
        return end + 1

    def _instance(self, module, statement, path):
        cell = statement[0]
        name = plain_name(statement[1])
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise CheckError(f"{path}: {name} has a connection by order, which this reader does not take")
            pin = plain_name(statement[position + 1])
            depth = 0
            start = position + 3
            position = start
            while True:
                word = statement[position]
                if word == "(":
                    depth += 1
                elif word == ")":
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            pins[pin] = statement[start:position]
            position += 1
        module.instances.append((cell, name, pins))

    def expand(self, module, expression):
        """Bits of a connection, most significant first; constants become '1'b0' and '1'b1'."""
        bits = []
        position = 0
        while position < len(expression):
            word = expression[position]
            if word in ("{", "}", ","):
                position += 1
                continue
            if "'" in word:
                width, value = word.split("'")
                base = value[0].lower() if value[0] not in "sS" else value[1].lower()
                digits = value.lstrip("sS")[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                bits += [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
                position += 1
                continue
            name = plain_name(word)
            if position + 1 < len(expression) and expression[position + 1] == "[":
                if expression[position + 3] == ":":
                    msb, lsb = int(expression[position + 2]), int(expression[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    position += 6
                else:
                    bits.append(f"{name}[{expression[position + 2]}]")
                    position += 4
                continue
            bits += module.bits(name)
            position += 1
        return bits


# cell models for simulation

SIM_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def write_cell_models(folder):
    """The kit's RVT models, copied under the LVT and SLVT names, which the kit has no models of."""
    source = os.path.join(KIT, "verilog", "stdcell")
    texts = []
    for name in SIM_MODEL_FILES:
        path = need_file(os.path.join(source, name), "cell model")
        texts.append(open(path).read())
    rvt = "\n".join(texts)
    if not re.search(r"^module SDFHx1_ASAP7_75t_R\b", rvt, re.M):
        raise CheckError(f"no scan flop model in {source}")
    # the UDPs are guarded by `ifdef, so the renamed copies define them only once
    models = [rvt] + [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", rvt) for vt in ("L", "SL")]
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(models))
    return path


def simulate(simulator, file_list, top, log, seconds):
    """Run the simulator script; returns its exit code and the log's lines, and raises on a time-out."""
    need_file(simulator, "simulator script")
    try:
        result = subprocess.run([simulator, file_list, top, log], timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation did not end within {seconds} s, see {log}")
    if not os.path.isfile(log):
        raise CheckError(f"simulation wrote no log at {log}")
    return result.returncode, open(log).read().splitlines()


# flat timing sessions in the layout tool's timer

def block_instances(netlist, block):
    text = open(need_file(netlist, "netlist")).read()
    return sorted(plain_name(name) for name in re.findall(rf"^\s*{re.escape(block)}\s+(\S+)\s*\(", text, re.M))


def spef_path(folder, corner, what):
    return need_file(os.path.join(folder, f"{corner}.spef"), f"{what} SPEF for {corner}")


def flat_environment(args, corners, sdc):
    """The variables that check_flat_design.tcl reads, with every input checked first."""
    environment = dict(os.environ)
    netlists = [need_file(args.netlist, f"{args.top} netlist")]
    instances = []
    if args.block:
        netlists.append(need_file(args.block_netlist, f"{args.block} netlist"))
        instances = block_instances(args.netlist, args.block)
        if not instances:
            raise CheckError(f"no instance of {args.block} in {args.netlist}")
    environment.update(CHECK_TOP=args.top, CHECK_NETLISTS=" ".join(netlists), CHECK_SDC=need_file(sdc, "SDC"),
                       CHECK_CORNERS=" ".join(corners), CHECK_BLOCK_INSTANCES=" ".join(instances),
                       PLATFORM_DIR=KIT)
    for corner in corners:
        environment[f"CHECK_SPEF_{corner}"] = spef_path(args.spef_dir, corner, args.top)
        if args.block:
            environment[f"CHECK_BLOCK_SPEF_{corner}"] = spef_path(args.block_spef_dir, corner, args.block)
    return environment, instances


def run_layout(layout, script, environment, log, seconds, prefix):
    """Run a Tcl script in the layout tool's timer; its own lines that start with prefix are returned."""
    need_file(layout, "layout tool script")
    try:
        result = subprocess.run([layout, script, log], env=environment, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the timer did not end within {seconds} s, see {log}")
    lines = open(log).read().splitlines() if os.path.isfile(log) else []
    if result.returncode != 0:
        raise CheckError(f"the timer stopped with status {result.returncode}, see {log}")
    return [line[len(prefix):].strip() for line in lines if line.startswith(prefix)]


def add_flat_arguments(parser):
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-dir", required=True, help="folder of CORNER.spef files of the level")
    parser.add_argument("--block", help="hardened block placed in the level")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-spef-dir")
    parser.add_argument("--layout", required=True, help="script that runs the layout tool")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
