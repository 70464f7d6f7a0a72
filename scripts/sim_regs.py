#!/usr/bin/env python3
# ==============================================================================
# sim_regs.py   Unit simulation of MAX_CYCLES in osd_regs
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_support import BUILD, PROJECT, CheckError, run_check, verdict
from sim_support import simulate

NAME = "sim_regs"
RTL = PROJECT / "rtl" / "osd_regs.sv"
BENCH = PROJECT / "tb" / "osd_regs_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="MAX_CYCLES cases on osd_regs alone")
    parser.add_argument("--rtl", default=None, help="a file in place of rtl/osd_regs.sv")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random windows")
    parser.add_argument("--work", default=None, help="scratch folder")
    arguments = parser.parse_args()

    def body():
        design = Path(arguments.rtl) if arguments.rtl else RTL
        work = Path(arguments.work or BUILD / "regs")
        text, messages, status = simulate(work, [design, BENCH], "osd_regs_tb",
                                          plusargs=[f"+seed={arguments.seed}"], timeout=60)

        for line in text.splitlines():
            if line.startswith(("PASS", "FAIL", "MISS")):
                print(line)
        errors = [line for line in (text + messages).splitlines()
                  if re.match(r"(ERROR|Error|error|FATAL)\b", line)]
        for line in errors[:5]:
            print(line)
        result = re.search(r"REGS BENCH (PASS|FAIL): (.*)", text)
        if not result:
            raise CheckError(f"simulation ended without a result, simulator exit {status} (log in {work})")
        passed = result.group(1) == "PASS" and status == 0 and not errors
        summary = result.group(2)
        if status != 0 or errors:
            summary += f", simulator exit {status} with {len(errors)} errors"
        return verdict(NAME, passed, summary)

    return run_check(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
