#!/usr/bin/env python3
"""Scan shift through every chain of a stitched or final netlist, in simulation with the kit's cells."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import (CELL_LEFS, SRAM_LEFS, CheckError, Netlist, need_file, plain_name, read_lef, run_check,
                          simulate, write_cell_models)

THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
SHIFT_PERIOD_NS = 10.0
EXTRA_BITS = 64
LATENCY = 24
ACCEPT_EDGE = 6


def read_chain_report(path):
    chains = {}
    for number, line in enumerate(open(need_file(path, "chain report")), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or not words[0].isdigit():
            raise CheckError(f"{path}:{number}: unread line '{line.strip()}'")
        chains.setdefault(int(words[0]), []).append((plain_name(words[1]), plain_name(words[2]), plain_name(words[3])))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


class Connectivity:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, netlist, module, lef):
        self.module = module
        self.masters = {}
        self.loads = {}
        self.outputs = {}
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            for target, source in zip(netlist.expand(module, left), netlist.expand(module, right)):
                alias[root(target)] = root(source)
        self.root = root
        for cell, name, pins in module.instances:
            self.masters[name] = cell
            if cell in lef:
                directions = lef[cell]["pins"]
            elif cell in netlist.modules:
                block = netlist.modules[cell]
                directions = {}
                for port in block.ports:
                    for bit in block.bits(port):
                        directions[bit] = block.directions[port].upper()
            else:
                raise CheckError(f"{module.name}: {name} is a {cell}, which no LEF or netlist defines")
            for pin, expression in pins.items():
                bits = netlist.expand(module, expression)
                if len(bits) == 1 and pin in directions:
                    pin_bits = [pin]
                else:
                    pin_bits = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(pin_bits, bits):
                    if pin_bit not in directions:
                        raise CheckError(f"{module.name}: {cell} has no pin {pin_bit}")
                    net = root(net)
                    if directions[pin_bit] == "OUTPUT":
                        self.outputs[(name, pin_bit)] = net
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def port_net(self, bit):
        return self.root(bit)

    def next_element(self, net, is_end):
        """Follow a net through buffers and inverters to the one chain element it feeds."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inverters = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if is_end(net):
                found.append(("port", net, inverters))
            for name, pin in self.loads.get(net, []):
                cell = self.masters[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverters))
                elif pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inverters))
                elif THROUGH.match(cell) and pin == "A":
                    frontier.append((self.outputs[(name, "Y")], inverters + bool(INVERTING.match(cell))))
        return found


def trace_chains(netlist, top, lef, blocks):
    """Each chain from scan_in[k] to scan_out[k]: its elements, flop count and inversions."""
    module = netlist.modules.get(top)
    if module is None:
        raise CheckError(f"no module {top} in the netlist")
    wiring = Connectivity(netlist, module, lef)
    outputs = {wiring.port_net(bit): bit for bit in module.bits("scan_out")}
    chains = {}
    for chain, bit in enumerate(module.bits("scan_in")[::-1]):
        net = wiring.port_net(bit)
        elements = []
        flops = 0
        inversions = 0
        while True:
            found = wiring.next_element(net, lambda candidate: candidate in outputs)
            if len(found) != 1:
                where = elements[-1][0] if elements else bit
                raise CheckError(f"{top} chain {chain}: after {where} the chain reaches {len(found)} elements, not one")
            kind, item, inverters = found[0]
            inversions += inverters
            if kind == "port":
                if outputs[item] != f"scan_out[{chain}]":
                    raise CheckError(f"{top} chain {chain} ends at {outputs[item]}")
                break
            if kind == "flop":
                elements.append((item, "SI", "QN"))
                flops += 1
                inversions += 1
                net = wiring.outputs[(item, "QN")]
            else:
                name, pin = item
                index = int(pin[len("scan_in["):-1])
                block = blocks.get(wiring.masters[name])
                if block is None:
                    raise CheckError(f"{top} chain {chain} enters {name}, whose chains are unknown")
                elements.append((name, pin, f"scan_out[{index}]"))
                flops += block[index]["flops"]
                inversions += block[index]["inversions"]
                net = wiring.outputs[(name, f"scan_out[{index}]")]
            if len(elements) > 100000:
                raise CheckError(f"{top} chain {chain} does not end")
        chains[chain] = {"elements": elements, "flops": flops, "inversions": inversions}

    chained = {element[0] for chain in chains.values() for element in chain["elements"]}
    loose = sorted(name for name, cell in wiring.masters.items() if SCAN_FLOP.match(cell) and name not in chained)
    if loose:
        raise CheckError(f"{top}: {len(loose)} scan flops are on no chain, such as {loose[0]}")
    return chains


