#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import types
from pathlib import Path

import power_baseline as baseline

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift", "bist"]
GATE_CELL = "sg13g2_slgcp_1"
BANK_BINS = [(1, 7), (8, 15), (16, 31), (32, 63), (64, None)]


def fail(message):
    print(f"release_compare: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"release_compare: {message}", flush=True)


def need(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    return path


# A figure that could not be read keeps its reason and is never taken as zero
class NotRead:
    def __init__(self, reason):
        self.reason = reason

    def __str__(self):
        return f"not read ({self.reason})"


# Several counts in one cell, as buffers by drive, each with an optional detail
class Parts(dict):
    separator = " "


def numeric(value):
    if isinstance(value, tuple):
        value = value[0]
    return value if isinstance(value, (int, float)) and not isinstance(value, bool) else None


# FIGURES OF REPORT.JSON
def figure(side, name):
    value = side.report.get(name)
    if not isinstance(value, (int, float)):
        return NotRead(f"{side.run}'s report.json has no {name}")
    return value


# TIMING REPORTS
# Paths of setup.rpt and hold.rpt
def read_paths(path):
    paths = []
    current = None
    previous = ""
    for index, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "end": None, "group": None, "end_pin": None, "slack": None}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):].strip()
        elif line.strip().endswith("data arrival time") and current["end_pin"] is None:
            match = re.search(r"[v^] (\S+) \(", previous)
            if not match:
                fail(f"{path}:{index - 1}: unparsed line: {previous}")
            current["end_pin"] = match.group(1)
        elif "slack (" in line:
            match = re.fullmatch(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if not match:
                fail(f"{path}:{index}: unparsed line: {line}")
            current["slack"] = float(match.group(1))
        if line.strip():
            previous = line
    if not paths:
        fail(f"{path} reports no path")
    for item in paths:
        if None in item.values():
            fail(f"{path}: the path from {item['start']} is incomplete")
    return paths


def short_pin(name):
    return re.sub(r"\$_[A-Z0-9_]+_(?=/|$)", "", name)


def worst_path(side, mode, corner, kind):
    path = side.signoff / f"timing/{mode}/{corner}/{kind}.rpt"
    paths = read_paths(path)
    worst = min(paths, key=lambda item: item["slack"])
    name = f"{kind}_slack_{mode}_{corner}_ns"
    reported = side.report.get(name)
    if isinstance(reported, (int, float)) and abs(reported - worst["slack"]) > 0.0006:
        fail(f"{path}: the worst path's slack {worst['slack']:.4f} ns is not report.json's {name} {reported:.4f}")
    start = short_pin(worst["start"])
    return (worst["slack"], f"``{start}`` to ``{short_pin(worst['end_pin'])}``, {worst['group']}")


# Gate enables from the sign-off's slack of every endpoint
def gate_slacks(side, corner):
    gates = {name for name, cell in side.layout["cells"].items() if cell["master"] == GATE_CELL}
    path = side.signoff / f"timing/func/{corner}/sta.tsv"
    found = {"setup": {}, "hold": {}}
    with open(need(path)) as stream:
        for index, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{index}: unparsed line: {line.strip()}")
            if fields[2] not in found or not fields[5].endswith("/GATE"):
                continue
            instance = baseline.clean(fields[5][:-len("/GATE")])
            if instance not in gates:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{index}: unparsed line: {line.strip()}")
            if instance not in found[fields[2]] or slack < found[fields[2]][instance][0]:
                found[fields[2]][instance] = (slack, fields[6])
    result = {}
    for check, slacks in found.items():
        missing = sorted(gates - set(slacks))
        if missing:
            fail(f"{path} gives no {check} slack at {len(missing)} of {len(gates)} {GATE_CELL} GATE pins, "
                 f"as {missing[0]}")
        for kind, members in (("RTL", [name for name in gates if not baseline.is_synthesis_gate(name)]),
                              ("synthesis", [name for name in gates if baseline.is_synthesis_gate(name)])):
            if not members:
                result[(check, kind)] = NotRead(f"{side.run} has no {kind} gate")
                continue
            instance = min(members, key=lambda name: slacks[name][0])
            slack, start = slacks[instance]
            result[(check, kind)] = (slack, f"``{short_pin(instance)}`` from ``{short_pin(start)}``")
    return result


# FLOW FILES
# Views and their checks in one row
def read_runtime(folder):
    stages = collections.OrderedDict()
    path = folder / "runtime.txt"
    for index, line in enumerate(need(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"(\w+)\s+(\d+(?:\.\d+)?) s", line.strip())
        if not match:
            fail(f"{path}:{index}: unparsed line: {line}")
        stage = match.group(1)
        if re.fullmatch(r"views|check_\w+|model_\w+", stage):
            stage = "views, models and their checks"
        entry = stages.setdefault(stage, [0.0, 0])
        entry[0] += float(match.group(2))
        entry[1] += 1
    return stages


def read_clock_gates(side):
    path = side.build / "synth_clock_gates.txt"
    if not path.is_file():
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["gate", "registers", "first_register", "scan_enable"]:
        fail(f"{path}: unexpected header {lines[:1]}")
    gates = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[1].isdigit():
            fail(f"{path}:{index}: unparsed line: {line}")
        gates[fields[0]] = int(fields[1])
    return gates


def read_power_recovery(side):
    path = side.build / "power_recovery.log"
    if not path.is_file():
        stages = read_runtime(side.build)
        if "power_recovery" in stages:
            fail(f"{side.build} ran power_recovery but holds no power_recovery.log")
        return NotRead(f"{side.run}'s flow has no power recovery stage")
    resized = re.findall(r"^power recovery: (\d+) cells sized down$", path.read_text(), re.M)
    if len(resized) != 1:
        fail(f"{path}: {len(resized)} lines of cells sized down, not one")
    return int(resized[0])


def read_em(side):
    path = side.build / "checks/em/em_summary.txt"
    if not path.is_file():
        return NotRead(f"no checks/em in {side.run}'s build"), NotRead(f"no checks/em in {side.run}'s build")
    text = path.read_text()
    worst = None
    rows = 0
    inside = False
    for index, line in enumerate(text.splitlines(), 1):
        if line.startswith("Layer "):
            inside = True
            continue
        if inside:
            if not line.strip():
                break
            match = re.fullmatch(r"(\w+)\s+\S+\s+mA/(?:um|cut)\s+\S+\s+mA/(?:um|cut)\s+\d+\s+(\d+\.\d+)%", line.strip())
            if not match:
                fail(f"{path}:{index}: unparsed line: {line}")
            rows += 1
            if worst is None or float(match.group(2)) > worst[0]:
                worst = (float(match.group(2)), match.group(1))
    if not rows:
        fail(f"{path} holds no layer table")
    trunk_log = need(path.parent / "trunk.log")
    trunk = re.findall(r"^trunk: (?:PASS|FAIL) .*C V f (\d+\.\d+) mA at 1\.25 x against (\d+\.\d+) mA",
                       trunk_log.read_text(), re.M)
    if len(trunk) != 1:
        fail(f"{trunk_log}: {len(trunk)} trunk results, not one")
    share = 100.0 * float(trunk[0][0]) / float(trunk[0][1])
    return (worst[0], worst[1]), (round(share, 2), f"{trunk[0][0]} of {trunk[0][1]} mA")


def read_ir_check(side):
    path = side.build / "checks/ir/ir_summary.txt"
    if not path.is_file():
        return NotRead(f"no checks/ir in {side.run}'s build")
    found = re.findall(r"^IR: (?:PASS|FAIL) (\d+\.\d+)% at 1\.25 x", path.read_text(), re.M)
    if len(found) != 1:
        fail(f"{path}: {len(found)} result lines, not one")
    return float(found[0])


# Scan chains and routed clock detours from the make log
def read_make_log(side):
    result = {"chains": NotRead(f"no make log of {side.run} given"),
              "routed": NotRead(f"no make log of {side.run} given")}
    if side.log is None:
        return result
    lines = need(side.log).read_text(errors="replace").splitlines()
    database = f"build/{side.build.name}/6_final.odb"

    def this_build(path):
        return Path(path).parts[-2:] == (side.build.name, "6_final.odb")
    blocks = []
    failed = 0
    routed = []
    for index, line in enumerate(lines):
        if line.startswith("python3 scripts/scan_shift_sim.py ") and this_build(line.split()[2]):
            chains = []
            for following in lines[index + 1:]:
                match = re.fullmatch(r"chain (\S+) -> (\S+): (\d+) flops(, inverting)?", following)
                if match:
                    chains.append(int(match.group(3)))
                elif following.startswith("chain "):
                    fail(f"{side.log}: unparsed line: {following}")
                elif following.startswith("scan shift: "):
                    if not following.startswith("scan shift: PASS"):
                        failed += 1
                        chains = None
                    break
            else:
                chains = None
            if chains:
                blocks.append(chains)
        match = re.match(r"clock routes: \d+ core_clk nets in (\S+),", line)
        if match and this_build(match.group(1)):
            for following in lines[index + 1:index + 40]:
                match = re.match(r"clock routes: (PASS|FAIL)\b.*worst detour (\d+\.\d+) um", following)
                if match:
                    routed.append(float(match.group(2)))
                    break
    if blocks:
        if any(block != blocks[-1] for block in blocks):
            fail(f"{side.log}: the scan check of {database} gave different chains in {len(blocks)} runs")
        result["chains"] = blocks[-1]
    elif failed:
        result["chains"] = NotRead(f"the scan check of {database} failed in {side.log.name}")
    else:
        result["chains"] = NotRead(f"no scan check of {database} in {side.log.name}")
    if routed:
        if any(value != routed[-1] for value in routed):
            fail(f"{side.log}: the clock route check of {database} gave different detours")
        result["routed"] = routed[-1]
    else:
        result["routed"] = NotRead(f"no clock route check of {database} in {side.log.name}")
    return result


def read_global_route_detour(side):
    for folder in [side.build] + ([side.base] if side.base else []):
        path = folder / "global_route_repair.log"
        if path.is_file():
            found = re.findall(r"^clock routes: (?:PASS|FAIL)\b.*worst detour (\d+\.\d+) um", path.read_text(), re.M)
            if len(found) != 1:
                fail(f"{path}: {len(found)} clock route results, not one")
            where = "" if folder == side.build else f", {side.run}'s base build"
            return (float(found[0]), f"global route{where}")
    return NotRead(f"no global_route_repair.log in {side.run}'s build" + (" or base" if side.base else ""))


# ONE BUILD
def read_side(arguments, which):
    build = getattr(arguments, f"{which}_build").resolve()
    signoff = getattr(arguments, f"{which}_signoff").resolve()
    base = getattr(arguments, f"{which}_base")
    log = getattr(arguments, f"{which}_log")
    source = getattr(arguments, f"{which}_source").resolve()
    run = getattr(arguments, f"{which}_run")
    work = arguments.work.resolve() / which
    work.mkdir(parents=True, exist_ok=True)
    # Reused files must come from the same build and sign-off
    inputs = f"{build}\n{signoff}\n{source}\n"
    marker = work / "inputs.txt"
    if arguments.reuse and marker.is_file() and marker.read_text() != inputs:
        fail(f"{work} holds files of other inputs ({marker}), so they cannot be reused")
    marker.write_text(inputs)
    note(f"{which}: {run}, {build}")
    found = baseline.survey(types.SimpleNamespace(build=build, signoff=signoff, source=source, work=work,
                                                  threads=arguments.threads, reuse=arguments.reuse))
    side = types.SimpleNamespace(run=run, build=build, signoff=signoff, base=base.resolve() if base else None,
                                 log=log.resolve() if log else None, source=source, **found)
    report = json.loads(need(signoff / "report.json").read_text())
    side.report = report.get("figures", {})
    side.checks = report.get("checks", {})
    side.clock_gates = read_clock_gates(side)
    side.make_log = read_make_log(side)
    return side


# TABLE TEXT
def show(value, digits=3):
    if isinstance(value, NotRead):
        return str(value)
    if isinstance(value, Parts):
        return ", ".join(f"{name}{value.separator}{show(count, digits)}" for name, count in value.items())
    if isinstance(value, tuple):
        return f"{show(value[0], digits)} ({value[1]})"
    if isinstance(value, int):
        return f"{value:,}"
    if isinstance(value, float):
        return f"{value:,.{digits}f}"
    return str(value)


def change(before, after, digits=3, percent=False):
    first, second = numeric(before), numeric(after)
    if isinstance(before, NotRead) or isinstance(after, NotRead):
        return "not read"
    if isinstance(before, Parts) and isinstance(after, Parts):
        names = list(before) + [name for name in after if name not in before]
        return ", ".join(f"{name}{before.separator}{change(before.get(name, 0), after.get(name, 0), digits)}"
                         for name in names)
    if first is None or second is None:
        return "\\-"
    if isinstance(first, int) and isinstance(second, int):
        text = f"{second - first:+,}"
    else:
        text = f"{second - first:+,.{digits}f}"
    if percent and first:
        text += f" ({100.0 * (second - first) / first:+.1f}%)"
    return text


def compare_rows(before, after, items):
    rows = []
    for label, function, digits, percent in items:
        first, second = function(before), function(after)
        rows.append([label, show(first, digits), show(second, digits), change(first, second, digits, percent)])
    return rows


# TABLE 1: POWER
def power_table(before, after):
    items = []
    for name, label in (("power_mw", "Total"), ("internal_power_mw", "Internal"),
                        ("switching_power_mw", "Switching"), ("leakage_power_mw", "Leakage"),
                        ("clock_power_mw", "Clock"), ("sequential_power_mw", "Sequential"),
                        ("combinational_power_mw", "Combinational"),
                        ("macro_power_mw", "Macro (SRAM, estimate from the kit's typical model)"),
                        ("pad_power_mw", "Pad")):
        items.append((label, lambda side, name=name: figure(side, name), 3 if "leakage" in name else 2, True))

    def core(side):
        total, pads = figure(side, "power_mw"), figure(side, "pad_power_mw")
        if isinstance(total, NotRead) or isinstance(pads, NotRead):
            return NotRead("no total or pad figure")
        return total - pads
    items.append(("Core (total less pad)", core, 2, True))
    title = f"Power by group on the workload, typical, mode func, mW ({before.run} and {after.run}, report.json " \
        f"of each sign-off)"
    return baseline.table(title, ["Group", before.run, after.run, "Change"], compare_rows(before, after, items))


# TABLE 2: UNITS
def unit_table(before, after):
    first, _ = baseline.ranked_units(before.units, before.registers)
    second, _ = baseline.ranked_units(after.units, after.registers)
    order = [name for name, _ in first[:10]]
    order += [name for name, _ in second[:10] if name not in order]
    rank_before = {name: index for index, (name, _) in enumerate(first, 1)}
    rank_after = {name: index for index, (name, _) in enumerate(second, 1)}
    power_before = {name: record["total"] * 1e3 for name, record in first}
    power_after = {name: record["total"] * 1e3 for name, record in second}
    rows = []
    for name in order:
        one = power_before.get(name, NotRead(f"no unit {name} in {before.run}"))
        two = power_after.get(name, NotRead(f"no unit {name} in {after.run}"))
        rows.append([f"``{name}``", rank_before.get(name, "\\-"), show(one, 2), rank_after.get(name, "\\-"),
                     show(two, 2), change(one, two, 2, True)])
    rest_before = sum(value for name, value in power_before.items() if name not in order)
    rest_after = sum(value for name, value in power_after.items() if name not in order)
    others = [sum(1 for name in power if name not in order) for power in (power_before, power_after)]
    rows.append([f"the other units ({others[0]} in {before.run}, {others[1]} in {after.run})", "\\-",
                 show(rest_before, 2), "\\-", show(rest_after, 2), change(rest_before, rest_after, 2, True)])
    for name in ("clock network", "pads", "spare cells", "unattributed"):
        one = before.units[name]["total"] * 1e3 if name in before.units else 0.0
        two = after.units[name]["total"] * 1e3 if name in after.units else 0.0
        if name in before.units or name in after.units:
            rows.append([name, "\\-", show(one, 2), "\\-", show(two, 2), change(one, two, 2, True)])
    title = (f"The ten largest units of each run, mW at typical on the workload ({before.run} and {after.run}, "
             f"power/instances.tsv of each sign-off; logic cells without hierarchy go to the unit that takes most of "
             f"their loads)")
    return baseline.table(title, ["Unit", f"{before.run} rank", before.run, f"{after.run} rank", after.run, "Change"],
                          rows)


# TABLE 3: REGISTERS AND GATES
KINDS = [("rtl", "Behind an RTL clock gate"), ("synthesis", "Behind a synthesis clock gate"),
         ("enabled", "Load enable left (feedback multiplexer)"), ("ring", "Context ring"),
         ("other", "Other, loaded every cycle")]
SHORT_KINDS = {"rtl": "RTL gate", "synthesis": "synthesis gate", "enabled": "load enable", "ring": "ring",
               "other": "other"}


def register_kind(register):
    if register["kind"] == "gated":
        return "synthesis" if baseline.is_synthesis_gate(register["gate"]) else "rtl"
    return register["kind"]


def register_counts(side):
    counts = collections.defaultdict(collections.Counter)
    for register in side.registers.values():
        counts[register["clock"]][register_kind(register)] += 1
    return counts


def gate_banks(side):
    banks = {name: 0 for name, cell in side.network.items() if cell["role"] == "clock gate"}
    for register in side.registers.values():
        if register["gate"] is not None:
            banks[register["gate"]] += 1
    return banks


def register_table(before, after):
    counts = [register_counts(side) for side in (before, after)]
    rows = []
    one, two = counts[0]["core_clk"], counts[1]["core_clk"]
    for kind, label in KINDS:
        rows.append([f"core_clk: {label[0].lower() + label[1:]}", show(one[kind]), show(two[kind]),
                     change(one[kind], two[kind])])
    rows.append(["core_clk: all registers", show(sum(one.values())), show(sum(two.values())),
                 change(sum(one.values()), sum(two.values()))])
    for clock in baseline.CLOCKS[1:]:
        kinds = [kind for kind, _ in KINDS if counts[0][clock][kind] or counts[1][clock][kind]]
        values = [Parts([(SHORT_KINDS[kind], count[clock][kind]) for kind in kinds] +
                        [("all", sum(count[clock].values()))]) for count in counts]
        rows.append([f"{clock}: registers by kind", show(values[0]), show(values[1]), change(*values)])
    spares = [len(side.spares) for side in (before, after)]
    rows.append(["Unused spare flops (core_clk)", show(spares[0]), show(spares[1]), change(*spares)])

    banks = [gate_banks(side) for side in (before, after)]
    values = [Parts([("RTL", sum(1 for name in bank if not baseline.is_synthesis_gate(name))),
                     ("synthesis", sum(1 for name in bank if baseline.is_synthesis_gate(name)))]) for bank in banks]
    rows.append(["Clock gates (sg13g2_slgcp_1): RTL, synthesis (clock_gate_N)", show(values[0]), show(values[1]),
                 change(*values)])
    for synthesis, label in ((False, "RTL gates"), (True, "Synthesis gates")):
        values = []
        for bank in banks:
            sizes = [size for name, size in bank.items() if baseline.is_synthesis_gate(name) == synthesis]
            values.append(Parts((f"{low} to {high}" if high else f"{low} up",
                                 sum(1 for size in sizes if size >= low and (high is None or size <= high)))
                                for low, high in BANK_BINS))
            values[-1].separator = ": "
            if any(size == 0 for size in sizes):
                values[-1]["none"] = sum(1 for size in sizes if size == 0)
        for name in list(values[0]):
            if not values[0].get(name) and not values[1].get(name):
                del values[0][name]
                values[1].pop(name, None)
        if values[0] or values[1]:
            rows.append([f"{label} by registers gated (gates)", show(values[0]) or "none", show(values[1]) or "none",
                         change(*values)])
    traced = [sum(size for name, size in bank.items() if baseline.is_synthesis_gate(name)) for bank in banks]
    rows.append(["Registers behind synthesis gates, traced in the final netlist", show(traced[0]), show(traced[1]),
                 change(*traced)])
    listed = []
    for side in (before, after):
        if side.clock_gates is None:
            if any(baseline.is_synthesis_gate(name) for name in side.layout["cells"]):
                fail(f"{side.build} has clock_gate_N cells but no synth_clock_gates.txt")
            listed.append(NotRead(f"{side.run}'s synthesis made no gates, no synth_clock_gates.txt"))
        else:
            listed.append((sum(side.clock_gates.values()), f"{len(side.clock_gates)} gates"))
    rows.append(["Registers of the synthesis gates as synthesis listed them (synth_clock_gates.txt)",
                 show(listed[0]), show(listed[1]), change(*listed)])
    title = (f"Registers by clock and kind, and the clock gates ({before.run} and {after.run}, traced in each final "
             f"database; synth_clock_gates.txt of each build)")
    return baseline.table(title, ["Figure", before.run, after.run, "Change"], rows)


# TABLE 4: CLOCK TREE
def half_cells(side, half, roles):
    counts = collections.Counter(cell["master"][len("sg13g2_"):] for cell in side.network.values()
                                 if cell["place"] == half and cell["role"] in roles)
    return counts


def counted(counts):
    total = sum(counts.values())
    if not total:
        return 0
    return (total, ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))


def tree_table(before, after):
    items = []
    for half in ("north", "south"):
        def levels(side, half=half):
            depths = collections.Counter(pin["depth"] for pin in side.tree["halves"][half]["pins"])
            level, count = depths.most_common(1)[0]
            return (level, f"{count:,} of {sum(depths.values()):,} register clock pins")

        def drives(side, half=half):
            return Parts((f"buf_{size}", sum(1 for cell in side.network.values() if cell["place"] == half and
                                             cell["role"] != "dummy load" and cell["master"] == f"sg13g2_buf_{size}"))
                         for size in (2, 4, 8, 16))

        def delays(side, half=half):
            return Parts((label, counted(half_cells(side, half, {role}))) for role, label in
                         (("gate delay element", "ahead of gates"), ("balance buffer", "balance"),
                          ("level buffer", "level")))
        title = half.capitalize()
        items += [(f"{title}: levels, the commonest count of cells from the spine buffer to a register", levels, 0,
                   False),
                  (f"{title}: buffers by drive in the clock nets, dummy loads apart", drives, 0, False),
                  (f"{title}: dummy loads", lambda side, half=half: counted(half_cells(side, half, {"dummy load"})),
                   0, False),
                  (f"{title}: clock delay cells by kind", delays, 0, False),
                  (f"{title}: mean register arrival at slow (ns)",
                   lambda side, half=half: register_mean_half(side, half), 3, False)]

    def data_delays(side):
        cells = {group: record["count"] for group, record in side.delays.items() if group != "in clock nets"}
        hold = cells.get("hold repair (data paths)", 0)
        return (hold, f"{sum(cells.values()):,} with the lane, AFE and scan delays")

    def clock_delays(side):
        record = side.delays.get("in clock nets")
        return 0 if record is None else (record["count"], ", ".join(
            f"{master[len('sg13g2_'):]} {count}" for master, count in sorted(record["masters"].items())))

    def register_mean(side):
        return baseline.mean(pin["arrival"] for pin in side.tree["core"])

    def halves(side):
        return register_mean_half(side, "north") - register_mean_half(side, "south")

    def lead(side):
        return register_mean(side) - baseline.mean(side.tree["macro"]["arrivals"])

    def spread(side):
        values = [pin["arrival"] for pin in side.tree["core"]]
        return max(values) - min(values)
    items += [("Hold repair delay cells on data paths (sg13g2_dlygate outside the clock nets)", data_delays, 0, False),
              ("Delay cells (sg13g2_dlygate) in the clock nets, both halves", clock_delays, 0, False),
              ("Mean register arrival at slow, all core_clk registers (ns)", register_mean, 3, False),
              ("Halves, north less south (ns)", halves, 3, False),
              ("Macros' lead over the register mean at slow (ns)", lead, 3, False),
              ("Spread, latest less earliest register at slow (ns)", spread, 3, False),
              ("Worst clock route detour at global route (um)", read_global_route_detour, 1, False),
              ("Worst clock route detour, routed (um)", lambda side: side.make_log["routed"], 1, False)]
    title = (f"core_clk tree per half ({before.run} and {after.run}, final databases; arrivals on each sign-off's "
             f"slow extraction; detours from the flow's clock route check)")
    return baseline.table(title, ["Figure", before.run, after.run, "Change"], compare_rows(before, after, items))


def register_mean_half(side, half):
    return baseline.mean(pin["arrival"] for pin in side.tree["halves"][half]["pins"])


# TABLE 5: TIMING
def timing_table(before, after):
    items = []
    for mode in MODES:
        corners = CORNERS if mode == "func" else [None]
        for corner in corners:
            for kind in ("setup", "hold"):
                if corner is None:
                    def worst(side, mode=mode, kind=kind):
                        values = [(side.report.get(f"{kind}_slack_{mode}_{name}_ns"), name) for name in CORNERS]
                        if any(not isinstance(value, (int, float)) for value, _ in values):
                            return NotRead(f"{side.run}'s report.json lacks a {kind} slack of {mode}")
                        value, name = min(values)
                        return (value, name.split("_")[0])
                    items.append((f"{kind.capitalize()} slack, {mode}, worst corner (ns)", worst, 3, False))
                else:
                    items.append((f"{kind.capitalize()} slack, {mode}, {corner.split('_')[0]} (ns)",
                                  lambda side, name=f"{kind}_slack_{mode}_{corner}_ns": figure(side, name), 3, False))
    text = baseline.table(f"Setup and hold slack ({before.run} and {after.run}, report.json of each sign-off)",
                          ["Check", before.run, after.run, "Change"], compare_rows(before, after, items))

    items = []
    for corner, kind in (("slow_1p08V_125C", "setup"), ("slow_1p08V_125C", "hold"), ("typ_1p20V_25C", "hold"),
                         ("fast_1p32V_m40C", "hold")):
        items.append((f"Worst {kind} path, func, {corner.split('_')[0]}",
                      lambda side, corner=corner, kind=kind: worst_path(side, "func", corner, kind), 4, False))
    corners = ("slow_1p08V_125C", "fast_1p32V_m40C")
    for side in (before, after):
        side.gate_slacks = {corner: gate_slacks(side, corner) for corner in corners}
    for corner in corners:
        for check in ("setup", "hold"):
            for kind in ("RTL", "synthesis"):
                items.append((f"Gate enables ({GATE_CELL} GATE), worst {check}, func, {corner.split('_')[0]}, "
                              f"{kind} gates",
                              lambda side, corner=corner, check=check, kind=kind:
                              side.gate_slacks[corner][(check, kind)], 3, False))
    title = (f"Worst paths and the clock gates' enable paths, slack in ns ({before.run} and {after.run}, "
             f"timing/func/CORNER/setup.rpt, hold.rpt and sta.tsv of each sign-off)")
    text += baseline.table(title, ["Path", before.run, after.run, "Change"], compare_rows(before, after, items))
    return text


# TABLE 6: LAYOUT, SCAN, IR, EM AND RUN TIMES
def layout_table(before, after):
    def chains(side):
        value = side.make_log["chains"]
        if isinstance(value, NotRead):
            return value
        return (sum(value), ", ".join(f"{length:,}" for length in value))

    def em(side):
        return read_em(side)[0]

    def trunk(side):
        return read_em(side)[1]

    def drc_rules(side):
        check = side.checks.get("drc")
        deck = [item for item in (check or {}).get("items", []) if item.get("name") == "deck"]
        found = re.search(r"ran (\d+) KLayout rules", deck[0].get("text", "")) if deck else None
        if not found:
            return NotRead(f"{side.run}'s report.json has no drc deck item with a rule count")
        extra = [line for line in check.get("notes", []) if "extra rules" in line]
        return (int(found.group(1)), "extra rules left out" if extra else "extra rules run")

    def drc_seconds(side):
        seconds = (side.checks.get("drc") or {}).get("seconds")
        if not isinstance(seconds, (int, float)):
            return NotRead(f"{side.run}'s report.json has no drc time")
        return seconds

    items = [("Scan chains, flops in all (each chain), make check-scan", chains, 0, False),
             ("DRC: the kit's KLayout rules run (sign-off drc)", drc_rules, 0, False),
             ("DRC: time of the sign-off's drc check (s)", drc_seconds, 0, False),
             ("Cells sized down by power recovery (power_recovery.log)", read_power_recovery, 0, False),
             ("Cells of synthesis (synth_cells)", lambda side: figure(side, "synth_cells"), 0, True),
             ("Logic cells of synthesis (logic_cells)", lambda side: figure(side, "logic_cells"), 0, True),
             ("Registers", lambda side: figure(side, "registers"), 0, False),
             ("Placed cells", lambda side: figure(side, "placed_cells"), 0, True),
             ("Cell area (um2)", lambda side: figure(side, "cell_area_um2"), 0, True),
             ("Utilization (%)", lambda side: figure(side, "utilisation_pct"), 2, False),
             ("Wire length (um)", lambda side: figure(side, "wire_length_um"), 0, True),
             ("Vias", lambda side: figure(side, "vias"), 0, True),
             ("Static IR drop at the workload's power (%)", lambda side: figure(side, "ir_drop_pct"), 3, False),
             ("Static IR drop at the workload's power (mV)", lambda side: figure(side, "ir_drop_mv"), 2, False),
             ("Static IR drop at 1.25 x, worst rail (%), own check", read_ir_check, 2, False),
             ("EM, worst share of the derated limit at 1.25 x (%), own check", em, 2, False),
             ("Trunk C V f current, share of the derated limit (%), own check", trunk, 2, False)]
    title = (f"Scan, sizing, cells, layout, IR and EM ({before.run} and {after.run}, report.json of each sign-off, "
             f"the builds' logs and checks, make logs)")
    return baseline.table(title, ["Figure", before.run, after.run, "Change"], compare_rows(before, after, items))


def runtime_table(before, after):
    stages = {}
    for key, side in (("before", before), ("after", after)):
        merged = collections.OrderedDict()
        for folder in ([side.base] if side.base else []) + [side.build]:
            for stage, (seconds, runs) in read_runtime(folder).items():
                entry = merged.setdefault(stage, [0.0, 0])
                entry[0] += seconds
                entry[1] += runs
        stages[key] = merged
    order = list(stages["before"]) + [stage for stage in stages["after"] if stage not in stages["before"]]
    rows = []

    def cell(entry):
        if entry is None:
            return NotRead("no such stage")
        seconds, runs = entry
        return (round(seconds, 1), f"{runs} runs") if runs > 1 else round(seconds, 1)
    for stage in order:
        one, two = cell(stages["before"].get(stage)), cell(stages["after"].get(stage))
        rows.append([stage, show(one, 1), show(two, 1),
                     "\\-" if isinstance(one, NotRead) or isinstance(two, NotRead) else change(one, two, 1)])
    totals = [round(sum(seconds for seconds, _ in stages[key].values()), 1) for key in ("before", "after")]
    rows.append(["all stages", show(totals[0], 1), show(totals[1], 1), change(totals[0], totals[1], 1, True)])
    bases = [side.run for side in (before, after) if side.base]
    sources = "runtime.txt of each build" + (f", with the base build of {' and '.join(bases)}" if bases else "")
    return baseline.table(f"Run time by stage, s ({before.run} and {after.run}, {sources})",
                          ["Stage", before.run, after.run, "Change"], rows)


def main():
    parser = argparse.ArgumentParser()
    for which in ("before", "after"):
        parser.add_argument(f"--{which}-build", type=Path, required=True)
        parser.add_argument(f"--{which}-signoff", type=Path, required=True)
        parser.add_argument(f"--{which}-run", required=True)
        parser.add_argument(f"--{which}-base", type=Path)
        parser.add_argument(f"--{which}-log", type=Path)
        parser.add_argument(f"--{which}-source", type=Path, default=baseline.REPOSITORY)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--reuse", action="store_true")
    arguments = parser.parse_args()

    # INPUTS
    for which in ("before", "after"):
        build = getattr(arguments, f"{which}_build")
        signoff = getattr(arguments, f"{which}_signoff")
        needed = [build / "6_final.odb", build / "runtime.txt", signoff / "report.json",
                  signoff / "power/instances.tsv", signoff / "parasitics/slow_1p08V_125C.spef"]
        needed += [signoff / f"timing/func/{corner}/{name}" for corner in CORNERS
                   for name in ("setup.rpt", "hold.rpt", "sta.tsv")]
        for name in ("base", "log"):
            path = getattr(arguments, f"{which}_{name}")
            if path is not None:
                needed.append(path / "runtime.txt" if name == "base" else path)
        for path in needed:
            need(path)

    before = read_side(arguments, "before")
    after = read_side(arguments, "after")
    text = [f".. Tables written by scripts/release_compare.py from the builds and sign-offs of {before.run} and "
            f"{after.run}.", ""]
    text.append(power_table(before, after))
    text.append(unit_table(before, after))
    text.append(register_table(before, after))
    text.append(tree_table(before, after))
    text.append(timing_table(before, after))
    text.append(layout_table(before, after))
    text.append(runtime_table(before, after))
    arguments.out.write_text("\n".join(text))
    note(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
