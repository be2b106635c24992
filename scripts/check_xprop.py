#!/usr/bin/env python3
"""Four-state gate simulation from X: no control output is unknown once the reset has been applied."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, need_file, run_check, simulate, write_cell_models

COMMON = """`timescale 1ns/1ps
module check_xprop_tb;

  localparam int LOOKUPS = 48;
  localparam int DRAIN_CYCLES = 40;
  localparam int SLOTS = @SLOTS@;
  localparam logic [7:0] BUCKETS [3] = '{8'd100, 8'd101, 8'd200};

  logic clk;
  logic rst_n;
  int sent = 0;
  int lookups = 0;
  int results = 0;
  int hits = 0;
  int unknown = 0;
  int rejected = 0;
  bit watching = 1'b0;
  longint unsigned state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] random64();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  longint edges = 0;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  function automatic logic [63:0] node(logic [1:0] format, logic [2:0] field, logic [4:0] offset,
                                       logic [3:0] width, logic [7:0] base);
    return {42'd0, base, width, offset, field, format};
  endfunction

  function automatic logic [255:0] rule(logic [31:0] source, logic [5:0] source_length, logic [15:0] port_low,
                                        logic [15:0] port_high, logic [7:0] protocol, logic [7:0] protocol_mask,
                                        logic [15:0] priority_value, logic [15:0] action, logic valid);
    logic [255:0] word;
    word = '0;
    word[31:0] = source;
    word[63:32] = 32'hc0a8_0000;
    word[69:64] = source_length;
    word[77:72] = 6'd16;
    word[95:80] = port_low;
    word[111:96] = port_high;
    word[127:112] = 16'd0;
    word[143:128] = 16'hffff;
    word[151:144] = protocol;
    word[159:152] = protocol_mask;
    word[175:160] = priority_value;
    word[191:176] = action;
    word[192] = valid;
    return word;
  endfunction

  // the root cuts protocol bit 0: word 10 of level 1 cuts on through levels 2 to 5, whose last cut on
  // protocol bit 1 picks bucket 100 or 101; word 11 of level 1 points at bucket 200
  task automatic write_tree(logic [2:0] engine);
    logic [255:0] word;
    write_node(engine, 5'd0, 8'd0, node(2'd2, 3'd4, 5'd0, 4'd1, 8'd10));
    write_node(engine, 5'd1, 8'd10, node(2'd2, 3'd0, 5'd0, 4'd0, 8'd20));
    write_node(engine, 5'd1, 8'd11, node(2'd1, 3'd0, 5'd0, 4'd0, 8'd200));
    write_node(engine, 5'd2, 8'd20, node(2'd2, 3'd1, 5'd3, 4'd0, 8'd30));
    write_node(engine, 5'd3, 8'd30, node(2'd2, 3'd2, 5'd0, 4'd0, 8'd40));
    write_node(engine, 5'd4, 8'd40, node(2'd2, 3'd3, 5'd0, 4'd0, 8'd50));
    write_node(engine, 5'd5, 8'd50, node(2'd2, 3'd4, 5'd1, 4'd1, 8'd100));
    foreach (BUCKETS[index]) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        word = rule(32'h0a00_0000 + 32'(slot), (BUCKETS[index] == 101) ? 6'd32 : 6'(8 * slot), 16'(1000 * slot),
                    16'(1000 * slot + 30000), 8'(slot), (slot == 0) ? 8'h00 : 8'hf0, 16'(100 * slot + engine),
                    16'({engine, 5'(slot), BUCKETS[index]}), slot != SLOTS - 1);
        write_half(engine, 5'(16 + 2 * slot), BUCKETS[index], word[127:0]);
        write_half(engine, 5'(17 + 2 * slot), BUCKETS[index], word[255:128]);
      end
    end
  endtask

  function automatic logic [127:0] random_key();
    logic [127:0] key;
    key = {random64(), random64()};
    key[127:104] = 24'h0a0000;
    key[103:96] = 8'(key[3:0]);
    key[95:64] = 32'hc0a8_0000 | 32'(key[15:8]);
    return key;
  endfunction
"""

ENGINE = """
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
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  pcl_engine dut (
    .clk(clk), .rst_n(rst_n), .key_valid(key_valid), .key_data(key_data), .cfg_valid(cfg_valid),
    .cfg_target(cfg_target), .cfg_addr(cfg_addr), .match_valid(match_valid), .match_hit(match_hit),
    .match_bucket(match_bucket), .match_slot(match_slot), .match_priority(match_priority),
    .match_action(match_action), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown({match_valid, match_hit})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("unknown: match_valid %b match_hit %b at edge %0d", match_valid, match_hit, edges);
        end
      end
      results += int'(match_valid === 1'b1);
      hits += int'(match_hit === 1'b1);
    end
  end

  task automatic idle();
    @(negedge clk);
    key_valid = 1'b0;
    key_data = '0;
    cfg_valid = 1'b0;
    cfg_target = '0;
    cfg_addr = '0;
  endtask

  task automatic write_node(logic [2:0] engine, logic [4:0] target, logic [7:0] address, logic [63:0] word);
    write_half(engine, target, address, {64'd0, word});
  endtask

  task automatic write_half(logic [2:0] engine, logic [4:0] target, logic [7:0] address, logic [127:0] word);
    idle();
    cfg_valid = 1'b1;
    cfg_target = target;
    cfg_addr = address;
    key_data = word;
  endtask

  task automatic lookup(logic [127:0] key);
    idle();
    key_valid = 1'b1;
    key_data = key;
    lookups++;
  endtask

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    idle();
    repeat (2) @(posedge clk);
    idle();
    rst_n = 1'b1;
    watching = 1'b1;
    write_tree(3'd0);
    for (int index = 0; index < LOOKUPS; index++) begin
      lookup(random_key());
    end
    repeat (DRAIN_CYCLES) idle();
    $display("xprop: results %0d of %0d, hits %0d, unknown %0d", results, lookups, hits, unknown);
    if (unknown != 0 || results != lookups) begin
      $error("xprop bench: FAIL");
    end
    $finish;
  end

endmodule
"""

TOP = """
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
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  citrine_pcl dut (
    .clk(clk), .rst_n(rst_n), .hdr_valid(hdr_valid), .hdr_type(hdr_type), .hdr_profile(hdr_profile),
    .hdr_tag(hdr_tag), .hdr_data(hdr_data), .res_valid(res_valid), .res_hit(res_hit), .res_tag(res_tag),
    .res_index(res_index), .res_action(res_action), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown({res_valid, res_hit, scan_out})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("unknown: res_valid %b res_hit %b scan_out %b at edge %0d", res_valid, res_hit, scan_out, edges);
        end
      end
      if (res_valid === 1'b1) begin
        results++;
        hits += int'(res_hit === 1'b1);
        rejected += int'(res_tag[15] && res_action !== 16'd1);
      end
    end
  end

  task automatic idle();
    @(negedge clk);
    hdr_valid = 1'b0;
    hdr_type = 1'b0;
    hdr_profile = '0;
    hdr_tag = '0;
    hdr_data = '0;
  endtask

  task automatic configure(logic [1:0] unit, logic [2:0] engine, logic [4:0] target, logic [7:0] address,
                           logic [127:0] word);
    idle();
    hdr_valid = 1'b1;
    hdr_type = 1'b1;
    hdr_tag = 16'h8000 + 16'(sent);
    hdr_data[145:144] = unit;
    hdr_data[143:141] = engine;
    hdr_data[140:136] = target;
    hdr_data[135:128] = address;
    hdr_data[127:0] = word;
    sent++;
  endtask

  task automatic write_node(logic [2:0] engine, logic [4:0] target, logic [7:0] address, logic [63:0] word);
    configure(2'd0, engine, target, address, {64'd0, word});
  endtask

  task automatic write_half(logic [2:0] engine, logic [4:0] target, logic [7:0] address, logic [127:0] word);
    configure(2'd0, engine, target, address, word);
  endtask

  task automatic lookup(logic [2:0] profile, logic [127:0] key);
    idle();
    hdr_valid = 1'b1;
    hdr_profile = profile;
    hdr_tag = 16'(sent);
    hdr_data = {random64(), random64(), key};
    sent++;
    lookups++;
  endtask

  // profile 0 takes header bytes 0 to 15 as they are; profile 1 masks every byte
  function automatic logic [127:0] identity_profile();
    logic [127:0] word;
    word = '0;
    for (int index = 0; index < 16; index++) begin
      word[5 * index +: 5] = 5'(index);
    end
    word[95:80] = 16'hffff;
    return word;
  endfunction

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    idle();
    repeat (2) @(posedge clk);
    idle();
    rst_n = 1'b1;
    watching = 1'b1;
    repeat (7) idle();
    configure(2'd1, 3'd0, 5'd0, 8'd0, identity_profile());
    configure(2'd1, 3'd0, 5'd0, 8'd1, '0);
    for (int engine = 0; engine < 8; engine++) begin
      write_tree(3'(engine));
    end
    for (int index = 0; index < LOOKUPS; index++) begin
      lookup((index % 8 == 7) ? 3'd1 : 3'd0, random_key());
    end
    repeat (DRAIN_CYCLES) idle();
    $display("xprop: results %0d of %0d, hits %0d, lookups %0d, rejected %0d, unknown %0d", results, sent, hits,
             lookups, rejected, unknown);
    if (unknown != 0 || results != sent || rejected != 0) begin
      $error("xprop bench: FAIL");
    end
    $finish;
  end

endmodule
"""


def rules_per_bucket(package):
    match = re.search(r"RULES_PER_BUCKET\s*=\s*(\d+)", open(need_file(package, "package")).read())
    if not match:
        raise CheckError(f"no RULES_PER_BUCKET in {package}")
    return int(match.group(1))


def check(args):
    top = args.level == "top"
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "check_xprop_tb.sv")
    with open(bench, "w") as handle:
        handle.write(COMMON.replace("@SLOTS@", str(rules_per_bucket(args.package))) + (TOP if top else ENGINE))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        sources = [write_cell_models(args.work)] + args.sram_models + args.netlists + [bench]
        handle.write("\n".join(os.path.abspath(need_file(path, "simulation source")) for path in sources) + "\n")
    log = os.path.join(args.work, "sim.log")
    status, lines = simulate(args.simulator, file_list, "check_xprop_tb", log, args.timeout)

    summary = [line for line in lines if line.startswith("xprop: ")]
    if len(summary) != 1:
        raise CheckError(f"the simulation ended with status {status} and no summary from the bench, see {log}")
    match = re.match(r"xprop: results (\d+) of (\d+), hits (\d+),.* unknown (\d+)$", summary[0])
    if not match:
        raise CheckError(f"unread summary '{summary[0]}'")
    results, expected, hits, unknown = (int(value) for value in match.groups())
    lookups = re.search(r"lookups (\d+)", summary[0])
    rejected = re.search(r"rejected (\d+)", summary[0])
    lookups = int(lookups.group(1)) if lookups else expected
    outputs = "res_valid, res_hit and scan_out" if top else "match_valid and match_hit"
    if unknown:
        return False, f"{outputs} unknown at {unknown} edges after the reset, see {log}"
    if results != expected:
        return False, f"{results} results of {expected} packets, see {log}"
    if rejected and int(rejected.group(1)):
        return False, f"{rejected.group(1)} configuration packets rejected, see {log}"
    if hits == 0 or hits == lookups:
        return False, f"{hits} hits of {lookups} lookups, so the run shows no hit or no miss, see {log}"
    if status != 0:
        raise CheckError(f"the simulation ended with status {status}, see {log}")
    return True, (f"{outputs} known at every edge after the reset, through {expected} packets "
                  f"({results} results, {hits} hits of {lookups} lookups)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("engine", "top"), required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--package", default="rtl/pcl_pkg.sv")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    run_check(f"check-xprop-{args.level}", lambda: check(args))


if __name__ == "__main__":
    main()
