#!/usr/bin/env python3
"""Bring the cones of changed endpoints from a resynthesised netlist into a base netlist.

Reads two flat gate-level netlists of the same top (the base synthesis and the
resynthesised RTL) and a list of endpoints whose function changed (found by an
equivalence run of the new RTL against the base netlist). Registers, clock gates
and macros keep their instance names between the two, so each netlist is cut at
them: the sources are input ports, register and clock-gate outputs and macro
outputs; the endpoints are register and clock-gate inputs (clock pins aside),
macro inputs and output ports. For each changed endpoint the script takes its
fan-in cone as the new netlist has it, back to the sources, and writes:

- the patch as JSON for the layout ECO: the gates, the sources they read, the
  constants, and the endpoints they drive;
- the base netlist with the patch applied and the gates that no longer drive
  anything swept, so that the patch can be proved before any layout is touched.

An endpoint or a source that is in one netlist only, a cell without a function,
an unparsed construct or an undriven net stops the script.
"""
import argparse
import glob
import gzip
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIES = {"TIEHIx1": 1, "TIELOx1": 0}


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """cell -> {"out": {pin: function}, "in": [pins]}, and bus widths of macros"""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*{", text):
            name = cell_match.group(1)
            start = cell_match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if close < 0:
                    fail(f"unterminated cell {name} in {path}")
                if 0 <= brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            entry = cells.setdefault(name, {"out": {}, "in": [], "buses": {}})
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*{([^{}]*)", body):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    entry["out"][pin_name] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    entry["in"].append(pin_name)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
                bus_body = body[bus.end():bus.end() + 400]
                width_match = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", bus_body)
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                entry["buses"][bus.group(1)] = {
                    "type": width_match.group(1) if width_match else None,
                    "direction": direction.group(1) if direction else None,
                }
        for type_match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*{([^}]*)}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", type_match.group(2))
            if width:
                for entry in cells.values():
                    for bus in entry["buses"].values():
                        if bus["type"] == type_match.group(1):
                            bus["width"] = int(width.group(1))
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxX]+|[(){},.;]")


def tokenize(statement):
    tokens = []
    for token in TOKEN.findall(statement):
        if token.startswith("\\"):
            token = token[1:]
        tokens.append(token)
    return tokens


def parse_connection(tokens):
    """a connection: one net, a constant or a concatenation; returns a list, MSB first"""
    if tokens and tokens[0] == "{":
        if tokens[-1] != "}":
            fail(f"unparsed concatenation {' '.join(tokens)}")
        return [t for t in tokens[1:-1] if t != ","]
    if len(tokens) > 1:
        # an escaped name followed by a bit select
        fail(f"unparsed connection {' '.join(tokens)}")
    return tokens


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    ports = {"input": [], "output": []}
    instances = []
    for statement in module.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "output"):
            width = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            names = [n.strip() for n in width.group(4).split(",")]
            for name in names:
                if width.group(2) is not None:
                    high, low = int(width.group(2)), int(width.group(3))
                    step = -1 if high >= low else 1
                    for bit in range(high, low + step, step):
                        ports[head].append(f"{name}[{bit}]")
                else:
                    ports[head].append(name)
            continue
        if head == "wire":
            continue
        if head == "assign":
            fail(f"assign statements are not handled: {statement[:80]}")
        tokens = tokenize(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"unparsed statement {statement[:80]}")
        cell, name = tokens[0], tokens[1]
        if tokens[-1] != ")":
            fail(f"unparsed instance {name}")
        body = tokens[3:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
                fail(f"unparsed pin list of {name}")
            pin = body[index + 1]
            depth = 1
            end = index + 3
            while depth:
                if end >= len(body):
                    fail(f"unparsed pin {pin} of {name}")
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = parse_connection(body[index + 3:end - 1])
            index = end
        instances.append({"cell": cell, "name": name, "pins": pins})
    return ports, instances


def bits_of(cell_info, pin, nets):
    """the connection's nets paired with bit names, MSB first"""
    if len(nets) == 1:
        bus = cell_info["buses"].get(pin) if cell_info else None
        if bus is None or bus.get("width", 1) == 1:
            return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - i}]", net) for i, net in enumerate(nets)]