def collapse_blocks(elements):
    """Block chains joined with no flop between them, as one segment from the first input to the last output."""
    collapsed = []
    for name, entry, leave in elements:
        if entry.startswith("scan_in[") and collapsed and collapsed[-1][1].startswith("scan_in["):
            collapsed[-1] = (collapsed[-1][0], collapsed[-1][1], leave)
        else:
            collapsed.append((name, entry, leave))
    return collapsed


def compare_with_report(level, traced, report):
    if sorted(report) != sorted(traced):
        raise CheckError(f"{level}: the report lists chains {sorted(report)}, the netlist has {sorted(traced)}")
    for chain in sorted(traced):
        listed = collapse_blocks(report[chain])
        found = collapse_blocks(traced[chain]["elements"])
        if len(listed) != len(found):
            raise CheckError(f"{level} chain {chain}: {len(listed)} segments in the report, "
                             f"{len(found)} in the netlist")
        for position, (expected, seen) in enumerate(zip(listed, found)):
            if expected != seen:
                raise CheckError(f"{level} chain {chain} segment {position}: report {' '.join(expected)}, "
                                 f"netlist {' '.join(seen)}")


ENGINE_PORTS = """  logic clk;
  logic rst_n;
  logic key_valid;
  logic [127:0] key_data;
  logic cfg_valid;
  logic [4:0] cfg_target;
  logic [7:0] cfg_addr;
  logic match_valid;
  logic match_hit;
  logic [7:0] match_bucket;
  logic [2:0] match_slot;
  logic [15:0] match_priority;
  logic [15:0] match_action;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  pcl_engine dut (
    .clk(clk), .rst_n(rst_n), .key_valid(key_valid), .key_data(key_data), .cfg_valid(cfg_valid),
    .cfg_target(cfg_target), .cfg_addr(cfg_addr), .match_valid(match_valid), .match_hit(match_hit),
    .match_bucket(match_bucket), .match_slot(match_slot), .match_priority(match_priority),
    .match_action(match_action), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  task automatic quiet_inputs();
    key_valid = 1'b0;
    key_data = '0;
    cfg_valid = 1'b0;
    cfg_target = '0;
    cfg_addr = '0;
  endtask
"""

TOP_PORTS = """  logic clk;
  logic rst_n;
  logic hdr_valid;
  logic hdr_type;
  logic [2:0] hdr_profile;
  logic [15:0] hdr_tag;
  logic [255:0] hdr_data;
  logic res_valid;
  logic res_hit;
  logic [15:0] res_tag;
  logic [13:0] res_index;
  logic [15:0] res_action;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  citrine_pcl dut (
    .clk(clk), .rst_n(rst_n), .hdr_valid(hdr_valid), .hdr_type(hdr_type), .hdr_profile(hdr_profile),
    .hdr_tag(hdr_tag), .hdr_data(hdr_data), .res_valid(res_valid), .res_hit(res_hit), .res_tag(res_tag),
    .res_index(res_index), .res_action(res_action), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  task automatic quiet_inputs();
    hdr_valid = 1'b0;
    hdr_type = 1'b0;
    hdr_profile = '0;
    hdr_tag = '0;
    hdr_data = '0;
  endtask
"""

