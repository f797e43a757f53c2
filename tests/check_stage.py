#!/usr/bin/env python3
# ==============================================================================
# check_stage.py : post-route stage figures against the sign-off run
# ==============================================================================

"""Usage: check_stage.py ECO_LOG REPORT_JSON [TOLERANCE_NS]

Compares the post-route stage's worst setup at the slow corner and worst hold
at the fast corner of each mode, read after its last route (FLW-0970 lines
labelled 'after eco'), with the sign-off run's figures for the same mode and
corner. Each must agree within the tolerance (default 0.020 ns).
"""

import json
import re
import sys

MODES = ("func", "shift", "bist")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LINE = re.compile(r"FLW-0970\] after eco\s+(\w+)_(slow|fast)\s+setup\s+(\S+) ns\s+hold\s+(\S+) ns")


def fail_setup(message):
    print(f"FAIL  setup                {message}")
    sys.exit(2)


def main():
    if len(sys.argv) not in (3, 4):
        fail_setup(__doc__.splitlines()[0])
    log_name, report_name = sys.argv[1:3]
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 0.020

    stage = {}
    try:
        with open(log_name) as log:
            for line in log:
                if "FLW-0970] after eco" not in line:
                    continue
                found = LINE.search(line)
                if not found:
                    fail_setup(f"unread stage line: {line.strip()}")
                mode, corner, setup, hold = found.groups()
                stage[(mode, corner)] = (float(setup), float(hold))
    except OSError as error:
        fail_setup(str(error))
    try:
        with open(report_name) as report:
            figures = json.load(report)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail_setup(f"{report_name}: {error}")

    failed = False
    for mode in MODES:
        for check, corner, index in (("setup", "slow", 0), ("hold", "fast", 1)):
            item = f"{check}/{mode}/{corner}"
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if (mode, corner) not in stage:
                print(f"FAIL  {item:<20} no figure of the stage after its last route")
                failed = True
                continue
            if key not in figures:
                print(f"FAIL  {item:<20} no sign-off figure {key}")
                failed = True
                continue
            ours = stage[(mode, corner)][index]
            theirs = figures[key]
            step = ours - theirs
            verdict = "PASS" if abs(step) <= tolerance else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict}  {item:<20} stage {ours:+.3f} ns, sign-off {theirs:+.3f} ns, "
                  f"step {step * 1000:+.0f} ps (at most {tolerance * 1000:.0f})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
