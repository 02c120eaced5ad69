#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import os
import re
import sys
import tempfile
import textwrap
import types
from pathlib import Path

import power_baseline as baseline
import release_compare as compare
from release_compare import NotRead, Parts

SLOW = "slow_1p08V_125C"
TYPICAL = "typ_1p20V_25C"
HALVES = ("north", "south")
MACRO_ROOTS = {"u_clock_macro_upper": "north", "u_clock_macro": "south"}
PLAN_BUFFER = re.compile(r"clock_(north|south)_level(\d+)_buffer_\d+")
ARRIVAL_TOLERANCE_NS = 0.002
SUM_TOLERANCE_MW = 0.001
SWITCHING_TOLERANCE = 0.005

# Cells, nets and, with a slow extraction, the arrival at every input pin of the clock nets
SLOW_SESSION = r"""
set stage_corners slow
set clock_tree_built 1
source flow/common.tcl
load_checkpoint 6_final
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(REPORT_OUT)

# CELLS
set file [open $out/cells.tsv.new w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $file [join [list [$inst getName] [$master getName] [$master getType] \
    [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]] \t]
}
close $file
file rename -force $out/cells.tsv.new $out/cells.tsv

# NETS
set file [open $out/nets.tsv.new w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend drivers $name
    } else {
      lappend loads $name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers PIN:[$bterm getName]
    } else {
      lappend loads PIN:[$bterm getName]
    }
  }
  puts $file [join [list [$net getName] [$net getSigType] [join $drivers " "] [join $loads " "]] \t]
}
close $file
file rename -force $out/nets.tsv.new $out/nets.tsv

if {$::env(REPORT_SPEF) eq ""} {
  exit
}

# PARASITICS
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(REPORT_SPEF)] 1]
read_spef $::env(REPORT_SPEF)
sta::set_path_divider /

# CLOCK ARRIVALS
# Every input pin on the nets traced from the clock pads through buffers, inverters, delay cells and
# clock gates, midway between early and late as in the sign-off's clock latency figure. A register
# is timed at its active edge, every other pin at the rising edge.
sta::worst_slack_cmd max
set queue {}
foreach pad {u_pad_core_clk u_pad_afe_clk u_pad_out_clk} {
  lappend queue [[[$block findInst $pad] findITerm p2c] getNet]
}
set seen [dict create]
set file [open $out/arrivals.tsv.new w]
set count 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([regexp {^sg13g2_(buf|inv|dlygate)} $master] && $pin eq "A") ||
        ([string match sg13g2_*lgcp_* $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    if {$sta_pin eq ""} {
      error "no timing pin [$inst getName]/$pin"
    }
    set vertex [lindex [$sta_pin vertices] 0]
    set edge rise
    if {$pin eq "CLK" && ![string match *lgcp* $master]} {
      set edge [::clock_arrival::active_edge $vertex]
    }
    if {$edge eq ""} {
      puts $file [join [list [$inst getName]/$pin $master - - -] \t]
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      dict for {corner time} $corners {
        puts $file [join [list [$inst getName]/$pin $master $edge $clock [format %.4f [sta::time_sta_ui $time]]] \t]
        incr count
      }
    }
  }
}
close $file
file rename -force $out/arrivals.tsv.new $out/arrivals.tsv
puts "arrivals: $count pins on [dict size $seen] clock nets timed at slow"
"""

def fail(message):
    print(f"clock_tree_report: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"clock_tree_report: {message}", flush=True)


def stamp(path):
    status = path.stat()
    return f"{path.resolve()} {status.st_size} {status.st_mtime_ns}"


# SESSIONS
def slow_session(arguments, settings, side):
    spef = side.slow_spef if not isinstance(side.slow_spef, NotRead) else None
    inputs = [SLOW_SESSION, json.dumps(settings, sort_keys=True), stamp(side.build / "6_final.odb"),
              stamp(spef) if spef else "no extraction"]
    inputs += [stamp(baseline.REPOSITORY / name) for name in ("flow/common.tcl", "constraints/func.sdc",
                                                              "constraints/common.sdc")]
    key = hashlib.sha256("\n".join(inputs).encode()).hexdigest()[:16]
    folder = arguments.work / f"slow_{key}"
    folder.mkdir(parents=True, exist_ok=True)
    names = ["cells.tsv", "nets.tsv"] + (["arrivals.tsv"] if spef else [])
    if all((folder / name).is_file() for name in names):
        note(f"{side.run}: slow session reused from {folder}")
        return folder
    (folder / "session.tcl").write_text(SLOW_SESSION)
    environment = dict(os.environ, **settings)
    environment.update(FLOW_DIR=str(side.build), NUM_CORES=str(arguments.threads),
                       SDC_FILE="constraints/func.sdc", REPORT_OUT=str(folder), REPORT_SPEF=str(spef) if spef else "")
    seconds = baseline.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
                            str(folder / "session.tcl")], folder / "openroad.log", env=environment)
    for name in names:
        baseline.need(folder / name)
    note(f"{side.run}: slow session in {seconds:.0f} s")
    return folder


