#!/usr/bin/env python3
# ==============================================================================
# check_macro_paths.py   Functional memory paths of a level
# ==============================================================================

import argparse
import sys
from pathlib import Path

from check_support import BLOCKS, BUILD, GRADES, MACROS, CheckError, cell_libraries, existing, fields, kit_lefs, \
    layer_rc, level_sdc, parse_pairs, run_check, run_sessions, unannotated, verdict

NAME = "check_macro_paths"
SLACK_PS = 60.0
MODE = "func"
CORNER = "slow"

# Registers whose output is the test select of the wrapper multiplexers, and
# the registers of the test logic, whose paths are no functional paths
SELECT = {"osd_slice": ["u_bist.u_march.busy*"], "osd_top": ["u_bist.test_sel*"]}
TEST_LOGIC = ["u_bist.*"]


def main():
    parser = argparse.ArgumentParser(description="Test multiplexers, read data and slack on the memory paths")
    parser.add_argument("level", choices=("osd_slice", "osd_top"))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="routed (or placed) DEF")
    source.add_argument("--odb", help="routed (or placed) database of the router")
    parser.add_argument("--spef", help="slow-corner SPEF; without it wires are estimated")
    parser.add_argument("--block-lef", help="LEF of the slice, for the top")
    parser.add_argument("--block-lib", action="append", help="slow=PATH: slice timing view, for the top")
    parser.add_argument("--no-tree", action="store_true", help="the database has no clock tree yet")
    parser.add_argument("--select", action="append", help="register name pattern of the test select")
    parser.add_argument("--extra-sdc", action="append", default=[], help="constraints read after the level's")
    parser.add_argument("--grade", choices=GRADES, required=True, help="speed grade of the constraints")
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()

    def body():
        libraries = cell_libraries(CORNER)
        if arguments.level == "osd_top":
            block_libs = parse_pairs(arguments.block_lib, "--block-lib")
            if CORNER not in block_libs:
                raise CheckError(f"the top needs --block-lib {CORNER}=PATH")
            libraries.append(block_libs[CORNER])
        settings = {"MODE": MODE, "GRADE": arguments.grade, "CHECK_LIBS": libraries, "CHECK_MACROS": list(MACROS),
                    "CHECK_BLOCKS": list(BLOCKS), "CHECK_LAYER_RC": layer_rc(),
                    "CHECK_SDC": [level_sdc(arguments.level)] + [existing(path) for path in arguments.extra_sdc],
                    "CHECK_SELECT": arguments.select or SELECT[arguments.level],
                    "CHECK_TEST_LOGIC": TEST_LOGIC,
                    "CHECK_TREE": 0 if arguments.no_tree else 1,
                    "CHECK_SPEFS": ["-", existing(arguments.spef)] if arguments.spef else ["-"]}
        if arguments.odb:
            settings.update(CHECK_SOURCE="odb", CHECK_ODB=existing(arguments.odb))
        else:
            lefs = kit_lefs() + ([existing(arguments.block_lef)] if arguments.block_lef else [])
            settings.update(CHECK_SOURCE="def", CHECK_DEF=existing(arguments.def_file), CHECK_LEFS=lefs)
        work = Path(arguments.work or BUILD / "macro_paths" / arguments.grade / arguments.level)
        found = run_sessions("check_macro_paths.tcl", [(f"{MODE}_{CORNER}", settings)], work, 1)
        lines = found[f"{MODE}_{CORNER}"]

        misses = []

        # Test multiplexers
        mux = fields(lines, "MUX INPUTS")[0]
        inputs, none, one, more, test_only = (int(value) for value in mux[0::2])
        print(f"macro inputs {inputs}: {one} behind one test multiplexer, {none} behind none, "
              f"{more} behind more, {test_only} driven by test logic alone")
        for depth, pin in fields(lines, "MUX EXTRA")[:5]:
            misses.append(f"{pin} is behind {depth} test multiplexers")
        if more:
            misses.append(f"{more} macro inputs are behind more than one test multiplexer")
        if not inputs:
            misses.append("no macro input found")

        # Read data
        read = fields(lines, "READ OUTPUTS")[0]
        outputs, repeated, bad = int(read[0]), int(read[2]), int(read[4])
        print(f"macro outputs {outputs}: {repeated} reach their flops through repeaters, {bad} loads are logic")
        for entry in (fields(lines, "READ CELL") + fields(lines, "READ PORT"))[:5]:
            misses.append(f"read data {entry[0]} reaches {' '.join(entry[1:]) or 'a port'}")
        if bad:
            misses.append(f"{bad} loads of macro read data are not flop data pins")

        # Slack
        slacks = [(float(setup), float(hold), pin) for setup, hold, pin in fields(lines, "SLACK PIN")]
        untimed = [entry[0] for entry in fields(lines, "SLACK UNTIMED")]
        if not slacks:
            misses.append("no timed macro pin")
        else:
            setup = min(slacks)
            hold = min(slacks, key=lambda entry: entry[1])
            print(f"macro pins timed {len(slacks)}: worst setup {setup[0]:.1f} ps at {setup[2]}, "
                  f"worst hold {hold[1]:.1f} ps at {hold[2]}")
            short_setup = [entry for entry in slacks if entry[0] < SLACK_PS]
            short_hold = [entry for entry in slacks if entry[1] < SLACK_PS]
            if short_setup:
                misses.append(f"{len(short_setup)} macro pins under {SLACK_PS:.0f} ps of setup slack, "
                              f"worst {setup[0]:.1f} at {setup[2]}")
            if short_hold:
                misses.append(f"{len(short_hold)} macro pins under {SLACK_PS:.0f} ps of hold slack, "
                              f"worst {hold[1]:.1f} at {hold[2]}")
        if untimed:
            misses.append(f"{len(untimed)} macro pins are not timed, such as {untimed[0]}")

        misses += unannotated(found)
        for miss in misses:
            print(miss)
        worst = min((min(entry[0], entry[1]) for entry in slacks), default=float("nan"))
        note = "" if arguments.spef else " (parasitics estimated from placement)"
        text = (f"{arguments.level} at {arguments.grade}: {more} inputs behind extra multiplexers, {bad} logic loads on read data, "
                f"worst slack {worst:.1f} ps over {len(slacks)} pins at SS in {MODE}{note}")
        return verdict(NAME, not misses, text)

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
