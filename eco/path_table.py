import os
import sys

folder = sys.argv[1]
corners = ("slow", "typ", "fast")
modes = ("func", "shift")


def read(build, mode, corner):
    path = os.path.join(folder, f"{build}_{mode}_{corner}.txt")
    if not os.path.exists(path):
        sys.exit(f"paths: {path} is missing")
    slacks = {}
    worst = None
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("net"):
        sys.exit(f"paths: {path} has no table")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "worst":
            worst = (fields[2], fields[6])
            continue
        if len(fields) < 3:
            sys.exit(f"paths: cannot read '{line}' in {path}")
        slacks[fields[0]] = (fields[1], fields[2])
    if worst is None:
        sys.exit(f"paths: {path} has no worst slack line")
    return slacks, worst


# TABLE
# One row a net and mode, with setup and hold at each corner on release 1.2 and on the revision
tables = {(build, mode, corner): read(build, mode, corner)
          for build in ("base", "revision") for mode in modes for corner in corners}
nets = sorted(set().union(*(slacks for slacks, _ in tables.values())))
header = ["Net", "Mode"] + [f"{check} {corner}" for check in ("Setup", "Hold") for corner in corners]
rows = []
negative = []
for net in nets:
    for mode in modes:
        row = [f"``{net}``", mode]
        for index, check in enumerate(("setup", "hold")):
            for corner in corners:
                before = tables[("base", mode, corner)][0].get(net, ("absent", "absent"))[index]
                after = tables[("revision", mode, corner)][0].get(net, ("absent", "absent"))[index]
                row.append(f"{before} / {after}")
                try:
                    if float(after) < 0:
                        negative.append(f"{net} {mode} {check} {corner} {after}")
                except ValueError:
                    pass
        rows.append(row)
for mode in modes:
    row = ["worst of the mode", mode]
    for index in range(2):
        for corner in corners:
            row.append(f"{tables[('base', mode, corner)][1][index]} / {tables[('revision', mode, corner)][1][index]}")
    rows.append(row)

print(".. list-table:: Slack in ns through each changed net, release 1.2 / revision")
print("   :header-rows: 1")
print()
for row in [header] + rows:
    print(f"   * - {row[0]}")
    for cell in row[1:]:
        print(f"     - {cell}")
print()

# SCAN PINS
# The revision's worst shift slack at the scan pins, for the integration notes
print(".. list-table:: Worst slack at the scan pins in shift mode (ns), revision")
print("   :header-rows: 1")
print()
print("   * - Pins\n     - Check\n     - Slow\n     - Typical\n     - Fast\n     - Worst pin (slow, typical, fast)")
pins = {}
for corner in corners:
    path = os.path.join(folder, f"revision_shift_{corner}_pins.txt")
    if not os.path.exists(path):
        sys.exit(f"paths: {path} is missing")
    with open(path) as report:
        for line in report.read().splitlines():
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"paths: cannot read '{line}' in {path}")
            pins[(fields[0], fields[1], corner)] = (fields[2], fields[3])
for group in ("inputs", "outputs"):
    for check in ("setup", "hold"):
        if any((group, check, corner) not in pins for corner in corners):
            sys.exit(f"paths: no {check} slack for the scan {group} at every corner")
        print(f"   * - scan {group}\n     - {check}")
        for corner in corners:
            print(f"     - {pins[(group, check, corner)][0]}")
        print("     - " + ", ".join(f"``{pins[(group, check, corner)][1]}``" for corner in corners))
print()
if negative:
    print("Negative slack: " + "; ".join(negative))
    sys.exit(1)