# LIBERTY
# The input capacitance of each wanted cell pin, the larger of its rise and fall capacitance as the
# power analysis takes it, and the library's nominal voltage
def read_liberty(paths, wanted):
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;{}]*?)\s*;|\}|\w+\s*\([^)]*\)\s*;")
    found = collections.defaultdict(dict)
    voltages = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", baseline.need(path).read_text(), flags=re.S)
        stack = []
        opened = 0
        for match in token.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
                opened += 1
            elif match.group(0) == "}":
                if not stack:
                    fail(f"{path}: a closing brace without a group")
                stack.pop()
            elif match.group(3):
                name, value = match.group(3), match.group(4).strip().strip('"')
                if len(stack) == 1 and name == "nom_voltage":
                    voltages[path] = float(value)
                elif len(stack) >= 2 and stack[-1][0] == "pin" and stack[-2][0] == "cell" and \
                        (stack[-2][1], stack[-1][1]) in wanted and \
                        name in ("capacitance", "rise_capacitance", "fall_capacitance"):
                    found[(stack[-2][1], stack[-1][1])][name] = float(value)
        if stack or opened != text.count("{"):
            fail(f"{path}: {opened} groups read of {text.count('{')} opening braces, {len(stack)} left open")
    capacitances = {}
    for key in wanted:
        values = found.get(key, {})
        if "rise_capacitance" in values and "fall_capacitance" in values:
            capacitances[key] = max(values["rise_capacitance"], values["fall_capacitance"])
        elif "capacitance" in values:
            capacitances[key] = values["capacitance"]
        else:
            fail(f"no input capacitance of {key[0]}/{key[1]} in {', '.join(path.name for path in paths)}")
    if paths[0] not in voltages:
        fail(f"{paths[0]} states no nom_voltage")
    return capacitances, voltages[paths[0]]


def typical_libraries(settings):
    kit = Path(settings["KIT_DIR"])
    return [kit / f"sg13g2_stdcell/lib/sg13g2_stdcell_{TYPICAL}.lib",
            kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
            kit / f"sg13g2_sram/lib/{settings['SRAM']}_{TYPICAL}.lib"]


# Total capacitance of every net in a SPEF, in pF. OpenROAD writes it without the pins' (PIN_CAP NONE),
# so it is the wire's alone.
def read_spef_totals(path):
    scale = None
    names = {}
    totals = {}
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*DESIGN_FLOW") and "PIN_CAP NONE" not in line:
                fail(f"{path}:{number}: the nets' totals may hold pin capacitance ({line.strip()})")
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                name = names.get(fields[1], fields[1])
                totals[baseline.clean(name)] = float(fields[2]) * scale
                section = "nets"
            elif section == "names" and line.startswith("*"):
                index, _, name = line.strip().partition(" ")
                names[index] = name
    if scale is None or not totals:
        fail(f"{path} holds no C_UNIT or no net")
    return totals


# ONE RUN
def cell_kind(name, master):
    if "lgcp" in master:
        return "gate"
    if name.startswith("clkload"):
        return "dummy"
    if master.startswith("sg13g2_dlygate") or name.startswith(("clock_balance", "clock_gate_delay")):
        return "delay"
    return "buffer"


def tree_of(name, cell):
    if cell["clock"] != "core_clk":
        return cell["clock"]
    if cell["place"] in HALVES:
        if name in baseline.HALVES:
            return "trunk"
        if cell["kind"] == "gate":
            return "gates"
        return "gated" if cell["below_gate"] else cell["place"]
    return cell["place"]