# after the shift, test mode falls with rst_n high at the negedge before edge 0: headers at
# edges 0 to 5 are dropped, the one at edge 6 is a profile write and the one at edge 7 a lookup
TOP_EXIT = """
  task automatic send(int edge_number);
    quiet_inputs();
    hdr_tag = 16'hd000 + 16'(edge_number);
    if (edge_number <= ACCEPT_EDGE) begin
      hdr_valid = 1'b1;
      hdr_type = 1'b1;
      hdr_data[145:144] = 2'd1;
      hdr_data[135:128] = 8'd2;
      hdr_data[127:0] = {96'h0, 32'h0001_0203};
    end else if (edge_number == ACCEPT_EDGE + 1) begin
      hdr_valid = 1'b1;
      hdr_profile = 3'd2;
      hdr_data = {8{32'h5a5a_0f0f}};
    end
  endtask

  task automatic leave_test_mode();
    int last;
    last = ACCEPT_EDGE + 1 + LATENCY + 8;
    @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int edge_number = 0; edge_number <= last; edge_number++) begin
      if (edge_number > 0) begin
        @(negedge clk);
      end
      if (edge_number >= 1) begin
        if (edge_number == ACCEPT_EDGE + LATENCY) begin
          expect_result(edge_number, 16'hd000 + 16'(ACCEPT_EDGE), 16'd1);
        end else if (edge_number == ACCEPT_EDGE + 1 + LATENCY) begin
          expect_result(edge_number, 16'hd000 + 16'(ACCEPT_EDGE + 1), 16'd0);
        end else if (res_valid !== 1'b0) begin
          $display("exit: FAIL res_valid %b seen at edge %0d, where no result is due", res_valid, edge_number);
          failures++;
        end
      end
      send(edge_number);
    end
    quiet_inputs();
  endtask

  task automatic expect_result(int edge_number, logic [15:0] tag, logic [15:0] action);
    if (res_valid !== 1'b1 || res_tag !== tag || res_hit !== 1'b0 || res_index !== '0 || res_action !== action) begin
      $display("exit: FAIL at edge %0d expected tag %h action %h, seen valid %b tag %h hit %b index %h action %h",
               edge_number, tag, action, res_valid, res_tag, res_hit, res_index, res_action);
      failures++;
    end else begin
      $display("exit: result of tag %h seen at edge %0d", tag, edge_number);
    end
  endtask
"""

BENCH = """`timescale 1ns/1ps
module check_scan_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LATENCY = {latency};
  localparam int ACCEPT_EDGE = {accept_edge};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

{ports}
  int failures = 0;
  bit pattern [CHAINS][CYCLES];
  longint unsigned state = 64'h2545_f491_4f6c_dd1d;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63];
  endfunction

  initial begin
    clk = 1'b0;
    forever #({half_period}) clk = ~clk;
  end
{exit_tasks}
  initial begin
    int checked [CHAINS];
    int wrong [CHAINS];
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    quiet_inputs();
    foreach (pattern[chain, cycle]) begin
      pattern[chain][cycle] = next_bit();
    end

    // the bit driven before edge t leaves the chain's last flop after edge t + LENGTH - 1
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverting %0d checked %0d wrong %0d", chain, LENGTH[chain], INVERT[chain],
               checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < {extra}) begin
        failures++;
      end
    end
{exit_call}
    if (failures != 0) begin
      $error("scan bench: FAIL, %0d failures", failures);
    end else begin
      $display("scan bench: done");
    end
    $finish;
  end

endmodule
"""


