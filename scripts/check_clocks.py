#!/usr/bin/env python3
# ==============================================================================
# check_clocks.py   Clock tree, hold buffer and SLVT targets of a level
# ==============================================================================

import argparse
import sys
from pathlib import Path

from check_support import BLOCKS, BUILD, CORNERS, GRADES, MACROS, MODES, CheckError, cell_libraries, existing, fields, \
    folder_spef, kit_lefs, layer_rc, level_sdc, parse_pairs, run_check, run_sessions, unannotated, verdict

NAME = "check_clocks"

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

INSERTION_PS = 600.0
SKEW_PS = 100.0
HOLD_AREA_SHARE = 0.08
SLVT_SHARE = 0.25


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures of a level at every corner and mode")
    parser.add_argument("level", choices=("osd_slice", "osd_top"))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="routed (or placed) DEF")
    source.add_argument("--odb", help="routed (or placed) database of the router")
    parser.add_argument("--spef", action="append", help="CORNER=PATH; without it wires are estimated")
    parser.add_argument("--parasitics", help="folder with CORNER.spef, as a sign-off run writes it")
    parser.add_argument("--block-lef", help="LEF of the slice, for the top")
    parser.add_argument("--block-lib", action="append", help="CORNER=PATH: slice timing view, for the top")
    parser.add_argument("--extra-sdc", action="append", default=[], help="constraints read after the level's")
    parser.add_argument("--no-tree", action="store_true", help="the database has no clock tree yet")
    parser.add_argument("--grade", choices=GRADES, required=True, help="speed grade of the constraints")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()

    def body():
        modes = arguments.modes.split(",")
        corners = arguments.corners.split(",")
        spefs = parse_pairs(arguments.spef, "--spef")
        if arguments.parasitics:
            for corner in corners:
                spefs[corner] = folder_spef(arguments.parasitics, corner)
        block_libs = parse_pairs(arguments.block_lib, "--block-lib")
        estimated = not spefs
        if spefs and set(spefs) != set(corners):
            raise CheckError(f"SPEF given for {sorted(spefs)}, corners are {corners}")

        sdc = [level_sdc(arguments.level)] + [existing(path) for path in arguments.extra_sdc]
        base = {"CHECK_SDC": sdc, "CHECK_BLOCKS": list(BLOCKS),
                "CHECK_MACROS": list(MACROS),
                "CHECK_LAYER_RC": layer_rc(), "CHECK_TREE": 0 if arguments.no_tree else 1,
                "GRADE": arguments.grade}
        if arguments.odb:
            base.update(CHECK_SOURCE="odb", CHECK_ODB=existing(arguments.odb))
        else:
            lefs = kit_lefs() + ([existing(arguments.block_lef)] if arguments.block_lef else [])
            base.update(CHECK_SOURCE="def", CHECK_DEF=existing(arguments.def_file), CHECK_LEFS=lefs)

        sessions = []
        for mode in modes:
            for corner in corners:
                libraries = cell_libraries(corner)
                if arguments.level == "osd_top":
                    if corner not in block_libs:
                        raise CheckError(f"the top needs --block-lib {corner}=PATH")
                    libraries.append(block_libs[corner])
                settings = dict(base, MODE=mode, CHECK_LIBS=libraries,
                                CHECK_SPEFS=["-", spefs[corner]] if spefs else ["-"])
                sessions.append((f"{mode}_{corner}", settings))
        work = Path(arguments.work or BUILD / "clocks" / arguments.grade / arguments.level)
        found = run_sessions("check_clocks.tcl", sessions, work, arguments.threads)

        # ----------------------------------------------------------------------
        # Judgement
        # ----------------------------------------------------------------------

        misses = []
        worst_insertion = worst_skew = 0.0
        print(f"{'mode':6} {'corner':6} {'sinks':>6} {'insertion':>10} {'skew':>8} {'slew':>12}")
        for label, lines in found.items():
            mode, corner = label.split("_")
            sinks = fields(lines, "CLOCK SINKS")[0]
            counts = dict(zip(sinks[0::2], (int(value) for value in sinks[1::2])))
            timed = counts["flop"] + counts["macro"] - counts["unclocked"]
            if counts["unclocked"]:
                names = ", ".join(entry[0] for entry in fields(lines, "CLOCK UNCLOCKED")[:3])
                misses.append(f"{label}: {counts['unclocked']} sinks get no clock ({names})")
            if not timed:
                misses.append(f"{label}: no clock sink with an arrival")
                continue
            insertion, latest = fields(lines, "CLOCK INSERTION")[0]
            skew, late_pin, early_pin = fields(lines, "CLOCK SKEW")[0]
            insertion = float(insertion)
            skew = float(skew)
            worst_insertion = max(worst_insertion, insertion)
            worst_skew = max(worst_skew, skew)
            if insertion > INSERTION_PS:
                misses.append(f"{label}: insertion {insertion:.1f} ps at {latest}")
            if skew > SKEW_PS:
                misses.append(f"{label}: skew {skew:.1f} ps, {late_pin} against {early_pin}")

            slew = fields(lines, "CLOCK SLEW")[0]
            slew_text = "no limit"
            if slew != ["none"]:
                worst, limit, over, pins = (float(value) for value in slew[:4])
                slew_text = f"{worst:.1f}/{limit:.0f}"
                if over:
                    misses.append(f"{label}: {int(over)} of {int(pins)} clock pins over the slew limit "
                                  f"of {limit:.0f} ps, worst {worst:.1f} at {slew[4]}")
            print(f"{mode:6} {corner:6} {timed:6d} {insertion:10.1f} {skew:8.1f} {slew_text:>12}")
            for entry in fields(lines, "CLOCK BLOCK"):
                print(f"{'':14}block clock pin {entry[1]} at {float(entry[0]):.1f} ps")

        cells, area, slvt, hold_cells, hold_area = (float(value) for value in
                                                     fields(next(iter(found.values())), "CELLS")[0])
        hold_share = hold_area / area if area else 0.0
        slvt_share = slvt / cells if cells else 0.0
        print(f"hold buffers {int(hold_cells)} cells, {hold_area:.1f} of {area:.1f} um2 ({100 * hold_share:.1f}%)")
        print(f"SLVT {int(slvt)} of {int(cells)} cells ({100 * slvt_share:.1f}%)")
        if hold_share >= HOLD_AREA_SHARE:
            misses.append(f"hold buffers take {100 * hold_share:.1f}% of cell area")
        if slvt_share > SLVT_SHARE:
            misses.append(f"SLVT cells are {100 * slvt_share:.1f}% of cells")

        misses += unannotated(found)
        for miss in misses:
            print(miss)
        note = " (parasitics estimated from placement)" if estimated else ""
        text = (f"{arguments.level} at {arguments.grade}: insertion {worst_insertion:.1f} ps, skew {worst_skew:.1f} ps, "
                f"hold buffers {100 * hold_share:.1f}%, SLVT {100 * slvt_share:.1f}%, "
                f"{len(found)} mode and corner sessions{note}")
        return verdict(NAME, not misses, text)

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
