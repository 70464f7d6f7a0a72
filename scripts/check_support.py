# ==============================================================================
# check_support.py   Shared parts of the timing and clock checks
# ==============================================================================

import os
import shlex
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SCRIPTS = PROJECT / "scripts"
BUILD = PROJECT / "build" / "checks"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

MODES = ("func", "bist", "shift")
GRADES = ("850mhz", "1ghz")
CORNERS = {"slow": "SS", "fast": "FF"}
MACROS = ("fakeregfile_64x64", "fakeram7_2048x39", "fakeram7_256x32", "fakeram7_64x21")
BLOCKS = ("osd_slice",)
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")


class CheckError(Exception):
    pass


def verdict(name, passed, text):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {text}")
    return 0 if passed else 1


def run_check(name, body):
    try:
        return body()
    except CheckError as error:
        return verdict(name, False, str(error))


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"cannot read {path}")
    return path.resolve()


# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

def cell_libraries(corner):
    code = CORNERS[corner]
    folder = PLATFORM / "lib" / "NLDM"
    names = []
    for flavour in ("RVT", "LVT", "SLVT"):
        names += [f"asap7sc7p5t_AO_{flavour}_{code}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{flavour}_{code}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{flavour}_{code}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{flavour}_{code}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{flavour}_{code}_nldm_220123.lib"]
    # The memories have one view, which serves both corners
    names += [f"{macro}.lib" for macro in MACROS]
    return [existing(folder / name) for name in names]


def kit_lefs():
    folder = PLATFORM / "lef"
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    names += [f"{macro}.lef" for macro in MACROS]
    return [existing(folder / name) for name in names]


def layer_rc():
    return existing(PLATFORM / "setRC.tcl")


def level_sdc(level):
    return existing(PROJECT / "flow" / level / f"{level}.sdc")


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def folder_spef(folder, corner):
    """A corner's SPEF in a sign-off run's parasitics folder, which names
    corners by their library code (SS, FF)."""
    for name in (CORNERS[corner], corner):
        path = Path(folder) / f"{name}.spef"
        if path.is_file():
            return path.resolve()
    raise CheckError(f"no SPEF for corner {corner} in {folder}")


def parse_pairs(values, what):
    """NAME=PATH pairs of the command line, as a dict."""
    pairs = {}
    for value in values or []:
        name, _, path = value.partition("=")
        if not path:
            raise CheckError(f"{what} wants NAME=PATH, not {value}")
        pairs[name] = existing(path)
    return pairs


def run_sessions(script, sessions, work, threads):
    """Run one layout-shell session for each (label, settings) and return
    {label: lines}. The shell command comes from LAYOUT_SHELL, which the make
    include sets; the script path is added at its end."""
    command = os.environ.get("LAYOUT_SHELL", "").strip()
    if not command:
        raise CheckError("LAYOUT_SHELL is not set (the layout shell command of the make include)")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)

    def one(entry):
        label, settings = entry
        environment = dict(os.environ)
        environment.update({key: " ".join(str(item) for item in value) if isinstance(value, (list, tuple))
                            else str(value) for key, value in settings.items()})
        words = shlex.split(command) + [str(SCRIPTS / script)]
        log = work / f"{label}.log"
        (work / f"{label}.cmd").write_text(
            "".join(f"export {key}={shlex.quote(environment[key])}\n" for key in sorted(settings))
            + shlex.join(words) + "\n")
        try:
            result = subprocess.run(words, cwd=work, env=environment, capture_output=True, text=True,
                                    timeout=7200)
        except subprocess.TimeoutExpired:
            return label, None, "ran past two hours"
        except OSError as error:
            return label, None, f"did not start: {error}"
        log.write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        errors = [line for line in lines if line.startswith("CHECK ERROR")]
        if errors:
            return label, None, errors[0][len("CHECK ERROR "):]
        if "CHECK DONE" not in lines:
            tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-2:])
            return label, None, f"ended early (exit {result.returncode}): {tail}"
        return label, lines, ""

    with ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
        results = list(pool.map(one, sessions))
    found = {}
    for label, lines, problem in results:
        if lines is None:
            raise CheckError(f"session {label}: {problem} (log in {work})")
        found[label] = lines
    return found


def unannotated(found):
    """Misses for sessions that left loaded nets without parasitics."""
    misses = []
    for label, lines in found.items():
        for entry in fields(lines, "PARASITICS unannotated"):
            if int(entry[0]):
                misses.append(f"{label}: {entry[0]} loaded nets have no parasitics, such as {' '.join(entry[1:])}")
    return misses


def fields(lines, tag):
    """Words after TAG on each line that starts with it."""
    size = len(tag.split())
    return [line.split()[size:] for line in lines if line.split()[:size] == tag.split()]
