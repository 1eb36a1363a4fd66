#!/usr/bin/env python3
# ==========================================================================
# check_stage_inputs.py: stage stamps list the shift constraints
# ==========================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

SHIFT_CALL = re.compile(r"^\s*(flow_shift_scenes|flow_read_modes)\b", re.M)
STAGE_SCRIPT = re.compile(r"^flow/(npa_part|npa_top)/\w+\.tcl$")


def stamp_rules(makefile):
    """Prerequisites of every stamp, from make's database"""
    run = subprocess.run(["make", "-pRrq", "-f", makefile, "check-stage-inputs-no-such-target"],
                         capture_output=True, text=True)
    rules = {}
    for line in run.stdout.splitlines():
        if line.startswith("#") or "$(" in line:
            continue
        match = re.match(r"^(\S+\.stamp):(?!=)\s*(.*)$", line)
        if match:
            rules[match.group(1)] = match.group(2).split()
    return rules


def reads_shift(script, cache={}):
    if script not in cache:
        cache[script] = bool(SHIFT_CALL.search(Path(script).read_text()))
    return cache[script]


def main():
    parser = argparse.ArgumentParser(description="Check that each stage that times shift mode lists its constraints.")
    parser.add_argument("--makefile", default="Makefile")
    args = parser.parse_args()

    rules = stamp_rules(args.makefile)
    if not rules:
        sys.exit(f"check_stage_inputs: no stamp rule read from {args.makefile}")

    checked = 0
    missing = []
    for stamp, inputs in sorted(rules.items()):
        levels = {STAGE_SCRIPT.match(path).group(1) for path in inputs
                  if STAGE_SCRIPT.match(path) and reads_shift(path)}
        for level in sorted(levels):
            checked += 1
            if f"constraints/{level}_shift.sdc" not in inputs:
                missing.append(f"{stamp}: no constraints/{level}_shift.sdc")

    if not checked:
        sys.exit("check_stage_inputs: no stage reads the shift constraints, so nothing was checked")
    for line in missing:
        print(line)
    print(f"{checked} stages time shift mode, {checked - len(missing)} list its constraints")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