def pin_direction(cell_info, pin):
    base = pin.split("[")[0]
    if base in cell_info["out"] or pin in cell_info["out"]:
        return "output"
    if base in cell_info["buses"]:
        return cell_info["buses"][base]["direction"]
    if base in cell_info["in"] or pin in cell_info["in"]:
        return "input"
    return None


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return compile(expression.strip(), function, "eval")


class Design:
    def __init__(self, path, cells, macros):
        self.ports, instances = read_netlist(path)
        self.driver = {}      # net -> ("gate", instance, pin) or ("source", key)
        self.sources = {}     # key -> net
        self.endpoints = {}   # key -> net
        self.gates = {}
        for port in self.ports["input"]:
            self._drive(port, ("source", f"port:{port}"))
            self.sources[f"port:{port}"] = port
        for port in self.ports["output"]:
            self.endpoints[f"port:{port}"] = port
        for instance in instances:
            cell, name = instance["cell"], instance["name"]
            if cell in macros:
                info = cells.get(cell)
                if info is None:
                    fail(f"no Liberty for macro {cell}")
                for pin, nets in instance["pins"].items():
                    for bit, net in bits_of(info, pin, nets):
                        direction = pin_direction(info, bit)
                        if direction == "output":
                            self._drive(net, ("source", f"{name}:{bit}"))
                            self.sources[f"{name}:{bit}"] = net
                        elif direction == "input":
                            if bit != "clk":
                                self.endpoints[f"{name}:{bit}"] = net
                        else:
                            fail(f"no direction for {cell}/{bit}")
                continue
            info = cells.get(cell)
            if info is None:
                fail(f"no Liberty for cell {cell}")
            short = cell.split("_ASAP7")[0]
            if short in TIES:
                (pin, nets), = instance["pins"].items()
                self._drive(nets[0], ("const", TIES[short]))
                continue
            if SEQUENTIAL.match(cell):
                for pin, nets in instance["pins"].items():
                    if pin in info["out"]:
                        self._drive(nets[0], ("source", f"{name}:{pin}"))
                        self.sources[f"{name}:{pin}"] = nets[0]
                    elif pin != "CLK":
                        self.endpoints[f"{name}:{pin}"] = nets[0]
                continue
            outputs = {pin: nets[0] for pin, nets in instance["pins"].items() if pin in info["out"]}
            if not outputs:
                fail(f"cell {name} ({cell}) has no output connected")
            codes = {}
            for pin in outputs:
                if not info["out"][pin]:
                    fail(f"cell {cell} has no function on {pin}")
                codes[pin] = to_python(info["out"][pin])
            inputs = {pin: nets[0] for pin, nets in instance["pins"].items() if pin not in outputs}
            gate = {"name": name, "cell": cell, "outputs": outputs, "inputs": inputs, "codes": codes}
            self.gates[name] = gate
            for pin, net in outputs.items():
                self._drive(net, ("gate", gate, pin))

    def _drive(self, net, what):
        if net in self.driver:
            fail(f"net {net} has two drivers")
        self.driver[net] = what

    def evaluate(self, values, mask):
        cache = {}

        def value(net):
            if net in cache:
                return cache[net]
            if net in ("1'b0", "1'h0"):
                return 0
            if net in ("1'b1", "1'h1"):
                return mask
            stack = [net]
            while stack:
                top = stack[-1]
                if top in cache:
                    stack.pop()
                    continue
                kind = self.driver.get(top)
                if kind is None:
                    fail(f"net {top} has no driver")
                if kind[0] == "source":
                    cache[top] = values[kind[1]]
                    stack.pop()
                elif kind[0] == "const":
                    cache[top] = mask if kind[1] else 0
                    stack.pop()
                else:
                    gate = kind[1]
                    missing = [n for n in gate["inputs"].values()
                               if n not in cache and not n.startswith("1'")]
                    if missing:
                        stack.extend(missing)
                        if len(stack) > 1000000:
                            fail("combinational loop")
                        continue
                    scope = {pin: (mask if n in ("1'b1", "1'h1") else 0 if n.startswith("1'") else cache[n])
                             for pin, n in gate["inputs"].items()}
                    cache[top] = eval(gate["codes"][kind[2]], {}, scope) & mask
                    stack.pop()
            return cache[net]

        return value

    def cone(self, nets):
        gates, sources, constants = {}, {}, {}
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'"):
                constants[net] = 1 if net.endswith("1") else 0
                continue
            kind = self.driver[net]
            if kind[0] == "source":
                sources[net] = kind[1]
            elif kind[0] == "const":
                constants[net] = kind[1]
            else:
                gate = kind[1]
                gates[gate["name"]] = gate
                stack.extend(gate["inputs"].values())
        return gates, sources, constants


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) and "$" not in name else f"\\{name} "