def read_run(arguments, settings, which):
    build = getattr(arguments, f"{which}_build").resolve()
    signoff = getattr(arguments, f"{which}_signoff").resolve()
    run = getattr(arguments, f"{which}_run")
    side = types.SimpleNamespace(which=which, run=run, build=build, signoff=signoff)
    baseline.need(build / "6_final.odb")

    # Inputs, each either a file or the reason it is missing
    def optional(path, reason):
        return path if path.is_file() else NotRead(reason)
    override = getattr(arguments, f"{which}_slow_spef")
    if override is not None:
        side.slow_spef = baseline.need(override.resolve())
        side.slow_source = f"{side.slow_spef}, given in place of the sign-off's extraction"
    else:
        side.slow_spef = optional(signoff / f"parasitics/{SLOW}.spef", f"no parasitics/{SLOW}.spef in {run}'s sign-off")
        side.slow_source = side.slow_spef if isinstance(side.slow_spef, NotRead) else \
            f"the sign-off's {side.slow_spef}"
    side.overridden = override is not None
    side.typical_spef = optional(signoff / f"parasitics/{TYPICAL}.spef",
                                 f"no parasitics/{TYPICAL}.spef in {run}'s sign-off")
    side.instances = optional(signoff / "power/instances.tsv", f"no power/instances.tsv in {run}'s sign-off")
    side.activity = optional(signoff / "activity/activity.tcl", f"no activity/activity.tcl in {run}'s sign-off")
    side.report = optional(signoff / "report.json", f"no report.json in {run}'s sign-off")
    side.signoff_timing = optional(signoff / f"timing/func/{SLOW}/sta.tsv",
                                   f"no timing/func/{SLOW}/sta.tsv in {run}'s sign-off")

    # Layout and clock network
    folder = slow_session(arguments, settings, side)
    has_arrivals = not isinstance(side.slow_spef, NotRead)
    layout = baseline.read_layout(folder, timed=has_arrivals)
    side.layout = layout
    _, side.network = baseline.describe_clock(layout, {}, [])
    for name, cell in side.network.items():
        cell["kind"] = cell_kind(name, cell["master"])
    for name, cell in side.network.items():
        cell["tree"] = tree_of(name, cell)
    for half in HALVES:
        if f"u_clock_spine_{half}" not in side.network:
            fail(f"{run}: no half root u_clock_spine_{half} on the core_clk tree")

    # Registers and macros
    used = baseline.read_used_spares(build)
    memo = {}
    side.registers = []
    for instance, cell in layout["cells"].items():
        if not baseline.is_flop(cell["master"]):
            continue
        where = baseline.describe_pin(layout, (instance, "CLK"), memo)
        if where is None:
            fail(f"{run}: {instance}/CLK traces to no clock pad")
        spare = instance.startswith("spare_") and instance not in used
        side.registers.append(dict(where, instance=instance, spare=spare))
    for half in HALVES:
        if not half_registers(side, half):
            fail(f"{run}: no register below u_clock_spine_{half}")
    side.macros = []
    for instance, cell in layout["cells"].items():
        if cell["type"] != "BLOCK":
            continue
        where = baseline.describe_pin(layout, (instance, "A_CLK"), memo)
        roots = [MACRO_ROOTS[item] for item in (where or {}).get("chain", []) if item in MACRO_ROOTS]
        if where is None or where["clock"] != "core_clk" or not roots:
            fail(f"{run}: {instance}/A_CLK reaches neither macro root ({', '.join(MACRO_ROOTS)})")
        side.macros.append({"instance": instance, "half": roots[0]})
    if len(side.macros) != 12:
        fail(f"{run}: {len(side.macros)} macros, not 12")

    # Arrivals at slow
    side.arrivals = layout["arrivals"] if has_arrivals else NotRead(side.slow_spef.reason)
    side.arrival_check = NotRead("no arrivals")
    if has_arrivals:
        def arrival(pin):
            key = (pin, "core_clk")
            if key not in layout["arrivals"]:
                fail(f"{run}: no core_clk arrival at slow at {pin[0]}/{pin[1]}")
            return layout["arrivals"][key]
        for register in side.registers:
            if register["clock"] == "core_clk":
                register["arrival"] = arrival((register["instance"], "CLK"))
        for macro in side.macros:
            macro["arrival"] = arrival((macro["instance"], "A_CLK"))
        for name, cell in side.network.items():
            if cell["clock"] == "core_clk":
                cell["arrival"] = arrival((name, "CLK" if cell["kind"] == "gate" else "A"))
        side.arrival_check = check_arrivals(side)

    read_power(arguments, settings, side)
    return side


# The arrivals of the registers against the sign-off's own, where both rest on its extraction
def check_arrivals(side):
    if side.overridden:
        return NotRead(f"arrivals of {side.run} rest on {side.slow_spef.name}, not the sign-off's extraction")
    if isinstance(side.signoff_timing, NotRead):
        return side.signoff_timing
    signoff = baseline.read_signoff_arrivals(side.signoff_timing)
    worst = 0.0
    for register in side.registers:
        key = ((register["instance"], "CLK"), register["clock"])
        if key not in signoff or key not in side.layout["arrivals"]:
            fail(f"{side.run}: no arrival of {register['instance']}/CLK in {side.signoff_timing} or at slow here")
        worst = max(worst, abs(signoff[key] - side.layout["arrivals"][key]))
    if worst > ARRIVAL_TOLERANCE_NS:
        fail(f"{side.run}: register clock arrivals differ from the sign-off's by up to {worst * 1e3:.2f} ps")
    return worst


