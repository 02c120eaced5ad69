#!/usr/bin/env python3
import json
import sys
from pathlib import Path

SCALE = 1.25
LIMIT_PCT = 2.0


def fail(message):
    print(f"IR: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_ir.py build/signoff/NAME/report.json")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} cannot be read: {error}")

    # The sign-off drop is taken at the workload's power, and static drop scales with current
    status = report.get("checks", {}).get("ir", {}).get("status")
    drop = report.get("figures", {}).get("ir_drop_pct")
    if status is None or drop is None:
        fail(f"{path} has no ir check or no ir_drop_pct")
    scaled = SCALE * float(drop)
    line = f"{scaled:.2f}% at {SCALE:g} x the workload's power ({float(drop):.2f}% at the workload), limit {LIMIT_PCT:g}%"
    if scaled > LIMIT_PCT:
        fail(line)
    print(f"IR: PASS {line}")


if __name__ == "__main__":
    main()
