#!/usr/bin/env python3
# ==============================================================================
# handoff_inputs.py : hand-off inputs against the signed-off files
# ==============================================================================

import hashlib
import json
import pathlib
import sys


def fail(message):
    sys.exit(f"handoff_inputs: {message}")


def main():
    if len(sys.argv) < 3:
        fail("usage: handoff_inputs.py SIGNOFF_RUN FILE...")
    report_json = pathlib.Path(sys.argv[1]) / "report.json"
    if not report_json.is_file():
        fail(f"{report_json} does not exist")
    report = json.loads(report_json.read_text())
    recorded = report.get("inputs", {})

    # Files are matched to the sign-off record by path, and otherwise by name,
    # so a copy of the signed-off database passes wherever it lies. An ECO's
    # record holds its frozen start database under the same name.
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            fail(f"{path} does not exist")
        matches = [key for key in recorded if pathlib.PurePath(key) == pathlib.PurePath(name)]
        if not matches:
            matches = [key for key in recorded if pathlib.PurePath(key).name == path.name]
        if len(matches) != 1:
            fail(f"the sign-off run records {len(matches)} inputs named {path.name}")
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
        if digest.hexdigest() != recorded[matches[0]]:
            fail(f"{path} is not the file that sign-off checked as {matches[0]}")
        print(f"signed off  {path}  {digest.hexdigest()[:16]}")
    print(f"sign-off run {report_json.parent}: signoff {report.get('version')}, verdict {report.get('verdict')}")


if __name__ == "__main__":
    main()