# CLOCK POWER
def read_power(arguments, settings, side):
    side.power = None
    side.split = NotRead("no instance power")
    side.figures = NotRead(side.report.reason) if isinstance(side.report, NotRead) else \
        json.loads(side.report.read_text()).get("figures", {})
    if isinstance(side.instances, NotRead):
        side.power = side.instances
        return
    power = baseline.read_power(side.instances, side.layout["cells"])
    side.power = power
    if not isinstance(side.figures, NotRead):
        total = sum(record["total"] for record in power.values()) * 1e3
        reported = side.figures.get("power_mw")
        if not isinstance(reported, (int, float)):
            fail(f"{side.report} gives no power_mw")
        if abs(total - reported) > 0.001 * reported:
            fail(f"{side.instances} sums to {total:.3f} mW against the report's {reported:.3f} mW")

    missing = [item for item in (side.typical_spef, side.activity) if isinstance(item, NotRead)]
    if missing:
        side.split = NotRead(missing[0].reason)
        return
    layout = side.layout
    nets = {}
    pins = set()
    for name in side.network:
        outputs = layout["outputs"].get(name, [])
        if len(outputs) > 1:
            fail(f"{side.run}: clock cell {name} drives {len(outputs)} nets")
        if not outputs:
            if power[name]["switching"] > 0.0:
                fail(f"{side.run}: clock cell {name} drives no net but switches {power[name]['switching']:.3g} W")
            continue
        net = outputs[0]
        nets[name] = net
        for instance, pin in layout["nets"][net]["loads"]:
            if instance is None:
                fail(f"{side.run}: clock net {net} reaches the port {pin}")
            pins.add((layout["cells"][instance]["master"], pin))
    capacitances, voltage = read_liberty(typical_libraries(settings), pins)
    totals = read_spef_totals(side.typical_spef)
    activity = baseline.read_activity(side.activity)

    parts = collections.Counter()
    recomputed = 0.0
    switching = 0.0
    worst = (0.0, None)
    for name, net in nets.items():
        if net not in totals:
            fail(f"{side.run}: clock net {net} is not in {side.typical_spef}")
        loads = collections.Counter()
        for instance, pin in layout["nets"][net]["loads"]:
            capacitance = capacitances[(layout["cells"][instance]["master"], pin)]
            if instance in side.network:
                loads["tree cell input pins"] += capacitance
            elif baseline.is_flop(layout["cells"][instance]["master"]) and pin == "CLK":
                loads["register clock pins"] += capacitance
            elif layout["cells"][instance]["type"] == "BLOCK":
                loads["macro clock pins"] += capacitance
            else:
                loads["other pins"] += capacitance
        total = totals[net] + sum(loads.values())
        cell_switching = power[name]["switching"]
        parts["wires"] += cell_switching * totals[net] / total
        for category, capacitance in loads.items():
            parts[category] += cell_switching * capacitance / total
        driver = [pin for instance, pin in layout["nets"][net]["drivers"] if instance == name]
        density, _ = baseline.activity_of(activity, (name, driver[0]))
        expected = 0.5 * total * 1e-12 * voltage ** 2 * density
        recomputed += expected
        switching += cell_switching
        if cell_switching > 1e-6 and abs(expected / cell_switching - 1.0) > worst[0]:
            worst = (abs(expected / cell_switching - 1.0), name)
    if switching <= 0.0:
        fail(f"{side.run}: the clock cells switch {switching:.3g} W in {side.instances}")
    deviation = recomputed / switching - 1.0
    if abs(deviation) > SWITCHING_TOLERANCE:
        fail(f"{side.run}: the clock nets' capacitance at {voltage} V and the sign-off's activity give "
             f"{recomputed * 1e3:.3f} mW of switching against instances.tsv's {switching * 1e3:.3f} mW")
    side.split = {"parts": parts, "deviation": deviation, "worst": worst, "nets": len(nets), "voltage": voltage,
                  "switching": switching}


# TABLE TEXT
def short(master):
    return master[len("sg13g2_"):] if master.startswith("sg13g2_") else master