def write_netlist(path, module, ports, instances, wires):
    with open(path, "w") as handle:
        handle.write("// generated by scripts/eco_cones.py: the base netlist with the ECO patch\n")
        names = []
        declared = {}
        for direction in ("input", "output"):
            for port in ports[direction]:
                base = port.split("[")[0]
                declared.setdefault(base, (direction, []))[1].append(port)
        handle.write(f"module {module}({', '.join(declared)});\n")
        for base, (direction, bits) in declared.items():
            if bits[0] == base:
                handle.write(f"  {direction} {base};\n")
            else:
                indices = [int(b.split("[")[1][:-1]) for b in bits]
                handle.write(f"  {direction} [{max(indices)}:{min(indices)}] {base};\n")
        port_bits = set(ports["input"]) | set(ports["output"])
        for wire in sorted(wires - port_bits):
            if not wire.startswith("1'"):
                handle.write(f"  wire {verilog_name(wire)};\n")
        for instance in instances:
            pins = []
            for pin, nets in instance["pins"].items():
                if len(nets) == 1 and not instance.get("bus", {}).get(pin):
                    pins.append(f".{pin}({verilog_name(nets[0])})")
                else:
                    pins.append(f".{pin}({{ {', '.join(verilog_name(n) for n in nets)} }})")
            handle.write(f"  {instance['cell']} {verilog_name(instance['name'])} ({', '.join(pins)});\n")
        handle.write("endmodule\n")


