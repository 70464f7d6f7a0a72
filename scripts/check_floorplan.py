#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py   Placed levels against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# DEF orientations: N is R0, FN is MY, FS is MX, S is R180
# The slice outline is set for 54% of the core in cells and macros once
# routed, within one point. The placed slice lacks the clock tree, the hold
# buffers and the repairs after placement, about two points, so it is held
# two points lower.
SLICE = {
    "utilization": "total",
    "utilization_max": 0.55,
    "utilization_min": 0.53,
    "utilization_place_min": 0.51,
    "halo_x": 1.0,
    "halo_y": 0.54,
    "chains": 5,
    "chain_limit": 1500,
    "leaf_fanout": 48,
    "macros": {
        r"u_collar(\d)\.u_bank0\.u_ram[./]u_macro": "FN",
        r"u_collar(\d)\.u_bank1\.u_ram[./]u_macro": "N",
    },
    "pin_edges": {"*": "east"},
    "pin_layer": "M6",
    "clock_height": 0.5,
}

TOP = {
    "utilization": "free",
    "utilization_max": 0.50,
    "utilization_min": 0.10,
    "halo_x": 1.0,
    "halo_y": 0.54,
    "chains": 4,
    "chain_limit": 1500,
    "leaf_fanout": 48,
    "macros": {
        r"u_slice0": "N",
        r"u_slice1": "FN",
        r"u_slice2": "FS",
        r"u_slice3": "S",
        r"u_ram_matrix[./]u_macro": "N",
        r"u_ram_llr[./]u_macro": "FN",
        r"u_ram_hist[./]u_macro": "FN",
        r"u_ram_pivot[./]u_macro": "N",
    },
    "pin_edges": {"bp_*": "west", "*": "south"},
    "pin_layer": None,
    "clock_corner": 10.0,
}

