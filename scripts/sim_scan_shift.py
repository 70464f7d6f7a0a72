#!/usr/bin/env python3
# ==============================================================================
# sim_scan_shift.py   Scan shift simulation through every chain
# ==============================================================================

import argparse
import json
import random
import sys
from pathlib import Path

from check_support import BUILD, CheckError, run_check, verdict
from sim_support import MACRO_MODELS, block_sources, cell_models, module_ports, simulate

NAME = "sim_scan_shift"
PATTERN_BITS = 256
SNAPSHOTS = 8
PERIOD_NS = 10.0


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def port_index(name):
    base, _, rest = name.partition("[")
    return base, int(rest.rstrip("]")) if rest else 0


def read_chains(path):
    if not Path(path).is_file():
        raise CheckError(f"cannot read scan description {path}")
    description = json.loads(Path(path).read_text())
    chains = []
    for chain in description["chains"]:
        if len(chain["cells"]) != chain["length"]:
            raise CheckError(f"chain {chain['chain']} of {path} lists {len(chain['cells'])} "
                             f"cells for a length of {chain['length']}")
        chains.append(chain)
    if not chains:
        raise CheckError(f"{path} describes no chain")
    return description, chains


def port_chains(level_chains, slice_chains, slice_count):
    """Chains seen at the level's ports: its own, then each slice copy's."""
    seen = []
    for chain in level_chains:
        _, index = port_index(chain["scan_in"])
        _, out_index = port_index(chain["scan_out"])
        seen.append({"label": f"chain {chain['chain']}", "in": index, "out": out_index,
                     "length": chain["length"], "inversions": chain["inversions"],
                     "cells": chain["cells"], "scope": ""})
    first = len(level_chains)
    for copy in range(slice_count):
        for chain in slice_chains:
            _, index = port_index(chain["scan_in"])
            _, out_index = port_index(chain["scan_out"])
            offset = first + len(slice_chains) * copy
            seen.append({"label": f"u_slice{copy} chain {chain['chain']}",
                         "in": offset + index, "out": offset + out_index,
                         "length": chain["length"], "inversions": chain["inversions"],
                         "cells": chain["cells"], "scope": f"u_slice{copy}."})
    return seen


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

def stage_flips(chain):
    """Whether every stage inverts (True) or none does (False); None when
    the description gives a mix, which leaves the stage order unchecked."""
    if chain["inversions"] == chain["length"]:
        return True
    if chain["inversions"] == 0:
        return False
    return None


