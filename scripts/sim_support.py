# ==============================================================================
# sim_support.py   Shared parts of the simulation checks
# ==============================================================================

import json
import os
import re
import shlex
import subprocess
from pathlib import Path

from check_support import BUILD, PLATFORM, PROJECT, CheckError

CELL_MODELS = PLATFORM / "verilog" / "stdcell"
MACRO_MODELS = sorted((PROJECT / "tb" / "macros").glob("*.sv"))
FLAVOURS = ("R", "L", "SL")


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

def design_files(level):
    path = PROJECT / "designs" / f"{level}.json"
    if not path.is_file():
        raise CheckError(f"no design description {path}")
    design = json.loads(path.read_text())
    return [PROJECT / name for name in design["files"]]


def cell_models():
    # The kit has models of the RVT cells alone. The LVT and SLVT cells work
    # alike, so renamed copies of the same models stand in for them, written
    # under build/ and never kept.
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise CheckError(f"no cell models in {CELL_MODELS}")
    folder = BUILD / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    models = list(sources) + [CELL_MODELS / "empty.v"]
    for flavour in FLAVOURS[1:]:
        for source in sources:
            target = folder / source.name.replace("_RVT_", f"_{flavour}VT_")
            if not target.exists() or target.stat().st_mtime < source.stat().st_mtime:
                text = source.read_text()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                target.write_text(text)
            models.append(target)
    empty = folder / "empty_flavours.v"
    text = CELL_MODELS.joinpath("empty.v").read_text()
    empty.write_text("".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                             for flavour in FLAVOURS[1:]))
    models.append(empty)
    return models


def require(paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"cannot read {path}")


# ------------------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------------------

def simulate(work, files, top, plusargs=(), log_name="run.log", timeout=3600):
    """Run one four-state simulation.

    The command comes from SIMULATE, which the make include sets, with
    {files} for a file list and {top} for the bench module. Returns the
    bench's printed text, the simulator's messages and the exit status.
    """
    template = os.environ.get("SIMULATE", "").strip()
    if not template:
        raise CheckError("SIMULATE is not set (the simulator command of the make include)")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    require(files)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    command = shlex.split(template.format(files=file_list, top=top)) + list(plusargs)
    (work / f"{log_name}.cmd").write_text(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation of {top} ran past {timeout} s")
    except OSError as error:
        raise CheckError(f"simulator did not start: {error}")
    (work / log_name).write_text(result.stdout + result.stderr)
    if result.returncode != 0 and not result.stdout.strip():
        tail = " | ".join(result.stderr.strip().splitlines()[-3:])
        raise CheckError(f"simulator exit {result.returncode}: {tail}")
    return result.stdout, result.stderr, result.returncode


# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------

def module_ports(netlist, module):
    """Directions and widths of a netlist module's ports, in order."""
    text = Path(netlist).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"module {module} not found in {netlist}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?"
                             r"(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CheckError(f"no ports read for {module} in {netlist}")
    return ports


def block_sources(netlist, given=()):
    """RTL of hardened blocks that a netlist instantiates but does not define.

    A block whose netlist is given is left out. Kit cells and macros have
    models of their own.
    """
    text = Path(netlist).read_text()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for path in given:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    used = set(re.findall(r"^\s*(\w+)\s+\\?[\w.\[\]$]+\s*\(", text, re.M))
    files = []
    for name in sorted(used - defined):
        if (PROJECT / "designs" / f"{name}.json").is_file():
            files += design_files(name)
    return files