LEVELS = {"osd_slice": SLICE, "osd_top": TOP}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_config(level):
    settings = {}
    for line in (PROJECT / "flow" / level / "config.mk").read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"]:
                classes[name] = " ".join(word for word in words[1:] if word != ";")
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[match.group(1)] = {
            "layers": sorted({layer[0] for layer in layers}),
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return box, components, pins, nets


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {self.level:9s}  {text}")
        if not passed:
            self.failures += 1


def pin_edge(pin, box):
    distances = {
        "west": abs(pin["x"] - box[0]),
        "south": abs(pin["y"] - box[1]),
        "east": abs(box[2] - pin["x"]),
        "north": abs(box[3] - pin["y"]),
    }
    return min(distances, key=distances.get)


def wanted_edge(name, edges):
    for pattern, edge in edges.items():
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def check_level(level, def_path, scan_path, report, stage):
    targets = LEVELS[level]
    config = read_config(level)
    limits = tomllib.loads((PROJECT / "signoff" / f"{level}.limits.toml").read_text())

    lefs = sorted(PLATFORM.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += sorted(PLATFORM.glob("lef/fakere*.lef"))
    if level == "osd_top":
        lefs += sorted(PLATFORM.glob("lef/fakeram7_*.lef"))
        lefs.append(Path(os.environ.get("SLICE_VIEWS", PROJECT / "build" / "osd_slice" / "views")) / "osd_slice.lef")
    sizes, classes = read_lef_sizes([path for path in lefs if Path(path).exists()])
    box, components, pins, nets = read_def(def_path)

    # Outline
    die = [float(value) for value in config["DIE_AREA"].split()]
    core = [float(value) for value in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(die, box)),
                 f"die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um as the flow sets it")

    # Utilization
    unknown = {c["master"] for c in components.values() if c["master"] not in sizes}
    report.check(not unknown, f"every master has a LEF size ({len(unknown)} unknown)")
    # The slice is held to its total utilization, the top to the cell density
    # of the area that the slices and memories leave free. Taps, fill and decap are left out.
    def area(cell):
        width, height = sizes.get(cell["master"], (0.0, 0.0))
        return width * height
    physical = ("CORE SPACER", "CORE WELLTAP")
    macro_area = sum(area(c) for c in components.values() if classes.get(c["master"]) == "BLOCK")
    cell_area = sum(area(c) for c in components.values()
                    if classes.get(c["master"]) not in ("BLOCK",) + physical)
    if targets["utilization"] == "total":
        utilization = (cell_area + macro_area) / core_area
    else:
        utilization = cell_area / (core_area - macro_area)
    low = targets["utilization_min"]
    if stage == "place":
        low = targets.get("utilization_place_min", low)
    report.check(low <= utilization <= targets["utilization_max"],
                 f"{targets['utilization']} utilization {100 * utilization:.1f}% of the core "
                 f"({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros) within "
                 f"{100 * low:.0f} to {100 * targets['utilization_max']:.0f}% at {stage}")

    # Macros and orientation
    macros = {name: c for name, c in components.items() if classes.get(c["master"]) == "BLOCK"}
    for pattern, orient in targets["macros"].items():
        found = [name for name in macros if re.fullmatch(pattern, name)]
        report.check(bool(found), f"macros matching {pattern} are present ({len(found)})")
        for name in found:
            macro = macros[name]
            report.check(macro["orient"] == orient and macro["status"] in ("FIXED", "FIRM"),
                         f"{name} is {macro['status']} {macro['orient']}, planned fixed {orient}")
    for name, macro in macros.items():
        width, height = sizes[macro["master"]]
        inside = (macro["x"] >= core[0] - 1e-6 and macro["y"] >= core[1] - 1e-6 and
                  macro["x"] + width <= core[2] + 1e-6 and macro["y"] + height <= core[3] + 1e-6)
        report.check(inside, f"{name} lies inside the core")

    # Keep-outs: no cell inside a macro or its halo
    halo_x, halo_y = targets["halo_x"], targets["halo_y"]
    boxes = []
    for macro in macros.values():
        width, height = sizes[macro["master"]]
        boxes.append((macro["x"] - halo_x, macro["y"] - halo_y,
                      macro["x"] + width + halo_x, macro["y"] + height + halo_y))
    intruders = []
    for name, cell in components.items():
        if name in macros or cell["x"] is None or cell["master"] not in sizes:
            continue
        width, height = sizes[cell["master"]]
        for left, bottom, right, top in boxes:
            if (cell["x"] < right - 1e-6 and cell["x"] + width > left + 1e-6 and
                    cell["y"] < top - 1e-6 and cell["y"] + height > bottom + 1e-6):
                intruders.append(name)
                break
    report.check(not intruders, f"no cell inside a macro halo of {halo_x} x {halo_y} um "
                 f"({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # Pin sides and layers
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = [name for name, pin in signal_pins.items()
                 if pin["x"] is None or pin_edge(pin, box) != wanted_edge(name, targets["pin_edges"])]
    report.check(not misplaced, f"{len(signal_pins)} signal pins on their planned edges "
                 f"({len(misplaced)} off{': ' + misplaced[0] if misplaced else ''})")
    if targets["pin_layer"]:
        wrong = [name for name, pin in signal_pins.items() if pin["layers"] != [targets["pin_layer"]]]
        report.check(not wrong, f"signal pins on {targets['pin_layer']} ({len(wrong)} not)")
    clock = pins.get("clk")
    if clock and "clock_height" in targets:
        middle = box[1] + targets["clock_height"] * (box[3] - box[1])
        report.check(abs(clock["y"] - middle) < 1.0, f"clk at mid-height ({clock['y']:.2f} um)")
    if clock and "clock_corner" in targets:
        report.check(clock["x"] - box[0] < targets["clock_corner"] and pin_edge(clock, box) == "south",
                     f"clk at the southwest corner ({clock['x']:.2f}, {clock['y']:.2f} um)")

    # Routing layers against the locked limits
    order = [f"M{i}" for i in range(1, 10)]
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report.check(order.index(config["MAX_ROUTING_LAYER"]) <= order.index(top_layer),
                 f"routing to {config['MAX_ROUTING_LAYER']}, limit {top_layer}")
    high = [name for name, pin in signal_pins.items()
            if any(order.index(layer) > order.index(top_layer) for layer in pin["layers"])]
    report.check(not high, f"no signal pin above {top_layer}")
    supply_layers = sorted({layer for pin in pins.values() if pin["use"] in ("POWER", "GROUND")
                            for layer in pin["layers"]})
    report.check(supply_layers == [supply_layer], f"supply pins on {supply_layers}, limit {supply_layer}")

    # Scan chains
    flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    plain = [name for name, c in components.items() if re.match(r"DFF|DHL|DLL", c["master"])]
    report.check(not plain, f"every register is a scan flop ({len(plain)} plain)")
    if not Path(scan_path).exists():
        report.check(False, f"scan description {scan_path} exists")
        return
    chains = json.loads(Path(scan_path).read_text())["chains"]
    report.check(len(chains) == targets["chains"], f"{len(chains)} chains, planned {targets['chains']}")
    stitched = [cell for chain in chains for cell in chain["cells"]]
    report.check(len(stitched) == len(set(stitched)) and set(stitched) == flops,
                 f"{len(stitched)} chained flops, {len(flops)} scan flops placed, each once")
    report.check(max(chain["length"] for chain in chains) <= targets["chain_limit"],
                 f"longest chain {max(chain['length'] for chain in chains)}, limit {targets['chain_limit']}")

    # Trace each chain through buffers in the netlist
    driver_of = {}
    loads_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master", "")
            if pin in ("Y", "QN", "GCLK"):
                driver_of[net] = (inst, pin, master)
            loads_of.setdefault(net, []).append((inst, pin, master))
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    # Repair buffers nets with buffers and with inverter pairs
    def source(net):
        inverted = False
        while net in driver_of and re.match(r"BUF|HB|INV", driver_of[net][2]):
            inverted ^= driver_of[net][2].startswith("INV")
            net = net_of.get((driver_of[net][0], "A"))
        return None if inverted else net

    broken = []
    for chain in chains:
        previous = net_of.get(("PIN", chain["scan_in"]))
        for cell in chain["cells"]:
            if source(net_of.get((cell, "SI"))) != previous:
                broken.append(f"chain {chain['chain']} at {cell}")
                break
            previous = net_of.get((cell, "QN"))
        else:
            if source(net_of.get(("PIN", chain["scan_out"]))) != previous:
                broken.append(f"chain {chain['chain']} at its scan output")
    report.check(not broken, f"chains traced from scan_in to scan_out ({', '.join(broken[:3]) or 'all whole'})")

    enable = net_of.get(("PIN", "scan_en"))
    wide = [net for net, terms in nets.items()
            if sum(1 for _, pin in terms if pin == "SE") > targets["leaf_fanout"]]
    report.check(not wide, f"no scan enable net drives over {targets['leaf_fanout']} SE pins")
    off_tree = [name for name in flops if source(net_of.get((name, "SE"))) != enable]
    gates = [name for name, c in components.items() if c["master"].startswith("ICG")]
    off_tree += [name for name in gates if source(net_of.get((name, "SE"))) != enable]
    report.check(not off_tree, f"scan flops and {len(gates)} clock gates take SE from scan_en "
                 f"({len(off_tree)} not)")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="osd_slice")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--scan")
    parser.add_argument("--stage", choices=["place", "final"], default="place")
    args = parser.parse_args()

    level = args.level
    def_path = args.def_path or PROJECT / "build" / level / args.stage / f"{level}.def"
    scan_path = args.scan or PROJECT / "build" / level / "scan" / f"{level}_scan.json"
    report = Report(level)
    if not Path(def_path).exists():
        report.check(False, f"placed design {def_path} exists")
    else:
        check_level(level, def_path, scan_path, report, args.stage)
    print(f"{level}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
