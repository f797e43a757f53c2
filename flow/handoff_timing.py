#!/usr/bin/env python3
# ==============================================================================
# handoff_timing.py : timing summary and worst paths of the sign-off run
# ==============================================================================

import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

MODES = ["func", "shift", "bist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
HEADER = ("mode", "corner", "check", "slack", "result", "endpoints missing", "worst path")
ITEM = re.compile(r"(-?[\d.]+) ns \(at least 0\), ([^\s;]+)(?: to ([^\s;]+))?(?:; (\d+) of (\d+) endpoints miss)?")


def fail(message):
    sys.exit(f"handoff_timing: {message}")


def paths(report):
    """Each path of a report as (endpoint, slack, text)."""
    found = []
    for block in report.read_text().split("Startpoint: ")[1:]:
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not end or not slack:
            fail(f"unreadable path in {report}")
        found.append((end.group(1).replace("\\", ""), float(slack.group(1)), "Startpoint: " + block.rstrip()))
    return found


def matching(found, end, slack):
    return [text for endpoint, value, text in found
            if (end == endpoint or end.startswith(endpoint + "/")) and abs(value - slack) < 0.001]


def report_missing(missing, odb, spef, out):
    """Report the named paths of each mode and corner in an OpenROAD session of its own."""
    sessions = {}
    for (mode, corner), lines in missing.items():
        folder = out / mode / corner
        (folder / "missing_paths.txt").write_text("\n".join(lines) + "\n")
        environment = dict(os.environ, ODB=str(odb), SDC=f"constraints/{mode}.sdc", CORNER=corner,
                           SPEF=str(spef / f"{corner}.spef"), PATHS=str(folder / "missing_paths.txt"),
                           OUT=str(folder / "missing_paths.rpt"))
        log = open(folder / "missing_paths.log", "w")
        sessions[mode, corner] = subprocess.Popen(
            ["openroad", "-exit", "-no_splash", str(pathlib.Path(__file__).with_name("handoff_paths.tcl"))],
            env=environment, stdout=log, stderr=subprocess.STDOUT)
    for (mode, corner), session in sessions.items():
        if session.wait() != 0 or not (out / mode / corner / "missing_paths.rpt").is_file():
            fail(f"the path session of {mode} at {corner} failed, see {out / mode / corner / 'missing_paths.log'}")


def main():
    if len(sys.argv) != 5:
        fail("usage: handoff_timing.py SIGNOFF_RUN ODB SPEF_DIR OUT_DIR")
    run = pathlib.Path(sys.argv[1])
    odb = pathlib.Path(sys.argv[2])
    spef = pathlib.Path(sys.argv[3])
    out = pathlib.Path(sys.argv[4])
    for path in [odb] + [spef / f"{corner}.spef" for corner in CORNERS]:
        if not path.is_file():
            fail(f"{path} does not exist")
    report_json = run / "report.json"
    if not report_json.is_file():
        fail(f"{report_json} does not exist")
    report = json.loads(report_json.read_text())
    checks = report["checks"]
    if "slack" not in checks:
        fail(f"{report_json} has no slack check")
    # Items named pending/... judge the pending list, not a timing check.
    items = {item["name"]: item for item in checks["slack"]["items"]
             if not item["name"].startswith("pending/")}

    # Reports of the sign-off run
    reports = {}
    for mode in MODES:
        for corner in CORNERS:
            for side in ["setup", "hold"]:
                source = run / "timing" / mode / corner / f"{side}.rpt"
                if not source.is_file():
                    fail(f"{source} does not exist")
                target = out / mode / corner / f"{side}.rpt"
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(source, target)
                reports[mode, corner, side] = paths(source)

    # Summary and worst path of each check
    rows = []
    wanted = []
    missing = {}
    for mode in MODES:
        for corner in CORNERS:
            names = [name for name in items if name.endswith(f"/{mode}/{corner}")]
            if not names:
                fail(f"the sign-off run has no slack items for {mode} at {corner}")
            for name in names:
                item = items[name]
                match = ITEM.match(item["text"])
                if not match:
                    fail(f"unreadable item {name}: {item['text']}")
                check = name.split("/")[0]
                slack = float(match.group(1))
                start, end = match.group(2), match.group(3)
                misses = f"{match.group(4)} of {match.group(5)}" if match.group(4) else "0"
                rows.append((mode, corner, check, f"{slack:.4f}", item["status"].upper(), misses,
                             f"{start} to {end}" if end else start))
                if check == "pulse_width":
                    continue
                if end is None:
                    fail(f"item {name} names no endpoint: {item['text']}")
                side = "hold" if check.endswith("hold") or check == "removal" else "setup"
                wanted.append((mode, corner, check, side, start, end, slack))
                if not matching(reports[mode, corner, side], end, slack):
                    missing.setdefault((mode, corner), []).append(
                        f"{'min' if side == 'hold' else 'max'} {start} {end}")

    # report_checks lists the five worst paths of each path group, so the worst
    # path of a check whose group is led by another check can be absent.
    if missing:
        report_missing(missing, odb, spef, out)
    worst = {}
    for mode, corner, check, side, start, end, slack in wanted:
        found = matching(reports[mode, corner, side], end, slack)
        source = f"{side}.rpt of the sign-off run"
        if not found and (mode, corner) in missing:
            found = matching(paths(out / mode / corner / "missing_paths.rpt"), end, slack)
            source = "handoff_paths.tcl, same libraries, parasitics and constraints"
        if not found:
            fail(f"no path of {check} in {mode} at {corner} ({start} to {end}) has the sign-off slack {slack} ns")
        worst.setdefault((mode, corner), []).append(
            f"{'=' * 78}\n{check} in {mode} at {corner}, from {source}\n{'=' * 78}\n\n{found[0]}\n")
    for (mode, corner), texts in worst.items():
        (out / mode / corner / "worst_paths.rpt").write_text("\n\n".join(texts))

    widths = [max(len(row[column]) for row in rows + [HEADER]) for column in range(len(HEADER))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [HEADER, tuple("-" * width for width in widths)] + rows]
    (out / "summary.txt").write_text(
        f"Slack in ns of every mode, corner and check of the sign-off run in {run}\n"
        f"(signoff {report.get('version', '?')}, verdict {report.get('verdict', '?')})\n\n" + "\n".join(lines) + "\n")
    failed = sum(1 for row in rows if row[4] == "FAIL")
    print(f"timing: {len(rows)} checks in {len(MODES)} modes and {len(CORNERS)} corners, {failed} failed, "
          f"{sum(len(lines) for lines in missing.values())} worst paths reported again outside sign-off")

if __name__ == "__main__":
    main()