def endpoint_pin(instances_by_name, key):
    name, pin = key.rsplit(":", 1)
    instance = instances_by_name.get(name)
    if instance is None:
        fail(f"endpoint {key}: no instance {name}")
    return instance, pin


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="base synthesis netlist")
    parser.add_argument("--new", required=True, help="resynthesised netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file or glob")
    parser.add_argument("--macro", action="append", default=[], help="macro cell name")
    parser.add_argument("--points", required=True, help="changed endpoints, one a line")
    parser.add_argument("--prefix", default="eco_", help="prefix of added gates and nets")
    parser.add_argument("--out", required=True, help="JSON patch")
    parser.add_argument("--tcl", required=True, help="the same patch as a Tcl dictionary")
    parser.add_argument("--netlist", required=True, help="patched base netlist")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    paths = []
    for pattern in args.lib:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no Liberty matches {pattern}")
        paths.extend(found)
    cells = read_liberty(paths)
    base = Design(args.base, cells, set(args.macro))
    new = Design(args.new, cells, set(args.macro))

    only = sorted(set(base.sources) ^ set(new.sources))
    if only:
        fail(f"{len(only)} sources in one netlist only, first {only[:5]}")
    only = sorted(set(base.endpoints) ^ set(new.endpoints))
    if only:
        fail(f"{len(only)} endpoints in one netlist only, first {only[:5]}")

    points = [line.strip() for line in open(args.points) if line.strip() and not line.startswith("#")]
    if not points:
        fail("no changed endpoints listed")
    for key in points:
        if key not in new.endpoints:
            fail(f"listed endpoint {key} is not an endpoint")
    endpoints = {key: new.endpoints[key] for key in sorted(set(points))}
    gates, sources, constants = new.cone(endpoints.values())

    # nets of the patch: a source keeps the base netlist's net; the rest are new
    def patch_net(net):
        if net in sources:
            return base.sources[sources[net]]
        if net.startswith("1'"):
            return net
        return args.prefix + net

    patch = {
        "endpoints": {key: patch_net(net) for key, net in endpoints.items()},
        "sources": {patch_net(net): key for net, key in sorted(sources.items())},
        "constants": {patch_net(net): value for net, value in sorted(constants.items())},
        "gates": [{"name": args.prefix + g["name"], "cell": g["cell"],
                   "outputs": {pin: patch_net(net) for pin, net in g["outputs"].items()},
                   "inputs": {pin: patch_net(net) for pin, net in g["inputs"].items()}}
                  for g in sorted(gates.values(), key=lambda g: g["name"])],
    }
    tie_nets = [net for net, kind in new.driver.items() if kind[0] == "const" and net in constants]
    if tie_nets:
        fail(f"the cones read tie cells ({tie_nets[:3]}); ties are not handled")

    # the base netlist with the patch, then the gates that drive nothing swept
    ports, instances = read_netlist(args.base)
    by_name = {instance["name"]: instance for instance in instances}
    for key, net in patch["endpoints"].items():
        if key.startswith("port:"):
            fail(f"changed output port {key} is not handled")
        instance, pin = endpoint_pin(by_name, key)
        if "[" in pin and pin.split("[")[0] in instance["pins"]:
            fail(f"changed macro bus pin {key} is not handled")
        if pin not in instance["pins"]:
            fail(f"endpoint {key}: no pin {pin}")
        instance["pins"][pin] = [net]
    for gate in patch["gates"]:
        pins = {pin: [net] for pin, net in gate["inputs"].items()}
        pins.update({pin: [net] for pin, net in gate["outputs"].items()})
        instances.append({"cell": gate["cell"], "name": gate["name"], "pins": pins})
    removed = []
    while True:
        loads = {}
        for instance in instances:
            info = cells.get(instance["cell"], {"out": {}})
            for pin, nets in instance["pins"].items():
                if instance["cell"] in args.macro or pin not in info["out"]:
                    for net in nets:
                        loads[net] = loads.get(net, 0) + 1
        for port in ports["output"]:
            loads[port] = loads.get(port, 0) + 1
        dead = []
        for instance in instances:
            cell = instance["cell"]
            if cell in args.macro or SEQUENTIAL.match(cell):
                continue
            info = cells[cell]
            outputs = [nets[0] for pin, nets in instance["pins"].items() if pin in info["out"]]
            if outputs and not any(loads.get(net) for net in outputs):
                dead.append(instance["name"])
        if not dead:
            break
        removed.extend(dead)
        dead_set = set(dead)
        instances = [instance for instance in instances if instance["name"] not in dead_set]
    wires = set()
    for instance in instances:
        for nets in instance["pins"].values():
            wires.update(nets)
    for instance in instances:
        info = cells.get(instance["cell"])
        if instance["cell"] in args.macro:
            instance["bus"] = {pin: True for pin, nets in instance["pins"].items()
                               if pin in info["buses"] and info["buses"][pin].get("width", 1) > 1}
    module = re.search(r"\bmodule\s+(\w+)", open(args.base).read()).group(1)
    write_netlist(args.netlist, module, ports, instances, wires)

    patch["removed"] = sorted(removed)
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    def braced(word):
        if "{" in word or "}" in word:
            fail(f"name {word} has a brace")
        return "{" + word + "}"

    def tcl_dict(mapping):
        return " ".join(f"{braced(k)} {braced(str(v))}" for k, v in mapping.items())

    with open(args.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_cones.py: the ECO patch\n")
        handle.write(f"set patch [dict create endpoints [dict create {tcl_dict(patch['endpoints'])}]]\n")
        handle.write(f"dict set patch sources [dict create {tcl_dict(patch['sources'])}]\n")
        handle.write(f"dict set patch constants [dict create {tcl_dict(patch['constants'])}]\n")
        handle.write("dict set patch gates {}\n")
        for gate in patch["gates"]:
            handle.write(f"dict lappend patch gates [dict create name {braced(gate['name'])} cell {braced(gate['cell'])} "
                         f"inputs [dict create {tcl_dict(gate['inputs'])}] outputs [dict create {tcl_dict(gate['outputs'])}]]\n")
        handle.write(f"dict set patch removed [list {' '.join(braced(n) for n in patch['removed'])}]\n")
    with open(args.report, "w") as handle:
        handle.write("# generated by scripts/eco_cones.py\n")
        handle.write(f"sources {len(base.sources)} endpoints {len(base.endpoints)}\n")
        handle.write(f"changed endpoints {len(endpoints)}; their cones in the new netlist: {len(gates)} gates "
                     f"reading {len(sources)} sources and {len(constants)} constants\n")
        handle.write(f"base gates left without a load and swept: {len(removed)}\n")
        for key in endpoints:
            handle.write(f"changed {key}\n")
        for name in sorted(removed):
            handle.write(f"swept {name}\n")
    print(f"eco_cones: {len(endpoints)} changed endpoints, {len(gates)} gates added, {len(removed)} swept")


if __name__ == "__main__":
    main()
