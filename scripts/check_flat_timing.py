#!/usr/bin/env python3
# ==============================================================================
# check_flat_timing.py   Setup, hold and clock across both levels
# ==============================================================================

import argparse
import sys
from pathlib import Path

from check_support import BUILD, CORNERS, GRADES, MACROS, MODES, SLICES, CheckError, cell_libraries, existing, \
    fields, folder_spef, kit_lefs, layer_rc, level_sdc, parse_pairs, run_check, run_sessions, unannotated, verdict

NAME = "check_flat_timing"
INSERTION_PS = 600.0
SKEW_PS = 100.0


def spef_set(pairs, folder, corners, what):
    found = parse_pairs(pairs, what)
    if folder:
        for corner in corners:
            found[corner] = folder_spef(folder, corner)
    missing = [corner for corner in corners if corner not in found]
    if missing:
        raise CheckError(f"no {what[2:]} for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Flat timing of osd_top with every slice copy")
    parser.add_argument("top_netlist", help="final netlist of the top")
    parser.add_argument("slice_netlist", help="final netlist of the slice")
    parser.add_argument("--top-spef", action="append", help="CORNER=PATH")
    parser.add_argument("--slice-spef", action="append", help="CORNER=PATH")
    parser.add_argument("--top-parasitics", help="folder with CORNER.spef of the top")
    parser.add_argument("--slice-parasitics", help="folder with CORNER.spef of the slice")
    parser.add_argument("--grade", choices=GRADES, required=True, help="speed grade of the constraints")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()

    def body():
        modes = arguments.modes.split(",")
        corners = arguments.corners.split(",")
        top_spefs = spef_set(arguments.top_spef, arguments.top_parasitics, corners, "--top-spef")
        slice_spefs = spef_set(arguments.slice_spef, arguments.slice_parasitics, corners, "--slice-spef")
        base = {"CHECK_SOURCE": "netlist", "CHECK_TOP": "osd_top", "CHECK_LEFS": kit_lefs(),
                "CHECK_NETLISTS": [existing(arguments.top_netlist), existing(arguments.slice_netlist)],
                "CHECK_SDC": [level_sdc("osd_top")], "CHECK_MACROS": list(MACROS), "CHECK_BLOCKS": "none",
                "CHECK_TYPICAL_ONLY": [f"*/{macro}" for macro in MACROS], "CHECK_LAYER_RC": layer_rc(), "GRADE": arguments.grade}
        sessions = []
        for mode in modes:
            for corner in corners:
                spefs = ["-", top_spefs[corner]]
                for instance in SLICES:
                    spefs += [instance, slice_spefs[corner]]
                sessions.append((f"{mode}_{corner}", dict(base, MODE=mode, CHECK_LIBS=cell_libraries(corner),
                                                          CHECK_SPEFS=spefs)))
        work = Path(arguments.work or BUILD / "flat_timing" / arguments.grade)
        found = run_sessions("check_flat_timing.tcl", sessions, work, arguments.threads)

        misses = []
        worst = {"setup": float("inf"), "hold": float("inf")}
        worst_insertion = worst_skew = 0.0
        print(f"{'mode':6} {'corner':6} {'setup':>9} {'tns':>10} {'hold':>9} {'tns':>10} {'sinks':>6} "
              f"{'insertion':>10} {'skew':>8}")
        for label, lines in found.items():
            mode, corner = label.split("_")
            row = {}
            for entry in fields(lines, "FLAT SLACK"):
                check, slack, total, count = entry[0], float(entry[1]), float(entry[2]), int(entry[3])
                row[check] = (slack, total)
                worst[check] = min(worst[check], slack)
                if count:
                    misses.append(f"{label}: {count} {check} endpoints miss, worst {slack:.1f} ps, "
                                  f"{' to '.join(entry[4:6])}")
            if set(row) != {"setup", "hold"}:
                misses.append(f"{label}: slack not reported")
                continue
            sinks = fields(lines, "CLOCK SINKS")[0]
            counts = dict(zip(sinks[0::2], (int(value) for value in sinks[1::2])))
            timed = counts["flop"] + counts["macro"] - counts["unclocked"]
            if counts["unclocked"]:
                misses.append(f"{label}: {counts['unclocked']} sinks get no clock")
            if not timed:
                misses.append(f"{label}: no clock sink with an arrival")
                continue
            insertion, latest = fields(lines, "CLOCK INSERTION")[0]
            skew, late_pin, early_pin = fields(lines, "CLOCK SKEW")[0]
            insertion, skew = float(insertion), float(skew)
            worst_insertion = max(worst_insertion, insertion)
            worst_skew = max(worst_skew, skew)
            if insertion > INSERTION_PS:
                misses.append(f"{label}: insertion {insertion:.1f} ps at {latest}")
            if skew > SKEW_PS:
                misses.append(f"{label}: skew {skew:.1f} ps, {late_pin} against {early_pin}")
            print(f"{mode:6} {corner:6} {row['setup'][0]:9.1f} {row['setup'][1]:10.1f} {row['hold'][0]:9.1f} "
                  f"{row['hold'][1]:10.1f} {timed:6d} {insertion:10.1f} {skew:8.1f}")

        misses += unannotated(found)
        for miss in misses:
            print(miss)
        spefs = sorted({path.name for path in list(top_spefs.values()) + list(slice_spefs.values())})
        text = (f"at {arguments.grade}: setup {worst['setup']:.1f} ps, hold {worst['hold']:.1f} ps, insertion {worst_insertion:.1f} ps, "
                f"skew {worst_skew:.1f} ps over {len(found)} mode and corner sessions "
                f"(parasitics {', '.join(spefs)})")
        return verdict(NAME, not misses, text)

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
