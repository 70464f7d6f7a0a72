#!/usr/bin/env python3
# ==============================================================================
# sim_bist_netlist.py   Memory test on the netlist with one faulty macro
# ==============================================================================

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_support import BUILD, PROJECT, CheckError, run_check, verdict
from sim_support import MACRO_MODELS, block_sources, cell_models, require, simulate

NAME = "sim_bist_netlist"
BENCH = PROJECT / "tb" / "osd_tb.sv"
MACROS = 36
SLICE_MACROS = 32

# Word widths: 64x64 in the slices, then matrix, LLR, histogram and pivot table
WIDTHS = [64] * SLICE_MACROS + [39, 32, 32, 21]


def macro_name(macro):
    if macro < SLICE_MACROS:
        return f"u_slice{macro // 8}.u_collar{macro % 8 // 2}.u_bank{macro % 2}"
    return ("u_ram_matrix", "u_ram_llr", "u_ram_hist", "u_ram_pivot")[macro - SLICE_MACROS]


def fault_number(macro):
    # Each macro gets a different bit, so that the runs between them cover
    # many lanes of the compare
    bit = (5 * macro + 1) % WIDTHS[macro]
    return macro + MACROS * bit


def main():
    parser = argparse.ArgumentParser(description="Memory test of every macro with an injected fault")
    parser.add_argument("netlist", help="synthesized, placed or final netlist of osd_top")
    parser.add_argument("--slice-netlist", help="slice netlist; the slice RTL is used without it")
    parser.add_argument("--macros", default=f"0-{MACROS - 1}", help="macro numbers, as 0-35 or 3,33")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=None, help="scratch folder")
    arguments = parser.parse_args()

    def body():
        macros = []
        for part in arguments.macros.split(","):
            first, _, last = part.partition("-")
            macros += range(int(first), int(last or first) + 1)
        if not macros or any(macro < 0 or macro >= MACROS for macro in macros):
            raise CheckError(f"macro numbers out of 0 to {MACROS - 1}: {arguments.macros}")

        netlists = [Path(arguments.netlist)]
        if arguments.slice_netlist:
            netlists.append(Path(arguments.slice_netlist))
        require(netlists + [BENCH])
        files = cell_models() + MACRO_MODELS + netlists
        files += block_sources(arguments.netlist, netlists[1:]) + [BENCH]
        work = Path(arguments.work or BUILD / "bist_netlist")

        def one(macro):
            fault = fault_number(macro)
            plusargs = ["+test=bist_fault", f"+fault={fault}"]
            try:
                text, messages, status = simulate(work / f"fault_{fault}", files, "osd_tb", plusargs)
            except CheckError as error:
                return macro, fault, False, str(error)
            lines = [line.strip() for line in text.splitlines() if line.strip()]
            errors = [line for line in lines + messages.splitlines() if re.match(r"ERROR\b", line)]
            named = any(re.match(rf"fault {fault}: macro {macro}\b", line) for line in lines)
            passed = (status == 0 and not errors and named and lines[-1] == "BENCH PASS"
                      and not any("BENCH FAIL" in line for line in lines))
            if passed:
                note = ""
            elif errors:
                note = errors[0]
            elif not named:
                note = "the bench did not name the injected macro"
            else:
                note = lines[-1] if lines else "no output"
            return macro, fault, passed, note

        with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
            results = list(pool.map(one, macros))

        misses = 0
        for macro, fault, passed, note in results:
            if not passed:
                misses += 1
                print(f"macro {macro} ({macro_name(macro)}), fault {fault}: {note}")
        text = (f"{len(results) - misses} of {len(results)} faulty macros named alone "
                f"on {Path(arguments.netlist).name}"
                f"{' with the slice netlist' if arguments.slice_netlist else ' with the slice RTL'}")
        return verdict(NAME, misses == 0, text)

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