def drive_order(name):
    family, _, drive = name.rpartition("_")
    families = ["buf", "inv", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3"]
    rank = families.index(family) if family in families else len(families)
    return (rank, family, int(drive) if drive.isdigit() else 0)


def cells_by_master(names, network):
    counts = collections.Counter(short(network[name]["master"]) for name in names)
    return Parts((master, counts[master]) for master in sorted(counts, key=drive_order))


def labelled(items):
    parts = Parts(items)
    parts.separator = ": "
    return parts


def counted(names, network):
    if not names:
        return 0
    return (len(names), compare.show(cells_by_master(names, network)))


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else NotRead("no pin")


def shown(value, digits=3):
    if isinstance(value, Parts) and not value:
        return "none"
    return compare.show(value, digits)


def compared(before, after, items):
    rows = []
    for label, function, digits in items:
        first, second = function(before), function(after)
        rows.append([label, shown(first, digits), shown(second, digits), compare.change(first, second, digits)])
    return rows


def timed(side, function):
    if isinstance(side.arrivals, NotRead):
        return NotRead(side.arrivals.reason)
    return function()


def half_registers(side, half):
    return [register for register in side.registers if register["half"] == half and not register["spare"]]


def core_registers(side):
    return [register for register in side.registers if register["clock"] == "core_clk" and not register["spare"]]


def is_repeater(side, name):
    cell = side.network[name]
    if cell["kind"] not in ("buffer", "delay"):
        return False
    outputs = side.layout["outputs"].get(name, [])
    loads = [load for net in outputs for load in side.layout["nets"][net]["loads"]]
    return len(loads) == 1 and loads[0][0] in side.network and \
        side.network[loads[0][0]]["kind"] in ("buffer", "delay")


def levels(side, half):
    found = collections.defaultdict(list)
    for name, cell in side.network.items():
        if cell["place"] == half and cell["level"] is not None:
            found[cell["level"]].append(name)
    return found


def level_parts(side, half, level):
    names = levels(side, half).get(level, [])
    network = side.network
    parts = cells_by_master([name for name in names if network[name]["kind"] in ("buffer", "delay")], network)
    for kind, label in (("gate", "clock gates"), ("dummy", "dummy loads")):
        count = sum(1 for name in names if network[name]["kind"] == kind)
        if count:
            parts[label] = count
    return parts


def level_arrival(side, half, level):
    names = [name for name in levels(side, half).get(level, []) if side.network[name]["kind"] in ("buffer", "delay")]
    if not names:
        return "no buffer"
    return timed(side, lambda: mean(side.network[name]["arrival"] for name in names))


def half_table(before, after, half):
    items = [(f"Half root ``u_clock_spine_{half}``, input arrival (ns)",
              lambda side: timed(side, lambda: side.network[f"u_clock_spine_{half}"]["arrival"]), 3)]
    deepest = max(max(levels(side, half), default=0) for side in (before, after))
    for level in range(1, deepest + 1):
        items.append((f"Level {level}: cells by kind", lambda side, level=level: level_parts(side, half, level), 0))
        items.append((f"Level {level}: mean input arrival of its buffers (ns)",
                      lambda side, level=level: level_arrival(side, half, level), 3))

    def plan(side):
        counts = collections.Counter()
        for name, cell in side.network.items():
            match = PLAN_BUFFER.fullmatch(name)
            if match and match.group(1) == half:
                counts[(int(match.group(2)), cell["level"])] += 1
        return labelled((f"plan level {plan_level} at level {level}", count)
                        for (plan_level, level), count in sorted(counts.items(), key=lambda item: -item[0][0]))

    def registers(side):
        return half_registers(side, half)

    def commonest(side):
        depths = collections.Counter(register["depth"] for register in registers(side))
        level, count = depths.most_common(1)[0]
        return (level, f"{count:,} of {sum(depths.values()):,} register clock pins")

    def by_level(side):
        depths = collections.Counter(register["depth"] for register in registers(side))
        return labelled((f"level {level}", count) for level, count in sorted(depths.items()))

    def statistic(function):
        return lambda side: timed(side, lambda: function([register["arrival"] for register in registers(side)]))

    def in_half(side, test):
        return [name for name, cell in side.network.items() if cell["place"] == half and test(name, cell)]

    def delays(side):
        counts = collections.Counter()
        for name, cell in side.network.items():
            if cell["place"] == half and cell["kind"] == "delay":
                prefix = next((text for text in ("clock_balance", "clock_gate_delay") if name.startswith(text)),
                              "other")
                counts[f"{prefix} {short(cell['master'])}"] += 1
        return Parts(sorted(counts.items()))

    def macros(side):
        return [macro for macro in side.macros if macro["half"] == half]

    def macro_mean(side):
        return timed(side, lambda: mean(macro["arrival"] for macro in macros(side)))

    def lead(side):
        return timed(side, lambda: mean(register["arrival"] for register in registers(side)) - macro_mean(side))

    items += [
        ("Plan buffers (``clock_<half>_level<N>_buffer_*``) by the level where they stand", plan, 0),
        ("Level count, the commonest count of cells from the half root to a register", commonest, 0),
        ("Register clock pins by level count", by_level, 0),
        ("Register clock pins, gated and ungated, unused spare flops apart", lambda side: len(registers(side)), 0),
        ("Unused spare flops", lambda side: sum(1 for register in side.registers
                                                 if register["half"] == half and register["spare"]), 0),
        ("Register arrival at slow, mean (ns)", statistic(lambda values: sum(values) / len(values)), 3),
        ("Register arrival at slow, min (ns)", statistic(min), 3),
        ("Register arrival at slow, max (ns)", statistic(max), 3),
        ("Dummy loads (``clkload*``), gated trees included",
         lambda side: counted(in_half(side, lambda name, cell: cell["kind"] == "dummy"), side.network), 0),
        ("Clock delay cells (``sg13g2_dlygate*``, ``clock_balance*``, ``clock_gate_delay*``), gated trees included",
         delays, 0),
        ("Repeaters, gated trees included (see the notes)",
         lambda side: counted(in_half(side, lambda name, cell: is_repeater(side, name)), side.network), 0),
        (f"Macros on ``{[root for root, place in MACRO_ROOTS.items() if place == half][0]}``",
         lambda side: len(macros(side)), 0),
        ("Their mean A_CLK arrival at slow (ns)", macro_mean, 3),
        ("Their lead over the half's register mean (ns)", lead, 3)]
    rows = compared(before, after, items)
    caption = (f"core_clk tree, {half} half ({before.run} and {after.run}; a level counts the cells from "
               f"``u_clock_spine_{half}`` down, so the plan's level-5 buffers stand at level 1 and its leaves at "
               f"level 6; arrivals at slow)")
    return baseline.table(caption, ["Figure", before.run, after.run, "Change"], rows)


def overall_table(before, after):
    def arrivals(side):
        return [register["arrival"] for register in core_registers(side)]

    def register_mean(side):
        return timed(side, lambda: mean(arrivals(side)))

    def halves(side):
        return timed(side, lambda: mean(register["arrival"] for register in half_registers(side, "north")) -
                     mean(register["arrival"] for register in half_registers(side, "south")))

    def macros(side):
        return timed(side, lambda: mean(macro["arrival"] for macro in side.macros))

    items = [("core_clk register clock pins, unused spare flops apart", lambda side: len(core_registers(side)), 0),
             ("Mean register arrival at slow (ns)", register_mean, 3),
             ("Halves, north less south (ns)", halves, 3),
             ("Spread, latest less earliest register (ns)",
              lambda side: timed(side, lambda: max(arrivals(side)) - min(arrivals(side))), 3),
             ("Macros' mean A_CLK arrival at slow, all 12 (ns)", macros, 3),
             ("Macros' lead over the register mean (ns)",
              lambda side: timed(side, lambda: register_mean(side) - macros(side)), 3)]
    return baseline.table(f"core_clk registers and macros, both halves ({before.run} and {after.run}, slow)",
                          ["Figure", before.run, after.run, "Change"], compared(before, after, items))


TREES = [("north", "core_clk north register tree, below ``u_clock_spine_north``, gated trees apart"),
         ("south", "core_clk south register tree, below ``u_clock_spine_south``, gated trees apart"),
         ("gates", "core_clk clock gates"),
         ("gated", "core_clk gated trees, below the clock gates"),
         ("macro", "core_clk macro tree"),
         ("trunk", "core_clk trunk, spine and the two half roots"),
         ("afe_clk", "afe_clk tree"),
         ("out_clk", "out_clk tree")]


def tree_table(before, after):
    for side in (before, after):
        trees = {cell["tree"] for cell in side.network.values()}
        unknown = trees - {tree for tree, _ in TREES}
        if unknown:
            fail(f"{side.run}: clock cells in no listed tree ({', '.join(sorted(map(str, unknown)))})")
    rows = []
    for tree, label in TREES:
        def members(side, kinds):
            return [name for name, cell in side.network.items() if cell["tree"] == tree and cell["kind"] in kinds]
        if tree == "gates":
            values = [counted(members(side, {"gate"}), side.network) for side in (before, after)]
            rows.append([label, shown(values[0]), shown(values[1]), compare.change(*values)])
            continue
        values = [cells_by_master(members(side, {"buffer", "delay"}), side.network) for side in (before, after)]
        rows.append([f"{label}: buffers and delay cells by cell", shown(values[0]), shown(values[1]),
                     compare.change(*values)])
        values = [counted(members(side, {"dummy"}), side.network) for side in (before, after)]
        rows.append([f"{label}: dummy loads", shown(values[0]), shown(values[1]), compare.change(*values)])
    values = [[name for name, cell in side.network.items() if cell["kind"] in ("buffer", "delay")]
              for side in (before, after)]
    rows.append(["All clock trees: buffers and delay cells", compare.show(len(values[0])),
                 compare.show(len(values[1])), compare.change(len(values[0]), len(values[1]))])
    values = [[name for name, cell in side.network.items() if cell["kind"] == "dummy"] for side in (before, after)]
    rows.append(["All clock trees: dummy loads", compare.show(len(values[0])), compare.show(len(values[1])),
                 compare.change(len(values[0]), len(values[1]))])
    return baseline.table(f"Buffers and dummy loads by clock tree ({before.run} and {after.run}, final databases)",
                          ["Tree", before.run, after.run, "Change"], rows)


INTERNAL = [("buffer", ("north", "south"), "Tree buffers, internal: core_clk register trees"),
            ("buffer", ("gated",), "Tree buffers, internal: gated trees"),
            ("buffer", ("macro",), "Tree buffers, internal: macro tree"),
            ("buffer", ("trunk",), "Tree buffers, internal: trunk, spine and half roots"),
            ("buffer", ("afe_clk", "out_clk"), "Tree buffers, internal: afe_clk and out_clk trees"),
            ("gate", None, "Clock gates, internal"),
            ("delay", None, "Delay cells in the clock nets, internal"),
            ("dummy", None, "Dummy loads, internal")]
SWITCHING = [("wires", "Switching of the clock nets: wires"),
             ("register clock pins", "Switching of the clock nets: register clock pins"),
             ("tree cell input pins", "Switching of the clock nets: tree cells' input pins (buffers, gates, "
                                      "delay cells, dummy loads)"),
             ("macro clock pins", "Switching of the clock nets: macro clock pins"),
             ("other pins", "Switching of the clock nets: other pins")]


def power_parts(side):
    if isinstance(side.power, NotRead):
        return None
    network, power = side.network, side.power
    parts = []
    for kind, trees, label in INTERNAL:
        names = [name for name, cell in network.items() if cell["kind"] == kind and (trees is None or
                                                                                   cell["tree"] in trees)]
        parts.append((label, sum(power[name]["internal"] for name in names) * 1e3))
    parts.append(("Leakage of the clock cells", sum(power[name]["leakage"] for name in network) * 1e3))
    if isinstance(side.split, NotRead):
        parts.append(("Switching of the clock nets, not split",
                      sum(power[name]["switching"] for name in network) * 1e3))
        parts += [(label, NotRead(side.split.reason)) for _, label in SWITCHING]
    else:
        parts += [(label, side.split["parts"][key] * 1e3) for key, label in SWITCHING]
    return parts


def power_table(before, after):
    columns = {}
    for side in (before, after):
        parts = power_parts(side)
        if parts is None:
            columns[side.which] = None
            continue
        total = sum(side.power[name]["total"] for name in side.network) * 1e3
        added = sum(value for _, value in parts if not isinstance(value, NotRead))
        if abs(added - total) > SUM_TOLERANCE_MW:
            fail(f"{side.run}: the parts of the clock power add up to {added:.4f} mW, the clock cells' "
                 f"instances to {total:.4f} mW")
        side.power_sum = (added, total)
        columns[side.which] = dict(parts, **{"Sum of the parts": added, "Clock cells' total in instances.tsv": total})
        group = side.figures.get("clock_power_mw") if not isinstance(side.figures, NotRead) else None
        columns[side.which]["Sign-off's clock group (report.json clock_power_mw)"] = \
            group if isinstance(group, (int, float)) else NotRead(f"no clock_power_mw in {side.run}'s report.json")
    labels = [label for _, _, label in INTERNAL] + ["Leakage of the clock cells"]
    if any(columns[side.which] and "Switching of the clock nets, not split" in columns[side.which]
           for side in (before, after)):
        labels.append("Switching of the clock nets, not split")
    labels += [label for _, label in SWITCHING]
    labels += ["Sum of the parts", "Clock cells' total in instances.tsv",
               "Sign-off's clock group (report.json clock_power_mw)"]
    rows = []
    for label in labels:
        values = []
        for side in (before, after):
            column = columns[side.which]
            if column is None:
                values.append(NotRead(side.power.reason))
            else:
                values.append(column.get(label, "split in the rows below"))
        rows.append([label, compare.show(values[0]), compare.show(values[1]), compare.change(*values, 3, True)])
    return baseline.table(f"Clock power on the workload at typical, mW ({before.run} and {after.run}, "
                          f"power/instances.tsv of each sign-off)", ["Part", before.run, after.run, "Change"], rows)


def notes(before, after):
    lines = []
    for side in (before, after):
        name = f"{side.which.capitalize()} ({side.run})"
        if isinstance(side.slow_source, NotRead):
            arrivals = f"no arrivals ({side.slow_source.reason})"
        else:
            check = side.arrival_check
            arrivals = (f"arrivals at slow on {side.slow_source} with the flow's slow Liberty, "
                        + (f"within {check * 1e3:.2f} ps of the sign-off's own at every register clock pin"
                           if not isinstance(check, NotRead) else
                           f"not compared with the sign-off's own ({check.reason})"))
        lines.append(f"{name}: database {side.build / '6_final.odb'}, {arrivals}.")
        if isinstance(side.power, NotRead):
            lines.append(f"{name}: clock power not read ({side.power.reason}).")
            continue
        if isinstance(side.split, NotRead):
            lines.append(f"{name}: the clock nets' switching is not split ({side.split.reason}).")
        else:
            split = side.split
            lines.append(
                f"{name}: the switching of each of the {split['nets']:,} clock nets is shared out by capacitance, "
                f"which makes it an estimate. The driver's switching power in instances.tsv is split in the ratio "
                f"of the wire (the net's total in the sign-off's {TYPICAL}.spef, which holds no pin capacitance) "
                f"and of each group of pins (the larger of rise and fall capacitance in the kit's typical "
                f"Liberty) to their sum. Recomputed as half of C V\u00b2 times the sign-off's toggle density at "
                f"{split['voltage']:.2f} V, the nets give {100 * split['deviation']:+.2f}% of instances.tsv's "
                f"{split['switching'] * 1e3:.3f} mW, and the script fails beyond "
                f"{100 * SWITCHING_TOLERANCE:.1f}% (worst single net above 1 uW {100 * split['worst'][0]:.1f}%, "
                f"driven by ``{split['worst'][1]}``).")
        added, total = side.power_sum
        text = (f"{name}: the parts add up to {added:.4f} mW against {total:.4f} mW for the clock cells in "
                f"instances.tsv, and the script fails beyond {SUM_TOLERANCE_MW} mW.")
        group = side.figures.get("clock_power_mw") if not isinstance(side.figures, NotRead) else None
        if isinstance(group, (int, float)):
            text += (f" The sign-off's clock group (clock_power_mw) is {group:.3f} mW, {group - total:+.3f} mW "
                     f"from that total. The sign-off groups cells its own way, and which cells make the "
                     f"difference was not examined.")
        lines.append(text)
    lines.append("The clock cells are the buffers, inverters, delay cells and clock gates traced from the three "
                 "clock pads, so the pads themselves are left out. A repeater is such a buffer or delay cell whose "
                 "output drives exactly one pin, the input of another buffer or delay cell, so it adds a stage "
                 "without a branch. Registers are the flops (cells sg13g2_df* and sg13g2_sdf*), with the unused "
                 "spare flops counted apart.")
    return "".join(textwrap.fill(line, width=110, initial_indent="* ", subsequent_indent="  ") + "\n"
                   for line in lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    for which in ("before", "after"):
        parser.add_argument(f"--{which}-build", type=Path, required=True)
        parser.add_argument(f"--{which}-signoff", type=Path, required=True)
        parser.add_argument(f"--{which}-run", required=True)
        parser.add_argument(f"--{which}-slow-spef", type=Path,
                            help="an extraction at slow to time the run on instead of the sign-off's own")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--work", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    temporary = None
    if arguments.work is None:
        temporary = tempfile.TemporaryDirectory(prefix="clock_tree_report_")
        arguments.work = Path(temporary.name)
    arguments.work = arguments.work.resolve()
    arguments.work.mkdir(parents=True, exist_ok=True)

    settings = baseline.read_settings(baseline.REPOSITORY / "flow/config.mk")
    before = read_run(arguments, settings, "before")
    after = read_run(arguments, settings, "after")
    tables = [half_table(before, after, "north"), half_table(before, after, "south"), overall_table(before, after),
              tree_table(before, after), power_table(before, after)]
    text = [f".. Tables written by scripts/clock_tree_report.py from the final databases and sign-offs of "
            f"{before.run} and {after.run}.\n\n", notes(before, after)] + tables
    arguments.output.write_text("".join(text))
    note(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