def write_bench(path, design, ports, chains, total, patterns):
    clock = design.get("clock", "clk")
    enable = design.get("scan_enable", "scan_en")
    enable_level = "1'b1" if design.get("enable_high", True) else "1'b0"
    in_width = ports["scan_in"][1]
    out_width = ports["scan_out"][1]

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int TOTAL = {total};")
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    lines.append(f"  logic [{in_width - 1}:0] scan_in = '0;")
    lines.append(f"  wire  [{out_width - 1}:0] scan_out;")
    for number, chain in enumerate(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[number]))
        lines.append(f"  localparam bit [TOTAL-1:0] PATTERN_{number} = {total}'b{bits};")
        lines.append(f"  logic [TOTAL-1:0] seen_{number};")
    lines.append("")

    connections = []
    for name, (direction, width) in ports.items():
        if name == clock:
            connections.append(f".{name}(clk)")
        elif name == enable:
            connections.append(f".{name}({enable_level})")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {design['design']} dut (")
    lines.append(",\n".join(f"    {text}" for text in connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{PERIOD_NS / 2} clk = ~clk;")
    lines.append("")
    lines.append(f"  int wrong [{len(chains)}];")
    lines.append(f"  int first_wrong [{len(chains)}];")
    lines.append("")
    lines.append("  function automatic void stage(input int chain, input int position, input logic value,")
    lines.append("                                input logic expected);")
    lines.append("    if (value !== expected) begin")
    lines.append("      if (wrong[chain] == 0 || position < first_wrong[chain])")
    lines.append("        first_wrong[chain] = position;")
    lines.append("      wrong[chain]++;")
    lines.append("    end")
    lines.append("  endfunction")
    lines.append("")

    # After edge e, stage i of a chain holds the bit shifted in before edge
    # e - i + 1. Each of the last few edges is checked, so that a stage out
    # of place shows even where two neighbouring bits agree.
    lines.append("  task automatic check_order(input int edge_count);")
    for number, chain in enumerate(chains):
        flips = stage_flips(chain)
        if flips is None:
            continue
        for position, cell in enumerate(chain["cells"], start=1):
            name = cell.replace("\\", "")
            polarity = "1'b1" if flips and position % 2 else "1'b0"
            lines.append(f"    stage({number}, {position}, dut.{chain['scope']}\\{name} .QN, "
                         f"PATTERN_{number}[edge_count-{position}] ^ {polarity});")
    lines.append("  endtask")
    lines.append("")

    # Assertions of RTL blocks do not hold while shifting, so they are off.
    # Drive and sample at the falling edge, away from the shifting edge.
    lines.append("  initial begin")
    lines.append("    $assertoff;")
    lines.append("    for (int cycle = 0; cycle < TOTAL; cycle++) begin")
    for number, chain in enumerate(chains):
        lines.append(f"      scan_in[{chain['in']}] = PATTERN_{number}[cycle];")
    lines.append("      @(posedge clk);")
    lines.append("      @(negedge clk);")
    for number, chain in enumerate(chains):
        lines.append(f"      seen_{number}[cycle] = scan_out[{chain['out']}];")
    lines.append(f"      if (cycle >= TOTAL - {SNAPSHOTS})")
    lines.append("        check_order(cycle + 1);")
    lines.append("    end")
    for number in range(len(chains)):
        lines.append(f"    $display(\"CHAIN {number} %b\", seen_{number});")
    for number, chain in enumerate(chains):
        if stage_flips(chain) is not None:
            lines.append(f"    $display(\"ORDER {number} %0d %0d\", wrong[{number}], first_wrong[{number}]);")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

def judge(chain, pattern, seen):
    """The bit shifted in before edge c + 1 must leave after edge c + length."""
    length = chain["length"]
    polarity = chain["inversions"] % 2
    misses = 0
    first = None
    for cycle in range(PATTERN_BITS):
        got = seen[cycle + length - 1]
        want = str(pattern[cycle] ^ polarity)
        if got != want:
            misses += 1
            if first is None:
                first = (cycle, got, want)
    if not misses:
        return None

    # Name the delay and polarity that the chain shows, if any
    found = "no delay up to the run's end matches"
    for delay in range(1, len(seen) - PATTERN_BITS // 2):
        window = range(min(PATTERN_BITS, len(seen) - delay + 1))
        for flip in (0, 1):
            if all(seen[cycle + delay - 1] == str(pattern[cycle] ^ flip) for cycle in window):
                found = f"the pattern leaves after {delay} cycles with {'odd' if flip else 'even'} polarity"
                break
        else:
            continue
        break
    cycle, got, want = first
    return (f"{chain['label']}: {misses} of {PATTERN_BITS} bits wrong, bit {cycle} read {got} "
            f"for {want}; {found}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    parser.add_argument("netlist", help="placed or final netlist of the level")
    parser.add_argument("scan", help="scan description written by the stitching")
    parser.add_argument("--slice-netlist", help="slice netlist, to shift the slice chains at the top too")
    parser.add_argument("--slice-scan", help="scan description of the slice")
    parser.add_argument("--slices", type=int, default=4, help="slice copies at the top")
    parser.add_argument("--work", default=None, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    def body():
        design, chains = read_chains(arguments.scan)
        slice_chains = []
        files = [Path(arguments.netlist)]
        if arguments.slice_netlist:
            if not arguments.slice_scan:
                raise CheckError("--slice-netlist needs --slice-scan")
            _, slice_chains = read_chains(arguments.slice_scan)
            files.append(Path(arguments.slice_netlist))
        seen_chains = port_chains(chains, slice_chains, arguments.slices if slice_chains else 0)
        ports = module_ports(arguments.netlist, design["design"])
        for port in ("scan_in", "scan_out", design.get("clock", "clk"), design.get("scan_enable", "scan_en")):
            if port not in ports:
                raise CheckError(f"{design['design']} has no port {port}")
        for chain in seen_chains:
            if chain["in"] >= ports["scan_in"][1] or chain["out"] >= ports["scan_out"][1]:
                raise CheckError(f"{chain['label']} uses a scan port that {design['design']} lacks")

        longest = max(chain["length"] for chain in seen_chains)
        total = longest + PATTERN_BITS
        generator = random.Random(arguments.seed)
        patterns = [[generator.randint(0, 1) for _ in range(total)] for _ in seen_chains]

        work = Path(arguments.work or BUILD / "scan_shift" / design["design"])
        work.mkdir(parents=True, exist_ok=True)
        bench = work / "scan_shift_tb.sv"
        write_bench(bench, design, ports, seen_chains, total, patterns)
        files += block_sources(arguments.netlist, files[1:])
        files = cell_models() + MACRO_MODELS + files + [bench]
        text, _, status = simulate(work, files, "scan_shift_tb")
        if status != 0:
            raise CheckError(f"simulator exit {status} (log in {work})")

        seen = {}
        for line in text.splitlines():
            if line.startswith("CHAIN "):
                _, number, bits = line.split()
                seen[int(number)] = bits[::-1].lower()
        if "SHIFT DONE" not in text or len(seen) != len(seen_chains):
            raise CheckError(f"simulation ended without the chain outputs (log in {work})")

        order = {}
        for line in text.splitlines():
            if line.startswith("ORDER "):
                _, number, wrong, first = line.split()
                order[int(number)] = (int(wrong), int(first))

        problems = []
        unordered = 0
        for number, chain in enumerate(seen_chains):
            if len(seen[number]) != total:
                raise CheckError(f"{chain['label']}: {len(seen[number])} bits read for {total}")
            problem = judge(chain, patterns[number], seen[number])
            if stage_flips(chain) is None:
                unordered += 1
            elif number not in order:
                problem = problem or f"{chain['label']}: stage order not reported"
            elif order[number][0]:
                wrong, first = order[number]
                cell = chain["cells"][first - 1]
                problem = ((problem + "; ") if problem else f"{chain['label']}: ") + \
                    (f"stages hold other bits than the description gives ({wrong} misses over the last "
                     f"{SNAPSHOTS} edges), first at stage {first} ({cell})")
            if problem:
                problems.append(problem)
        for problem in problems:
            print(problem)
        flops = sum(chain["length"] for chain in seen_chains)
        text = (f"{len(seen_chains) - len(problems)} of {len(seen_chains)} chains of "
                f"{design['design']} deliver their pattern in the described order "
                f"({flops} flops, {PATTERN_BITS} bits a chain)")
        if unordered:
            text += f", stage order unchecked in {unordered} chains of mixed polarity"
        return verdict(NAME, not problems, text)

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
