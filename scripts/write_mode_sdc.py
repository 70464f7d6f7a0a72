#!/usr/bin/env python3
# ==============================================================================
# write_mode_sdc.py   Plain SDC of a routed level for each mode
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_support import BUILD, CORNERS, GRADES, MODES, PROJECT, CheckError, cell_libraries, existing, kit_lefs, \
    level_sdc, parse_pairs, run_check, run_sessions, verdict

NAME = "write_mode_sdc"

# Lines of the functional SDC that make up the slice's port budget
BUDGET = ("current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
          "set_input_delay", "set_output_delay", "set_driving_cell", "set_load")


def plain(text):
    """The timer names the slow library in each driving cell, which a session
    of the fast corner cannot find. The cell alone is kept, as in the source."""
    return re.sub(r"(set_driving_cell) -library \S+ ", r"\1 ", text)


def header(level, grade, mode, source):
    return (f"# {level} constraints for mode {mode} at the {grade} grade, written by the timer from {source}\n"
            f"# on the routed layout, with reference pins chosen over the slow and fast corners.\n")


def main():
    parser = argparse.ArgumentParser(description="Plain SDC files of a routed level, one a mode")
    parser.add_argument("level", choices=("osd_slice", "osd_top"))
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="SPEF of the routed level")
    parser.add_argument("--block-lef", help="LEF of the slice, for the top")
    parser.add_argument("--block-lib", action="append", help="CORNER=PATH: slice timing view, for the top")
    parser.add_argument("--grade", choices=GRADES, required=True, help="speed grade of the constraints")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--budget", action="store_true", help="also write the port budget from the func SDC")
    parser.add_argument("--out", required=True, help="folder for LEVEL_GRADE_MODE.sdc")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()

    def body():
        out = Path(arguments.out).resolve()
        out.mkdir(parents=True, exist_ok=True)
        libraries = {corner: cell_libraries(corner) for corner in CORNERS}
        lefs = kit_lefs()
        if arguments.level == "osd_top":
            block_libs = parse_pairs(arguments.block_lib, "--block-lib")
            if set(CORNERS) - set(block_libs) or not arguments.block_lef:
                raise CheckError("the top needs --block-lef and --block-lib CORNER=PATH for slow and fast")
            for corner in CORNERS:
                libraries[corner].append(block_libs[corner])
            lefs.append(existing(arguments.block_lef))
        source = level_sdc(arguments.level)
        base = {"SDC_LEFS": lefs, "SDC_DEF": existing(arguments.def_file), "SDC_SPEF": existing(arguments.spef),
                "SDC_SLOW_LIBS": libraries["slow"], "SDC_FAST_LIBS": libraries["fast"], "SDC_SOURCE": source, "GRADE": arguments.grade}

        modes = arguments.modes.split(",")
        if arguments.budget and "func" not in modes:
            raise CheckError("the budget is taken from the func SDC")
        stem = f"{arguments.level}_{arguments.grade}"
        written = {mode: out / f"{stem}_{mode}.sdc" for mode in modes}
        sessions = [(f"{stem}_{mode}", dict(base, MODE=mode, SDC_OUT=written[mode])) for mode in modes]
        work = Path(arguments.work or BUILD / "mode_sdc" / arguments.grade)
        run_sessions("write_mode_sdc.tcl", sessions, work, arguments.threads)

        relative = source.relative_to(PROJECT)
        for mode, path in written.items():
            if not path.is_file():
                raise CheckError(f"{path.name} was not written (log in {work})")
            path.write_text(header(arguments.level, arguments.grade, mode, relative) + plain(path.read_text()))
            print(f"{NAME}: {path}")

        if arguments.budget:
            lines = [line for line in written["func"].read_text().splitlines()
                     if line.split(" ", 1)[0] in BUDGET]
            budget = out / f"{stem}_budget.sdc"
            budget.write_text(f"# Port budgets of {arguments.level} at the {arguments.grade} grade: its clock, and the delays\n"
                              f"# and environment of its ports, taken from {written['func'].name}.\n" + "\n".join(lines) + "\n")
            print(f"{NAME}: {budget} ({len(lines)} lines)")
        return verdict(NAME, True, f"{len(written)} modes of {arguments.level} at {arguments.grade}")

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