def write_bench(path, level, chains):
    numbers = sorted(chains)
    lengths = [chains[chain]["flops"] for chain in numbers]
    top = level == "top"
    text = BENCH.format(
        chains=len(numbers), cycles=max(lengths) + EXTRA_BITS, latency=LATENCY, accept_edge=ACCEPT_EDGE,
        lengths=", ".join(str(length) for length in lengths),
        inverts=", ".join(str(chains[chain]["inversions"] % 2) for chain in numbers),
        ports=TOP_PORTS if top else ENGINE_PORTS, half_period=SHIFT_PERIOD_NS / 2,
        exit_tasks=TOP_EXIT if top else "", exit_call="    leave_test_mode();" if top else "", extra=EXTRA_BITS)
    with open(path, "w") as handle:
        handle.write(text)


def check(args):
    lef = read_lef(CELL_LEFS + SRAM_LEFS)
    engine_netlist = Netlist([args.engine_netlist])
    engine_chains = trace_chains(engine_netlist, "pcl_engine", lef, {})
    compare_with_report("pcl_engine", engine_chains, read_chain_report(args.engine_chains))
    if args.level == "engine":
        chains = engine_chains
        files = [args.engine_netlist]
        top = "pcl_engine"
    else:
        netlist = Netlist([args.netlist, args.engine_netlist])
        chains = trace_chains(netlist, "citrine_pcl", lef, {"pcl_engine": engine_chains})
        compare_with_report("citrine_pcl", chains, read_chain_report(args.chains))
        files = [args.netlist, args.engine_netlist]
        top = "citrine_pcl"
    lengths = [chains[chain]["flops"] for chain in sorted(chains)]
    for chain in sorted(chains):
        print(f"{top} chain {chain}: {chains[chain]['flops']} flops, {len(chains[chain]['elements'])} segments, "
              f"{chains[chain]['inversions']} inversions", flush=True)

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "check_scan_tb.sv")
    write_bench(bench, args.level, chains)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        sources = [write_cell_models(args.work)] + args.sram_models + files + [bench]
        handle.write("\n".join(os.path.abspath(need_file(path, "simulation source")) for path in sources) + "\n")
    log = os.path.join(args.work, "sim.log")
    status, lines = simulate(args.simulator, file_list, "check_scan_tb", log, args.timeout)

    results = [line for line in lines if line.startswith("chain ")]
    if len(results) != len(chains):
        raise CheckError(f"the bench reported {len(results)} chains of {len(chains)}, see {log}")
    for line in results:
        match = re.match(r"chain (\d+) length (\d+) inverting (\d) checked (\d+) wrong (\d+)$", line)
        if not match:
            raise CheckError(f"unread bench line '{line}'")
        if int(match.group(5)):
            raise CheckError(f"chain {match.group(1)}: {match.group(5)} of {match.group(4)} bits wrong at scan_out "
                             f"after {match.group(2)} edges")
    exits = [line[len("exit: FAIL "):] for line in lines if line.startswith("exit: FAIL")]
    if exits:
        more = f" and {len(exits) - 1} more" if len(exits) > 1 else ""
        raise CheckError(f"leaving test mode: {exits[0]}{more}, see {log}")
    if status != 0 or not any(line.startswith("scan bench: done") for line in lines):
        raise CheckError(f"the simulation ended with status {status} before the bench finished, see {log}")
    text = (f"{top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, each bit at scan_out after "
            f"exactly its chain length ({EXTRA_BITS} bits or more checked per chain)")
    if args.level == "top":
        if sum(1 for line in lines if line.startswith("exit: result")) != 2:
            raise CheckError(f"the test mode exit did not give its two results, see {log}")
        text += (f"; leaving test mode, no result before edge {ACCEPT_EDGE + LATENCY} and the headers of edges "
                 f"{ACCEPT_EDGE} and {ACCEPT_EDGE + 1} answered {LATENCY} cycles later")
    return True, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("engine", "top"), required=True)
    parser.add_argument("--netlist", help="the top's netlist")
    parser.add_argument("--chains", help="the top's chain report")
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--engine-chains", required=True)
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    run_check(f"check-scan-{args.level}", lambda: check(args))


if __name__ == "__main__":
    main()
