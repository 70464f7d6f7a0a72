#!/usr/bin/env python3
# ==============================================================================
# sim_reset_x.py   Four-state reset simulation of osd_top
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_support import BUILD, CheckError, run_check, verdict
from sim_support import MACRO_MODELS, cell_models, design_files, simulate

NAME = "sim_reset_x"
BENCH = Path(__file__).resolve().parent / "sim_reset_x.sv"


def main():
    parser = argparse.ArgumentParser(description="Control outputs of osd_top after reset from unknown")
    parser.add_argument("--rtl", nargs="+", help="design files in place of the RTL of osd_top")
    parser.add_argument("--work", default=None, help="scratch folder")
    arguments = parser.parse_args()

    def body():
        design = [Path(name) for name in arguments.rtl] if arguments.rtl else design_files("osd_top")
        work = Path(arguments.work or BUILD / "reset_x")
        files = cell_models() + MACRO_MODELS + design + [BENCH]
        text, messages, status = simulate(work, files, "reset_x_tb")

        for line in text.splitlines():
            if line.startswith(("MISS", "UNKNOWN", "reset ended")):
                print(line)
        errors = [line for line in (text + messages).splitlines() if re.match(r"(ERROR|Error|error)\b", line)]
        for line in errors[:5]:
            print(line)
        result = re.search(r"RESET X (PASS|FAIL): (\d+) misses over (\d+) cycles", text)
        if not result:
            raise CheckError(f"simulation ended without a result (log in {work})")
        passed = result.group(1) == "PASS" and status == 0 and not errors
        summary = f"{result.group(2)} unknown or early outputs over {result.group(3)} cycles after reset"
        if status != 0 or errors:
            summary += f", simulator exit {status} with {len(errors)} errors"
        return verdict(NAME, passed, summary)

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
