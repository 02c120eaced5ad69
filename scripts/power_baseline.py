#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import statistics
import subprocess
import sys
import textwrap
import time
from pathlib import Path

from bist_sim import CLOCK_GATE

REPOSITORY = Path(__file__).resolve().parent.parent
PADS = {"u_pad_core_clk": "core_clk", "u_pad_afe_clk": "afe_clk", "u_pad_out_clk": "out_clk"}
CLOCKS = ["core_clk", "afe_clk", "out_clk"]
HALVES = {"u_clock_spine_north": "north", "u_clock_spine_south": "south"}
WRAPPERS = {"vdec_clock_gate", "vdec_sram", "vdec_sync", "vdec_reset_sync"}
GATE_CELL = "sg13g2_slgcp_1"
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$mux", "$bwmux"}
CORE_PERIOD_NS = 9.259

# Context rings of six entries that advance every cycle, by unit, register name and RTL file.
# Since release 1.6 the comb's histories and the low-pass delay lines are per-channel entries
# behind clock gates; in a build before it, their ring registers count as other registers.
RINGS = [
    ("u_core.u_frontend", r"ring_(head|[2-6])", "frontend.sv"),
    ("u_core.u_resampler", r"ring_(head|[2-6])", "resampler.sv"),
    ("u_core.u_chroma_demod.u_burst", r"context_ring", "chroma_demod_burst.sv"),
    ("u_core.u_chroma_demod.u_mixer", r"context_ring", "chroma_demod_mixer.sv"),
]

# Counts, for each clock, the rising edges at which each enable net is high
COUNTER_MODEL = """
module power_enable_count #(
  parameter int WIDTH = 1,
  parameter string NAME = ""
) (
  input logic             clock,
  input logic [WIDTH-1:0] enable
);
  longint cycles;
  longint active [WIDTH];

  initial begin
    cycles = 0;
    for (int i = 0; i < WIDTH; i++) begin
      active[i] = 0;
    end
  end

  always @(posedge clock) begin
    cycles <= cycles + 1;
    for (int i = 0; i < WIDTH; i++) begin
      if (enable[i] === 1'b1) begin
        active[i] <= active[i] + 1;
      end
    end
  end

  final begin
    $display("ENABLE %s cycles %0d", NAME, cycles);
    for (int i = 0; i < WIDTH; i++) begin
      $display("ENABLE %s %0d %0d", NAME, i, active[i]);
    end
  end
endmodule
"""


def fail(message):
    print(f"power_baseline: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"power_baseline: {message}", flush=True)


def run(command, log, cwd=REPOSITORY, env=None, timeout=3600):
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} ran out of time, see {log}")
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return time.time() - started


def need(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    return path


# SETTINGS
# The flow's settings file, one NAME := value a line with $(NAME) references
def read_settings(path):
    values = {}

    def lookup(match):
        name = match.group(1)
        if name in values:
            return values[name]
        if name in os.environ:
            return os.environ[name]
        fail(f"{path}: $({name}) is set nowhere")

    for line in need(path).read_text().replace("\\\n", " ").splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"([A-Z][A-Z0-9_]*)\s*(?::=|\?=)\s*(.*)", line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        values[match.group(1)] = " ".join(re.sub(r"\$\((\w+)\)", lookup, match.group(2)).split())
    return values


# LAYOUT DUMP
def dump_layout(arguments, settings, folder, build, stage, spef):
    folder.mkdir(parents=True, exist_ok=True)
    names = ["cells.tsv", "nets.tsv"] + (["arrivals.tsv", "slacks.tsv"] if spef else [])
    if arguments.reuse and all((folder / name).is_file() for name in names):
        return folder
    need(build / f"{stage}.odb")
    environment = dict(os.environ, **settings)
    environment.update(FLOW_DIR=str(build), NUM_CORES=str(arguments.threads), SDC_FILE="constraints/func.sdc",
                       BASELINE_STAGE=stage, BASELINE_OUT=str(folder), BASELINE_SPEF=str(need(spef)) if spef else "")
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
                   "scripts/power_baseline.tcl"], folder / "openroad.log", env=environment)
    for name in names:
        need(folder / name)
    note(f"{stage} of {build} read in {seconds:.0f} s")
    return folder


# LAYOUT
def clean(name):
    return name.replace("\\", "")


def split_pin(text):
    if text.startswith("PIN:"):
        return None, text[4:]
    instance, _, pin = text.rpartition("/")
    if not instance:
        fail(f"pin {text} names no instance")
    return clean(instance), pin


def read_layout(folder, timed=True):
    cells = {}
    for number, line in enumerate(need(folder / "cells.tsv").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"cells.tsv:{number}: unparsed line: {line}")
        cells[clean(fields[0])] = {"master": fields[1], "type": fields[2], "x": float(fields[3]), "y": float(fields[4])}
    nets = {}
    driver_of = {}
    net_of = {}
    for number, line in enumerate(need(folder / "nets.tsv").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"nets.tsv:{number}: unparsed line: {line}")
        name = clean(fields[0])
        drivers = [split_pin(text) for text in fields[2].split()]
        loads = [split_pin(text) for text in fields[3].split()]
        nets[name] = {"type": fields[1], "drivers": drivers, "loads": loads}
        for pin in drivers + loads:
            if pin[0] is not None:
                net_of[pin] = name
        for pin in drivers:
            if pin[0] is not None:
                driver_of[pin[0]] = driver_of.get(pin[0], []) + [name]
    arrivals = {}
    for number, line in enumerate(need(folder / "arrivals.tsv").read_text().splitlines() if timed else [], 1):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"arrivals.tsv:{number}: unparsed line: {line}")
        if fields[3] == "-":
            continue
        arrivals[(split_pin(fields[0]), fields[3])] = float(fields[4])
    return {"cells": cells, "nets": nets, "outputs": driver_of, "net_of": net_of, "arrivals": arrivals}


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


# CLOCK TREE
# Each clock pin is traced up through buffers, inverters, delay cells and clock gates to its pad
def trace_clock(layout, pin, memo):
    chain = []
    net = layout["net_of"].get(pin)
    seen = set()
    while True:
        if net is None:
            return None
        if net in memo:
            rest = memo[net]
            return None if rest is None else chain + rest
        if net in seen:
            fail(f"clock net {net} lies on a loop")
        seen.add(net)
        drivers = layout["nets"][net]["drivers"]
        if len(drivers) != 1 or drivers[0][0] is None:
            memo[net] = None
            return None
        instance, _ = drivers[0]
        master = layout["cells"][instance]["master"]
        if instance in PADS:
            chain.append(instance)
            return chain
        if re.match(r"sg13g2_(buf|inv|dlygate)", master):
            chain.append(instance)
            net = layout["net_of"].get((instance, "A"))
        elif re.match(r"sg13g2_s?lgcp", master):
            chain.append(instance)
            net = layout["net_of"].get((instance, "CLK"))
        else:
            return None


def clock_path(layout, pin, memo):
    chain = trace_clock(layout, pin, memo)
    if chain is None:
        return None
    # Memoize every net of the chain for the pins that share it
    net = layout["net_of"].get(pin)
    for position, instance in enumerate(chain):
        memo.setdefault(net, chain[position:])
        master = layout["cells"][instance]["master"]
        if instance in PADS:
            break
        net = layout["net_of"].get((instance, "CLK" if "lgcp" in master else "A"))
    return chain


def describe_pin(layout, pin, memo):
    chain = clock_path(layout, pin, memo)
    if chain is None:
        return None
    clock = PADS[chain[-1]]
    gates = [instance for instance in chain if "lgcp" in layout["cells"][instance]["master"]]
    half = None
    depth = None
    for position, instance in enumerate(chain):
        if instance in HALVES:
            half = HALVES[instance]
            depth = position
            break
    return {"clock": clock, "chain": chain, "gate": gates[0] if gates else None, "half": half, "depth": depth}


# COARSE SYNTHESIS
def rtl_files(arguments):
    design = json.loads(need(arguments.source / "design.json").read_text())
    files = [need(arguments.source / "rtl" / Path(name).name) for name in design["files"]]
    bench = [need(REPOSITORY / name) for name in design["bench"]["files"]]
    return design, files, bench


def synthesize_coarse(arguments, settings, work):
    folder = work / "enables"
    folder.mkdir(parents=True, exist_ok=True)
    output = folder / "coarse.json"
    if arguments.reuse and output.is_file():
        return output
    design, files, _ = rtl_files(arguments)
    environment = dict(os.environ, **settings)
    environment.update(DESIGN=design["top"], ENABLES_DIR=str(folder), RTL_FILES=" ".join(map(str, files)))
    seconds = run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-c",
                   str(REPOSITORY / "scripts/power_baseline_enables.tcl")], folder / "yosys.out", env=environment)
    note(f"coarse synthesis in {seconds:.0f} s")
    return need(output)


def parameter(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def read_coarse(path, top):
    module = json.loads(path.read_text())["modules"][top]
    public = {}
    hidden = {}
    for name, net in module["netnames"].items():
        offset = net.get("offset", 0)
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            number = offset + (len(bits) - 1 - index if net.get("upto", 0) else index)
            label = name if len(bits) == 1 and offset == 0 else f"{name}[{number}]"
            if not net.get("hide_name"):
                public.setdefault(bit, []).append(label)
            else:
                hidden.setdefault(bit, []).append(name)
    drivers = {}
    registers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    drivers[bit] = (cell, port, index)
        if not re.search(r"dff", cell["type"], re.I):
            continue
        source = cell["attributes"].get("src", "")
        enable = None
        if "EN" in cell["connections"]:
            if len(cell["connections"]["EN"]) != 1:
                fail(f"{name}: enable of {len(cell['connections']['EN'])} bits")
            enable = (cell["connections"]["EN"][0], parameter(cell["parameters"]["EN_POLARITY"]))
        for bit in cell["connections"]["Q"]:
            for label in public.get(bit, []):
                registers[label] = {"type": cell["type"], "enable": enable,
                                    "module": Path(source.split(":")[0]).stem if source else ""}
    return {"registers": registers, "public": public, "hidden": hidden, "drivers": drivers, "shapes": {}}


# Memory mapping leaves each bit of a register array's write enable on a net of its own, so
# enables are compared by the logic that drives them: equal cones of equal cells on equal inputs
def enable_shape(coarse, bit):
    shapes = coarse["shapes"]
    stack = [bit]
    while stack:
        top = stack[-1]
        if top in shapes:
            stack.pop()
            continue
        if isinstance(top, str):
            shapes[top] = ("constant", top)
            stack.pop()
            continue
        driver = coarse["drivers"].get(top)
        if driver is None or re.search(r"dff|^sg13g2|^RM_", driver[0]["type"], re.I):
            shapes[top] = ("net", top)
            stack.pop()
            continue
        cell, port, index = driver
        inputs = [(name, cell["connections"][name]) for name, direction in sorted(cell["port_directions"].items())
                  if direction == "input"]
        output = len(cell["connections"][port])
        parameters = tuple(sorted(cell["parameters"].items()))
        # A bit of a bitwise cell depends on the same bit of its data inputs alone
        if cell["type"] in BITWISE and all(len(bits) == output or name == "S" for name, bits in inputs):
            inputs = [(name, bits if name == "S" else [bits[index]]) for name, bits in inputs]
            parameters = ()
            index = 0
        elif cell["type"] == "$pmux" and len(cell["connections"]["A"]) == output:
            inputs = [("A", [cell["connections"]["A"][index]]),
                      ("B", cell["connections"]["B"][index::output]), ("S", cell["connections"]["S"])]
            parameters = ()
            index = 0
        waiting = [item for _, bits in inputs for item in bits if item not in shapes]
        if waiting:
            stack.extend(waiting)
            continue
        key = (cell["type"], port, index, parameters,
               tuple((name, tuple(shapes[item] for item in bits)) for name, bits in inputs))
        shapes[top] = ("cone", coarse.setdefault("interned", {}).setdefault(key, len(coarse["interned"])))
        stack.pop()
    return shapes[bit]


def enable_name(coarse, bit, unit):
    names = coarse["public"].get(bit, [])
    if names:
        inside = [name for name in names if name.startswith(unit + ".")]
        return min(inside or names, key=len)
    hidden = re.search(r"\$memory\\(\S+?)\$wren\[(\d+)\]", " ".join(coarse["hidden"].get(bit, [])))
    if hidden:
        memory = hidden.group(1)
        memory = memory[len(unit) + 1:] if memory.startswith(unit + ".") else memory
        return f"write enable of {memory}[{hidden.group(2)}]"
    if bit not in coarse["drivers"]:
        return "undriven"
    cell = coarse["drivers"][bit][0]
    kind = cell["type"].lstrip("$")
    source = cell["attributes"].get("src", "").split("|")[0]
    if source:
        file, _, line = source.partition(":")
        return f"{kind} at {Path(file).name}:{line.split('.')[0]}"
    inputs = []
    for port, direction in sorted(cell["port_directions"].items()):
        if direction == "input":
            for item in cell["connections"][port]:
                names = coarse["public"].get(item, [])
                if names and names[0] not in inputs:
                    inputs.append(min(names, key=len))
    if not inputs:
        return f"{kind} of internal nets"
    shown = [name[len(unit) + 1:] if name.startswith(unit + ".") else name for name in inputs[:3]]
    return f"{kind} of {', '.join(shown)}{', ...' if len(inputs) > 3 else ''}"


# REGISTERS
def unit_of_register(name, module):
    parts = name.split(".")[:-1]
    instances = [index for index, part in enumerate(parts) if part.startswith("u_")]
    if module in WRAPPERS and instances:
        instances.pop()
    return ".".join(parts[:instances[-1] + 1]) if instances else "ahlen_vdec"


def read_used_spares(build):
    used = {}
    path = build / "used_spares.txt"
    if not path.is_file():
        return used
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        pins = dict(field.split("=", 1) for field in fields[2:])
        if is_flop(fields[1]):
            used[fields[0]] = clean(pins["Q"])
    return used


def read_registers(layout, coarse, used_spares):
    memo = {}
    registers = {}
    spares = []
    for instance, cell in layout["cells"].items():
        if not is_flop(cell["master"]):
            continue
        clock = describe_pin(layout, (instance, "CLK"), memo)
        if clock is None:
            fail(f"{instance}/CLK traces to no clock pad")
        if instance.startswith("spare_") and instance not in used_spares:
            spares.append(dict(clock, instance=instance, master=cell["master"]))
            continue
        if instance in used_spares:
            name = used_spares[instance]
            fine = None
        else:
            match = re.fullmatch(r"(.*)\$(_[A-Z0-9_]+_)", instance)
            if not match:
                fail(f"flop {instance} carries no register name")
            name, fine = match.groups()
        rtl = coarse["registers"].get(name)
        if rtl is None:
            fail(f"register {name} ({instance}) is not in the coarse synthesis")
        # The final netlist decides: a flop has a load enable where synthesis mapped an enable flop
        enabled = "DFFE" in fine if fine is not None else rtl["enable"] is not None
        registers[name] = dict(clock, instance=instance, master=cell["master"], fine=fine, rtl=rtl["type"],
                               enabled=enabled, enable=rtl["enable"] if enabled else None,
                               module=rtl["module"], unit=unit_of_register(name, rtl["module"]))
    return registers, spares


def classify(registers):
    patterns = [(unit, re.compile(re.escape(unit) + r"\." + pattern + r"(\[\d+\])?$"), file)
                for unit, pattern, file in RINGS]
    rings = collections.Counter()
    for name, register in registers.items():
        ring = [unit for unit, pattern, _ in patterns if pattern.match(name)]
        if register["gate"] is not None:
            kind = "gated"
        elif register["enabled"]:
            kind = "enabled"
        elif ring:
            kind = "ring"
            rings[ring[0]] += 1
        else:
            kind = "other"
        if ring and kind != "ring":
            fail(f"ring register {name} is {kind}, not loaded every cycle")
        register["kind"] = kind
    for unit, _, file in RINGS:
        if rings[unit] == 0 or rings[unit] % 6:
            fail(f"{unit}: {rings[unit]} ring registers, not six entries of one width ({file})")
    return rings


def enable_banks(registers, coarse):
    banks = {}
    for name, register in registers.items():
        if register["kind"] != "enabled":
            continue
        enable = register["enable"]
        shape = None if enable is None else (enable_shape(coarse, enable[0]), enable[1])
        key = (register["clock"], shape if shape is not None else name)
        bank = banks.setdefault(key, {"clock": register["clock"], "enable": enable, "registers": [],
                                      "nets": set(), "units": collections.Counter()})
        bank["registers"].append(name)
        bank["units"][register["unit"]] += 1
        if enable is not None:
            bank["nets"].add(enable[0])
    for bank in banks.values():
        unit = bank["units"].most_common(1)[0][0]
        bank["unit"] = unit
        if bank["enable"] is None:
            bank["name"] = "unresolved"
            continue
        names = [enable_name(coarse, net, unit) for net in sorted(bank["nets"], key=str)]
        public = [name for name in names if " " not in name]
        bank["name"] = min(public, key=len) if public else names[0]
    return banks


# ENABLE DUTY
# The coarse netlist, with one net of each bank brought out to a port, runs the bench's workload,
# and a counter bound into the top counts the clock edges at which each net is high
def simulate_enables(arguments, settings, work, coarse_path, banks):
    folder = work / "simulation"
    folder.mkdir(parents=True, exist_ok=True)
    design, _, bench = rtl_files(arguments)
    top_name = design["top"]
    probes = {clock: [] for clock in CLOCKS}
    for bank in banks.values():
        bank["duty"] = None
        if bank["enable"] is None:
            continue
        net = sorted(bank["nets"], key=str)[0]
        if isinstance(net, str):
            bank["duty"] = float(net == str(bank["enable"][1]))
            continue
        bank["probe"] = (bank["clock"], len(probes[bank["clock"]]))
        probes[bank["clock"]].append(net)
    log = folder / "bench.log"
    if not (arguments.reuse and log.is_file()):
        data = json.loads(coarse_path.read_text())
        top = data["modules"][top_name]
        binds = []
        for clock, nets in probes.items():
            if not nets:
                continue
            port = f"power_enable_{clock}"
            top["ports"][port] = {"direction": "output", "bits": nets}
            top["netnames"][port] = {"hide_name": 0, "bits": nets, "attributes": {}}
            binds.append(f"bind {top_name} power_enable_count #(.WIDTH({len(nets)}), .NAME(\"{clock}\")) "
                         f"u_{port} (.clock({clock}), .enable({port}));\n")
        (folder / "probed.json").write_text(json.dumps(data))
        (folder / "counter.sv").write_text(COUNTER_MODEL + "".join(binds))
        run(["yosys", "-q", "-p", f"read_json {folder / 'probed.json'}; hierarchy -top {top_name}; techmap; "
             f"opt_clean; write_verilog -noattr {folder / 'design.v'}"], folder / "yosys.log")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {settings['STDCELL_LIB_SLOW']}; "
             f"read_liberty -ignore_miss_func {settings['IO_LIB_SLOW']}; write_verilog -noattr {folder / 'cells.v'}"],
            folder / "cells.log")
        cells = re.sub(r"module " + GATE_CELL + r"\b.*?endmodule\n", "", (folder / "cells.v").read_text(), flags=re.S)
        (folder / "cells.v").write_text(cells + CLOCK_GATE)
        kit = Path(settings["KIT_DIR"])
        sources = [folder / "cells.v", need(kit / f"sg13g2_sram/verilog/{settings['SRAM']}.v"),
                   need(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                   folder / "design.v", folder / "counter.sv", *bench]
        seconds = run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module",
                       design["bench"]["top"], "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
                       "--x-assign", "unique", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-O1", "-CFLAGS", "-O1",
                       "--Mdir", str(folder / "obj"), *map(str, sources)], folder / "verilator.log", timeout=3600)
        note(f"bench built in {seconds:.0f} s")
        seconds = run([str(folder / f"obj/V{design['bench']['top']}"), "+verilator+seed+1", "+test=workload",
                       f"+period_ns={CORE_PERIOD_NS}"], log, timeout=1800)
        note(f"workload run in {seconds:.0f} s")
    text = log.read_text()
    if "BENCH PASS" not in text:
        fail(f"the workload did not pass on the probed netlist, see {log}")
    cycles = {}
    counts = {}
    for line in text.splitlines():
        if not line.startswith("ENABLE "):
            continue
        match = re.fullmatch(r"ENABLE (\w+) cycles (\d+)", line) or re.fullmatch(r"ENABLE (\w+) (\d+) (\d+)", line)
        if not match:
            fail(f"{log}: unparsed line: {line}")
        if match.re.pattern.endswith(r"cycles (\d+)"):
            cycles[match.group(1)] = int(match.group(2))
        else:
            counts[(match.group(1), int(match.group(2)))] = int(match.group(3))
    for clock, nets in probes.items():
        if nets and not cycles.get(clock):
            fail(f"{log}: no {clock} cycles counted")
        for index in range(len(nets)):
            if (clock, index) not in counts:
                fail(f"{log}: no count of {clock} enable {index}")
    for bank in banks.values():
        if "probe" in bank:
            clock, index = bank["probe"]
            active = counts[(clock, index)] / cycles[clock]
            bank["duty"] = active if bank["enable"][1] else 1.0 - active
    return {clock: count for clock, count in cycles.items()}


# CLOCK NETWORK
def clock_network(layout):
    cells = layout["cells"]
    nets = layout["nets"]
    tree_nets = {}
    members = {}
    frontier = [(layout["net_of"].get((pad, "p2c")), clock) for pad, clock in PADS.items()]
    if any(net is None for net, _ in frontier):
        fail("a clock pad's core pin is on no net")
    while frontier:
        net, clock = frontier.pop()
        if net in tree_nets:
            continue
        tree_nets[net] = clock
        for instance, pin in nets[net]["loads"]:
            if instance is None:
                continue
            master = cells[instance]["master"]
            if (re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A") or \
                    (re.match(r"sg13g2_s?lgcp", master) and pin == "CLK"):
                members[instance] = clock
                frontier.extend((output, clock) for output in layout["outputs"].get(instance, []))
    return tree_nets, members


# The tree step of release 1.4 adds a delay element ahead of a clock gate and a level buffer under
# a half's spine buffer; either may be a delay cell, so the name decides before the cell
def clock_role(name, master):
    if "lgcp" in master:
        return "clock gate"
    for prefix, role in (("clock_balance_buffer", "balance buffer"), ("clock_leaf_buffer", "sparse-leaf buffer"),
                         ("clock_gate_delay", "gate delay element"), ("clock_level_", "level buffer"),
                         ("clkload", "dummy load"), ("clkbuf_", "tree buffer"), ("u_clock_", "fixed buffer")):
        if name.startswith(prefix):
            return role
    if master.startswith("sg13g2_dlygate"):
        return "delay cell"
    return "repair buffer"


def describe_clock(layout, registers, spares):
    cells = layout["cells"]
    tree_nets, members = clock_network(layout)
    memo = {}
    network = {}
    for instance, clock in members.items():
        master = cells[instance]["master"]
        pin = (instance, "CLK" if "lgcp" in master else "A")
        where = describe_pin(layout, pin, memo)
        if where is None:
            fail(f"clock cell {instance} traces to no pad")
        chain = where["chain"]
        if instance in HALVES:
            place = HALVES[instance]
        elif where["half"] is not None:
            place = where["half"]
        elif instance.startswith("u_clock_macro") or any(item.startswith("u_clock_macro") for item in chain):
            place = "macro"
        elif clock == "core_clk":
            place = "trunk"
        else:
            place = clock
        network[instance] = {"clock": clock, "master": master, "role": clock_role(instance, master), "place": place,
                             "level": None if where["depth"] is None else where["depth"] + 1,
                             "below_gate": where["gate"], "loads": 0}
    for instance, cell in network.items():
        cell["loads"] = sum(len(layout["nets"][net]["loads"]) for net in layout["outputs"].get(instance, []))
    return tree_nets, network


# SIGN-OFF FILES
def read_figures(path):
    figures = json.loads(need(path).read_text()).get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} gives no figure {name}")
    return figures


def read_power(path, cells):
    lines = need(path).read_text().splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header {lines[0]}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        name = clean(fields[0])
        if name not in cells or cells[name]["master"] != fields[1]:
            fail(f"{path}:{number}: {name} ({fields[1]}) is not so in the final database")
        power[name] = dict(zip(("internal", "switching", "leakage", "total"), values))
    missing = [name for name, cell in cells.items() if name not in power]
    if missing:
        fail(f"{path} leaves out {len(missing)} instances, as {missing[0]}")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    # Lines that set a value must parse; the lines after them are the code that applies the values
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        name, _, pin = clean(match.group(1)).rpartition(".")
        activity[(name or None, pin)] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def activity_of(activity, pin):
    if pin not in activity:
        fail(f"no activity of {pin[0]}/{pin[1]} in the sign-off's workload run")
    return activity[pin]


def read_signoff_arrivals(path):
    arrivals = {}
    for line in need(path).read_text().splitlines():
        if line.startswith("sink\t"):
            fields = line.split("\t")
            if len(fields) != 4:
                fail(f"{path}: unparsed line: {line}")
            arrivals[(split_pin(fields[2]), fields[1])] = float(fields[3])
    if not arrivals:
        fail(f"{path} holds no clock arrival of a register")
    return arrivals


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line: {line}")
        instance = clean(fields[0])
        if instance not in slacks or float(fields[2]) < slacks[instance][1]:
            slacks[instance] = (fields[1], float(fields[2]))
    if not slacks:
        fail(f"{path} holds no slack")
    return slacks


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else float("nan")


def fit(points):
    points = list(points)
    count = len(points)
    if count < 3:
        fail(f"a fit of {count} points")
    mean_x = mean(x for x, _ in points)
    mean_y = mean(y for _, y in points)
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread if spread else 0.0
    return mean_y - slope * mean_x, slope


# CLOCK TREE FIGURES
def is_synthesis_gate(name):
    return re.fullmatch(r"clock_gate_\d+", name) is not None


# Synthesis names its gates clock_gate_N, so they are grouped by the unit of their registers
def gate_group(name, registers=()):
    if is_synthesis_gate(name):
        units = collections.Counter(generic(register["unit"]) for register in registers)
        return f"clock_gate_* of {units.most_common(1)[0][0] if units else 'no register'}"
    return generic(re.sub(r"\.u_gate$", "", name))


def gate_label(group):
    def short(name):
        return name[len("u_core."):] if name.startswith("u_core.") else name
    if group.startswith("clock_gate_* of "):
        return f"``clock_gate_*`` of ``{short(group[len('clock_gate_* of '):])}``"
    return f"``{short(group)}``"


def tree_figures(layout, registers, spares, network, signoff_arrivals):
    arrivals = layout["arrivals"]
    worst = 0.0
    pins = []
    for register in list(registers.values()) + spares:
        key = ((register["instance"], "CLK"), register["clock"])
        if key not in arrivals or key not in signoff_arrivals:
            fail(f"no clock arrival of {register['instance']}/CLK at slow")
        worst = max(worst, abs(arrivals[key] - signoff_arrivals[key]))
        register["arrival"] = arrivals[key]
        pins.append(register)
    if worst > 0.002:
        fail(f"clock arrivals differ from the sign-off's by up to {worst:.4f} ns")
    figures = {"arrival_check": worst, "halves": {}, "gates": {}, "macro": {}}
    core = [pin for pin in pins if pin["clock"] == "core_clk"]
    figures["core"] = core
    for half in ("north", "south"):
        members = [pin for pin in core if pin["half"] == half]
        ungated = [pin for pin in members if pin["gate"] is None]
        gated = [pin for pin in members if pin["gate"] is not None]
        cells = [cell for cell in network.values() if cell["place"] == half]
        figures["halves"][half] = {
            "pins": members, "ungated": ungated, "gated": gated,
            "spares": [pin for pin in members if pin["instance"].startswith("spare_") and pin["instance"] in
                       {spare["instance"] for spare in spares}],
            "levels_ungated": collections.Counter(pin["depth"] for pin in ungated),
            "levels_gated": collections.Counter(pin["depth"] for pin in gated),
            "cells": collections.Counter((cell["role"], cell["master"]) for cell in cells),
            "gate_levels": collections.Counter(cell["level"] for cell in cells if cell["role"] == "clock gate"),
        }
    if any(pin["half"] is None for pin in core):
        fail("a core_clk register reaches neither half of the tree")
    memo = {}
    for half in ("north", "south"):
        figures["halves"][half]["gate_levels_bare"] = collections.Counter()
        figures["halves"][half]["levels_gated_bare"] = collections.Counter()
    for instance, cell in network.items():
        if cell["role"] != "clock gate":
            continue
        chain = describe_pin(layout, (instance, "CLK"), memo)["chain"]
        below = [pin for pin in core if pin["gate"] == instance]
        figures["gates"][instance] = {
            "group": gate_group(instance, below), "half": cell["place"], "level": cell["level"], "registers": below,
            "ahead": sum(1 for item in chain if item in network and network[item]["role"] == "balance buffer"),
            "below": sum(1 for other in network.values() if other["below_gate"] == instance and
                         other["role"] not in ("dummy load", "clock gate")),
            "arrival": arrivals[((instance, "CLK"), "core_clk")]}
        gate = figures["gates"][instance]
        figures["halves"][cell["place"]]["gate_levels_bare"][gate["level"] - gate["ahead"]] += 1
        for pin in below:
            figures["halves"][cell["place"]]["levels_gated_bare"][pin["depth"] - gate["ahead"]] += 1
    macro_pins = [(pin, value) for (pin, clock), value in arrivals.items()
                  if clock == "core_clk" and pin[1] == "A_CLK" and layout["cells"][pin[0]]["type"] == "BLOCK"]
    if len(macro_pins) != 12:
        fail(f"{len(macro_pins)} macro A_CLK arrivals at slow, not 12")
    figures["macro"] = {"arrivals": [value for _, value in macro_pins],
                        "cells": collections.Counter(cell["master"] for cell in network.values()
                                                     if cell["place"] == "macro")}
    for clock in ("afe_clk", "out_clk"):
        members = [pin for pin in pins if pin["clock"] == clock]
        levels = collections.Counter(len(pin["chain"]) - 1 for pin in members)
        figures[clock] = {"pins": members, "levels": levels,
                          "cells": collections.Counter((cell["role"], cell["master"]) for cell in network.values()
                                                       if cell["clock"] == clock)}
    return figures


def delay_cells(layout, network, power):
    groups = collections.defaultdict(lambda: {"count": 0, "masters": collections.Counter(), "power": 0.0})
    for name, cell in layout["cells"].items():
        if not cell["master"].startswith("sg13g2_dlygate"):
            continue
        if name in network:
            group = "in clock nets"
        elif name.startswith("hold"):
            group = "hold repair (data paths)"
        elif name.startswith("u_lane_delay"):
            group = "lane output delay"
        elif name.startswith("u_input_delay"):
            group = "AFE input delay"
        elif name.startswith("u_scan_delay"):
            group = "scan input delay"
        else:
            group = "other"
        groups[group]["count"] += 1
        groups[group]["masters"][cell["master"]] += 1
        groups[group]["power"] += power[name]["total"]
    return groups


# UNITS
# A cell whose name keeps its RTL hierarchy belongs to the unit of its name. Synthesis names its
# logic cells without hierarchy, and the flow's repair buffers are named by kind, so each such cell
# goes to the unit that takes most of its output's loads, through other such cells.
def attribute_units(layout, registers, spares, network, power):
    cells = layout["cells"]
    unit_names = {register["unit"] for register in registers.values()}
    owner = {}
    for register in registers.values():
        owner[register["instance"]] = register["unit"]
    for spare in spares:
        owner[spare["instance"]] = "spare cells"
    voter = {}
    gated_units = collections.defaultdict(collections.Counter)
    for register in registers.values():
        if register["gate"] is not None:
            gated_units[register["gate"]][register["unit"]] += 1
    for name, cell in cells.items():
        if name in owner:
            continue
        parts = name.split(".")
        named = next((".".join(parts[:count]) for count in range(len(parts) - 1, 0, -1)
                      if ".".join(parts[:count]) in unit_names), None)
        if name in network:
            owner[name] = "clock network"
            # A clock gate's enable logic belongs to the gate's unit, for a synthesis gate the unit of
            # most of its registers
            if named is not None:
                voter[name] = named
            elif network[name]["role"] == "clock gate" and gated_units[name]:
                voter[name] = gated_units[name].most_common(1)[0][0]
        elif cell["type"].startswith("PAD") or cell["type"] == "COVER":
            owner[name] = "pads"
        elif name.startswith("spare_"):
            owner[name] = "spare cells"
        elif cell["type"] not in ("CORE", "BLOCK"):
            owner[name] = "physical cells"
        elif named is not None:
            owner[name] = named
    def loads(instance):
        for net in layout["outputs"].get(instance, []):
            for load, _ in layout["nets"][net]["loads"]:
                yield load

    def vote(votes, instance):
        if instance is None:
            votes["pads"] += 1
        elif instance in voter:
            votes[voter[instance]] += 1
        elif owner[instance] not in ("clock network", "physical cells"):
            votes[owner[instance]] += 1

    for name in cells:
        if name in owner:
            continue
        votes = {name: collections.Counter()}
        stack = [(name, loads(name))]
        while stack:
            top, pending = stack[-1]
            for load in pending:
                if load is None or load in owner:
                    vote(votes[top], load)
                elif load not in votes:
                    votes[load] = collections.Counter()
                    stack.append((load, loads(load)))
                    break
            else:
                stack.pop()
                owner[top] = votes[top].most_common(1)[0][0] if votes[top] else "unattributed"
                if stack:
                    vote(votes[stack[-1][0]], top)
    return owner


def unit_power(owner, power, cells, registers):
    units = collections.defaultdict(lambda: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0,
                                             "cells": 0, "named": 0.0, "registers": 0, "register_power": 0.0,
                                             "macro_power": 0.0})
    flops = {register["instance"] for register in registers.values()}
    for name, unit in owner.items():
        record = units[unit]
        for key in ("internal", "switching", "leakage", "total"):
            record[key] += power[name][key]
        record["cells"] += 1
        if "." in name:
            record["named"] += power[name]["total"]
        if name in flops:
            record["registers"] += 1
            record["register_power"] += power[name]["total"]
        if cells[name]["type"] == "BLOCK":
            record["macro_power"] += power[name]["total"]
    return units


# LEVERS
def register_clock_power(registers, network, layout, power, activity):
    static = collections.defaultdict(list)
    for register in registers.values():
        if register["clock"] != "core_clk" or register["gate"] is not None:
            continue
        if activity_of(activity, (register["instance"], "Q"))[0] == 0.0:
            static[register["master"]].append(power[register["instance"]]["internal"])
    pins = 0
    switching = 0.0
    for name, cell in network.items():
        if cell["clock"] != "core_clk" or cell["below_gate"] or cell["role"] not in ("tree buffer",
                                                                                     "sparse-leaf buffer"):
            continue
        for net in layout["outputs"].get(name, []):
            loads = layout["nets"][net]["loads"]
            if loads and all(instance is not None and is_flop(layout["cells"][instance]["master"]) and pin == "CLK"
                             for instance, pin in loads):
                switching += power[name]["switching"]
                pins += len(loads)
    counts = {master: len(values) for master, values in static.items()}
    if sum(counts.values()) < 100 or pins < 1000:
        fail(f"too few static registers ({counts}) or leaf pins ({pins}) for the clock power per register")
    everything = [value for values in static.values() for value in values]
    gates = [(activity_of(activity, (name, "GATE"))[1], power[name]["internal"])
             for name, cell in network.items() if cell["role"] == "clock gate"]
    fixed, slope = fit(gates)
    return {"pin_internal": statistics.median(everything), "static": sum(counts.values()),
            "leaf_switching": switching / pins, "leaf_pins": pins, "gate_fixed": fixed, "gate_slope": slope,
            "gates": len(gates), "gate_duty": (min(d for d, _ in gates), max(d for d, _ in gates))}


def gating_curve(banks, clock_power, sizes):
    per_register = clock_power["pin_internal"] + clock_power["leaf_switching"]
    rows = []
    for size in sizes:
        chosen = [bank for bank in banks.values() if bank["clock"] == "core_clk" and bank["duty"] is not None and
                  len(bank["registers"]) >= size]
        saved = sum(len(bank["registers"]) * (1.0 - bank["duty"]) * per_register for bank in chosen)
        cost = sum(clock_power["gate_fixed"] + clock_power["leaf_switching"] + clock_power["gate_slope"] * bank["duty"]
                   for bank in chosen)
        rows.append({"size": size, "banks": len(chosen), "registers": sum(len(bank["registers"]) for bank in chosen),
                     "saved": saved, "cost": cost, "net": saved - cost})
    return rows


def tree_lever(network, before, power, activity):
    energy = collections.defaultdict(lambda: [0.0, 0.0])
    for name, cell in network.items():
        if cell["clock"] == "core_clk" and cell["role"] == "tree buffer":
            energy[cell["master"]][0] += power[name]["internal"]
            energy[cell["master"]][1] += activity_of(activity, (name, "X"))[0]
    per_toggle = {master: internal / toggles for master, (internal, toggles) in energy.items() if toggles}
    _, earlier = clock_network(before)
    balance = [name for name, cell in network.items() if cell["role"] == "balance buffer"]
    added = [name for name in network if name not in earlier]
    if sorted(added) != sorted(balance):
        fail(f"the ECO added {len(added)} clock cells, of which {len(balance)} are balance buffers")
    resized = []
    for name, cell in network.items():
        if name in earlier and before["cells"][name]["master"] != cell["master"]:
            old = before["cells"][name]["master"]
            toggles = activity_of(activity, (name, "X"))[0]
            if old not in per_toggle or cell["master"] not in per_toggle:
                fail(f"no energy per toggle of {old} or {cell['master']} in the clock tree")
            resized.append((name, old, cell["master"], toggles * (per_toggle[cell["master"]] - per_toggle[old])))
    return {"balance": len(balance), "balance_power": sum(power[name]["total"] for name in balance),
            "resized": resized, "resize_power": sum(item[3] for item in resized), "per_toggle": per_toggle,
            "dummy": sum(power[name]["total"] for name, cell in network.items() if cell["role"] == "dummy load"
                         and cell["clock"] == "core_clk"),
            "dummy_count": sum(1 for cell in network.values() if cell["role"] == "dummy load" and
                               cell["clock"] == "core_clk")}


def sizing_lever(layout, network, power, activity, slacks, limits):
    energy = collections.defaultdict(lambda: [0.0, 0.0])
    candidates = []
    for name, (pin, slack) in slacks.items():
        if name in network or name.startswith("spare_"):
            continue
        master = layout["cells"][name]["master"]
        toggles = activity_of(activity, (name, pin))[0]
        energy[master][0] += power[name]["internal"]
        energy[master][1] += toggles
        match = re.fullmatch(r"(sg13g2_\w+?)_(\d+)", master)
        if match and int(match.group(2)) > 1:
            candidates.append((name, match.group(1), int(match.group(2)), slack, toggles))
    per_toggle = {master: internal / toggles for master, (internal, toggles) in energy.items() if toggles}
    drives = collections.defaultdict(set)
    for master in per_toggle:
        match = re.fullmatch(r"(sg13g2_\w+?)_(\d+)", master)
        if match:
            drives[match.group(1)].add(int(match.group(2)))
    results = []
    for limit in limits:
        count = 0
        saved = 0.0
        for name, family, drive, slack, toggles in candidates:
            smaller = [size for size in drives[family] if size < drive]
            if slack < limit or not smaller:
                continue
            down = f"{family}_{max(smaller)}"
            gain = toggles * (per_toggle[f"{family}_{drive}"] - per_toggle[down])
            if gain > 0:
                count += 1
                saved += gain
        results.append({"limit": limit, "cells": count, "saved": saved})
    return {"candidates": len(candidates), "power": sum(power[name]["total"] for name, *_ in candidates),
            "results": results}


# TABLES
def cell_text(value):
    text = str(value)
    return "\\-" if text in ("", "-") else text


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell_text(value))
    return "\n".join(lines) + "\n\n"


def generic(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def register_table(registers, spares, run):
    counts = collections.defaultdict(collections.Counter)
    instances = collections.defaultdict(set)
    for register in registers.values():
        key = (generic(register["unit"]), register["clock"])
        counts[key][register["kind"]] += 1
        instances[key].add(register["unit"])
    rows = []
    totals = collections.defaultdict(collections.Counter)
    for (unit, clock), count in sorted(counts.items()):
        rows.append([f"``{unit}``", len(instances[(unit, clock)]), clock, count["gated"], count["enabled"],
                     count["ring"], count["other"], sum(count.values())])
        totals[clock].update(count)
    for clock in CLOCKS:
        count = totals[clock]
        rows.append(["all units", "", clock, count["gated"], count["enabled"], count["ring"], count["other"],
                     sum(count.values())])
    spare_clocks = collections.Counter(spare["clock"] for spare in spares)
    for clock, count in sorted(spare_clocks.items()):
        rows.append(["unused spare flops", "", clock, "", "", "", count, count])
    return table(f"Registers by unit, clock and kind ({run}; a unit of several instances counts them all)",
                 ["Unit", "Instances", "Clock", "Behind a clock gate", "Load enable", "Context ring",
                  "Other, loaded every cycle", "All"], rows)


def bank_groups(banks):
    groups = collections.OrderedDict()
    for bank in sorted(banks.values(), key=lambda bank: (CLOCKS.index(bank["clock"]), -len(bank["registers"]),
                                                         bank["unit"], bank["name"])):
        names = sorted({generic(name[len(bank["unit"]) + 1:]) for name in bank["registers"]})
        key = (bank["clock"], generic(bank["unit"]), generic(bank["name"]), len(bank["registers"]), tuple(names))
        groups.setdefault(key, []).append(bank)
    return groups


def bank_table(banks, clock, run):
    rows = []
    for (group_clock, unit, name, size, names), members in bank_groups(banks).items():
        if group_clock != clock:
            continue
        duties = [bank["duty"] for bank in members if bank["duty"] is not None]
        duty = "" if not duties else (f"{min(duties):.4f}" if max(duties) - min(duties) < 5e-5 else
                                      f"{min(duties):.4f} to {max(duties):.4f}")
        shown = ", ".join(f"``{name}``" for name in names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
        rows.append([f"``{unit}``", f"``{name}``" if " " not in name else name, shown, len(members), size,
                     len(members) * size, duty])
    return table(f"Load enable banks of {clock} ({run}, duty simulated on the workload)", ["Unit", "Enable", "Registers", "Banks", "Registers a bank",
                                                   "Registers", "Enable duty"], rows)


# Where a register's feedback multiplexer survives as a kit multiplexer, its select is the enable,
# and the sign-off's activity on that pin checks the simulated duty
def duty_check(banks, registers, layout, activity):
    compared = []
    for bank in banks.values():
        if bank["duty"] is None:
            continue
        for name in bank["registers"]:
            instance = registers[name]["instance"]
            driver = layout["nets"][layout["net_of"][(instance, "D")]]["drivers"][0][0]
            if driver is None or not layout["cells"][driver]["master"].startswith("sg13g2_mux2"):
                continue
            output = layout["net_of"][(instance, "Q")]
            if layout["net_of"].get((driver, "A0")) == output:
                active = activity_of(activity, (driver, "S"))[1]
            elif layout["net_of"].get((driver, "A1")) == output:
                active = 1.0 - activity_of(activity, (driver, "S"))[1]
            else:
                continue
            compared.append((name, bank["duty"], active))
    return compared


def power_table(figures, run):
    total = figures["power_mw"]
    rows = [["Total", f"{total:.2f}", "100.0"]]
    for name, label in (("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
                        ("leakage_power_mw", "Leakage")):
        rows.append([label, f"{figures[name]:.3f}" if name.startswith("leakage") else f"{figures[name]:.2f}",
                     f"{100 * figures[name] / total:.1f}"])
    for name, label in (("clock_power_mw", "Clock"), ("sequential_power_mw", "Sequential"),
                        ("combinational_power_mw", "Combinational"), ("macro_power_mw", "Macro (SRAM, estimate)"),
                        ("pad_power_mw", "Pad")):
        rows.append([label, f"{figures[name]:.2f}", f"{100 * figures[name] / total:.1f}"])
    rows.append(["Core (total less pads)", f"{total - figures['pad_power_mw']:.2f}",
                 f"{100 * (total - figures['pad_power_mw']) / total:.1f}"])
    return table(f"Power on the workload, typical corner, mode func ({run})", ["Group", "mW", "%"], rows)


# Units of the RTL by power, largest first, with the module of most of each unit's registers
def ranked_units(units, registers):
    modules = collections.defaultdict(collections.Counter)
    for register in registers.values():
        if register["module"] and register["module"] not in WRAPPERS:
            modules[register["unit"]][register["module"]] += 1
    rtl = [(name, record) for name, record in units.items() if name in modules or name.startswith("u_")]
    rtl.sort(key=lambda item: -item[1]["total"])
    return rtl, modules


def unit_tables(units, registers, run):
    rtl, modules = ranked_units(units, registers)
    rows = []
    for rank, (name, record) in enumerate(rtl[:10], 1):
        module = modules[name].most_common(1)[0][0] if modules[name] else ""
        rows.append([rank, f"``{name}``", module, record["registers"], record["cells"],
                     f"{record['internal'] * 1e3:.2f}", f"{record['switching'] * 1e3:.2f}",
                     f"{record['total'] * 1e3:.2f}", f"{record['register_power'] * 1e3:.2f}",
                     f"{record['macro_power'] * 1e3:.2f}"])
    rest = rtl[10:]
    rows.append(["", f"{len(rest)} other units", "", sum(record["registers"] for _, record in rest),
                 sum(record["cells"] for _, record in rest),
                 f"{sum(record['internal'] for _, record in rest) * 1e3:.2f}",
                 f"{sum(record['switching'] for _, record in rest) * 1e3:.2f}",
                 f"{sum(record['total'] for _, record in rest) * 1e3:.2f}",
                 f"{sum(record['register_power'] for _, record in rest) * 1e3:.2f}",
                 f"{sum(record['macro_power'] for _, record in rest) * 1e3:.2f}"])
    for name in ("clock network", "pads", "spare cells", "physical cells", "unattributed"):
        if name in units:
            record = units[name]
            rows.append(["", name, "", "", record["cells"], f"{abs(record['internal']) * 1e3:.2f}",
                         f"{record['switching'] * 1e3:.2f}", f"{abs(record['total']) * 1e3:.2f}", "", ""])
    return table(f"The ten units that take the most, and the power outside the units ({run}, typical, workload)",
                 ["#", "Unit", "Module", "Registers", "Cells", "Internal (mW)", "Switching (mW)", "Total (mW)",
                  "Of which registers (mW)", "Of which SRAMs (mW)"], rows)


def levels_text(counter):
    return ", ".join(f"{level} ({count:,})" for level, count in sorted(counter.items()))


def arrival_text(pins):
    values = [pin["arrival"] for pin in pins]
    return f"{mean(values):.3f} ({min(values):.3f} to {max(values):.3f})"


def tree_tables(figures, network, power, delays, run):
    halves = figures["halves"]
    rows = []

    def row(label, function):
        rows.append([label] + [function(halves[half], half) for half in ("north", "south")])

    row("Register clock pins (ungated, gated, unused spares among the ungated)",
        lambda item, half: f"{len(item['pins']):,} ({len(item['ungated']):,}, {len(item['gated']):,}, "
                           f"{len(item['spares'])})")
    row("Levels from the spine buffer to ungated registers (registers)",
        lambda item, half: levels_text(item["levels_ungated"]))
    row("Levels to gated registers, the gate counted (registers)", lambda item, half: levels_text(item["levels_gated"]))
    row("Levels to the clock gates (gates)", lambda item, half: levels_text(item["gate_levels"]))
    row("Levels to gated registers without the balance buffers (registers)",
        lambda item, half: levels_text(item["levels_gated_bare"]))
    row("Levels to the clock gates without the balance buffers (gates)",
        lambda item, half: levels_text(item["gate_levels_bare"]))
    roles = ["tree buffer", "sparse-leaf buffer", "balance buffer", "dummy load"]
    roles += [role for role in ("gate delay element", "level buffer")
              if any(name == role for half in halves.values() for name, _ in half["cells"])]
    for role in roles:
        row(f"{role[0].upper() + role[1:]}s by cell",
            lambda item, half, role=role: ", ".join(f"{master[7:]} {count}" for (name, master), count in
                                                    sorted(item["cells"].items()) if name == role) or "none")
    row("Clock gates (sg13g2_slgcp_1)", lambda item, half: sum(count for (name, _), count in item["cells"].items()
                                                                if name == "clock gate"))
    row("Delay cells (sg13g2_dlygate) in the clock nets",
        lambda item, half: sum(count for (_, master), count in item["cells"].items()
                               if master.startswith("sg13g2_dlygate")))
    row("Power of the half's clock cells (mW, typical)",
        lambda item, half: f"{sum(power[name]['total'] for name, cell in network.items() if cell['place'] == half) * 1e3:.2f}")
    row("Mean register arrival at slow, all (min to max, ns)", lambda item, half: arrival_text(item["pins"]))
    row("Ungated registers (ns)", lambda item, half: arrival_text(item["ungated"]))
    row("Gated registers (ns)", lambda item, half: arrival_text(item["gated"]))
    text = table(f"core_clk register tree per half ({run}, arrivals at slow on the sign-off's extraction)",
                 ["Figure", "North", "South"], rows)

    groups = collections.defaultdict(list)
    for gate in figures["gates"].values():
        groups[gate["group"]].append(gate)
    rows = []
    for group, gates in sorted(groups.items()):
        pins = [pin for gate in gates for pin in gate["registers"]]
        rows.append([gate_label(group), len(gates), "/".join(sorted({gate["half"] for gate in gates})),
                     len(pins), levels_text(collections.Counter(gate["level"] for gate in gates)),
                     levels_text(collections.Counter(pin["depth"] for pin in pins)),
                     sum(gate["ahead"] for gate in gates), sum(gate["below"] for gate in gates),
                     f"{mean(gate['arrival'] for gate in gates):.3f}", f"{mean(pin['arrival'] for pin in pins):.3f}"])
    kinds = "clock gate, the synthesis gates by unit" if any(map(is_synthesis_gate, figures["gates"])) else \
        "RTL clock gate"
    text += table(f"Gated trees by {kinds} ({run}, slow)",
                  ["Gate", "Gates", "Half", "Registers", "Gate level (gates)", "Register level (registers)",
                   "Balance buffers ahead", "Buffers below", "Gate clock arrival (ns)", "Register arrival (ns)"], rows)

    core = figures["core"]
    register_mean = mean(pin["arrival"] for pin in core)
    macro = figures["macro"]["arrivals"]
    spread = max(pin["arrival"] for pin in core) - min(pin["arrival"] for pin in core)
    north = mean(pin["arrival"] for pin in halves["north"]["pins"])
    south = mean(pin["arrival"] for pin in halves["south"]["pins"])
    rows = [["Mean register arrival, all core_clk register clock pins (ns)", f"{register_mean:.3f}"],
            ["Halves, north less south (ns)", f"{north - south:+.3f}"],
            ["Spread, latest less earliest register (ns)", f"{spread:.3f}"],
            ["Macro A_CLK arrival, mean (min to max, ns)",
             f"{mean(macro):.3f} ({min(macro):.3f} to {max(macro):.3f})"],
            ["Macros' lead over the register mean (ns)", f"{register_mean - mean(macro):.3f}"],
            ["Macro tree cells", ", ".join(f"{master[7:]} {count}" for master, count in
                                           sorted(figures["macro"]["cells"].items()))]]
    for clock in ("afe_clk", "out_clk"):
        item = figures[clock]
        rows.append([f"{clock}: registers, levels from the pad (registers)",
                     f"{len(item['pins'])}, {levels_text(item['levels'])}"])
        roles = collections.defaultdict(list)
        for (name, master), count in sorted(item["cells"].items()):
            roles[name].append((master, count))
        rows.append([f"{clock}: clock cells", ", ".join(
            f"{sum(count for _, count in cells)} {name}{'s' if sum(count for _, count in cells) > 1 else ''} ({', '.join(f'{master[7:]} {count}' for master, count in cells)})"
            for name, cells in sorted(roles.items()))])
    text += table(f"Arrival, spread, macros and the port clocks ({run}, slow)", ["Figure", "Value"], rows)

    rows = []
    for group, record in sorted(delays.items()):
        rows.append([group, record["count"], ", ".join(f"{master[7:]} {count}" for master, count in
                                                       sorted(record["masters"].items())),
                     f"{record['power'] * 1e3:.3f}"])
    text += table(f"Delay cells (sg13g2_dlygate) by purpose ({run})", ["Purpose", "Cells", "By cell", "mW (typical)"],
                  rows)
    return text


def lever_tables(clock_power, curve, chosen, tree, sizing, figures, run, target):
    per_register = clock_power["pin_internal"] + clock_power["leaf_switching"]
    rows = [["Register clock pin, internal, data static", f"{clock_power['pin_internal'] * 1e6:.2f}",
             f"median of the {clock_power['static']} ungated core_clk registers whose Q never toggles"],
            ["Leaf net switching per register clock pin", f"{clock_power['leaf_switching'] * 1e6:.2f}",
             f"switching of the ungated leaf drivers over their {clock_power['leaf_pins']:,} register pins"],
            ["Clock power of a register, saved at duty 0", f"{per_register * 1e6:.2f}", "sum of the two above"],
            ["Gate, internal at enable duty 0", f"{clock_power['gate_fixed'] * 1e6:.2f}",
             f"fit over the {clock_power['gates']} sg13g2_slgcp_1 against their GATE duty "
             f"({clock_power['gate_duty'][0]:.4f} to {clock_power['gate_duty'][1]:.4f})"],
            ["Gate, internal added per unit of duty", f"{clock_power['gate_slope'] * 1e6:.2f}", "slope of the same fit"],
            ["Gate, its clock pin on the tree", f"{clock_power['leaf_switching'] * 1e6:.2f}",
             "taken as one register clock pin"]]
    text = table(f"Clock power per register and per gate ({run}, typical, workload)", ["Item", "uW", "How"], rows)
    rows = [[item["size"], item["banks"], item["registers"], f"{item['saved'] * 1e3:.2f}", f"{item['cost'] * 1e3:.2f}",
             f"{item['net'] * 1e3:.2f}"] for item in curve]
    text += table(f"Gating the load enable banks of core_clk by minimum bank size ({run}, estimate, typical)",
                  ["Minimum bank", "Gates", "Registers", "Saved (mW)", "Gates' cost (mW)", "Net (mW)"], rows)
    tree_saving = tree["balance_power"] + tree["resize_power"]
    best_sizing = [item for item in sizing["results"] if item["limit"] == 1.0][0]
    rows = [["Clock tree: gated trees built to the registers' depth, no balance padding",
             f"{tree_saving * 1e3:.2f}",
             f"the {tree['balance']} balance buffers' power ({tree['balance_power'] * 1e3:.2f} mW) and the net change "
             f"of the {len(tree['resized'])} tree buffers that the ECO resized ({tree['resize_power'] * 1e3:+.3f} mW, "
             f"from energy per toggle by cell). The {tree['dummy_count']} dummy loads "
             f"({tree['dummy'] * 1e3:.2f} mW) are not counted."],
            [f"Clock gating of core_clk load enable banks of at least {chosen['size']} registers",
             f"{chosen['net'] * 1e3:.2f}",
             f"{chosen['banks']} gates over {chosen['registers']:,} registers, each saving its clock power times one "
             f"less its simulated enable duty, less each gate's cost at its duty"],
            ["Power recovery sizing, one drive step down where setup slack at slow is at least 1.0 ns",
             f"{best_sizing['saved'] * 1e3:.2f}",
             f"{best_sizing['cells']:,} of the {sizing['candidates']:,} logic cells above drive 1, internal power "
             f"alone from energy per output toggle by cell. Input load is left out."]]
    total = tree_saving + chosen["net"] + best_sizing["saved"]
    rows.append(["All three", f"{total * 1e3:.2f}",
                 f"against {figures['power_mw'] - target:.2f} mW to reach {target} mW"])
    text += table(f"Estimated saving of each lever ({run}, typical, workload)", ["Lever", "mW", "How"], rows)
    return text


# SURVEY
# What both this baseline and a comparison of releases read from one build and its sign-off:
# arguments carry build, signoff, source, work, threads and reuse
def survey(arguments):
    settings = read_settings(REPOSITORY / "flow/config.mk")
    layout = read_layout(dump_layout(arguments, settings, arguments.work / "layout", arguments.build, "6_final",
                                     arguments.signoff / "parasitics/slow_1p08V_125C.spef"))
    design, _, _ = rtl_files(arguments)
    coarse = read_coarse(synthesize_coarse(arguments, settings, arguments.work), design["top"])
    registers, spares = read_registers(layout, coarse, read_used_spares(arguments.build))
    classify(registers)

    figures = read_figures(arguments.signoff / "report.json")
    power = read_power(arguments.signoff / "power/instances.tsv", layout["cells"])
    total = sum(record["total"] for record in power.values()) * 1e3
    if abs(total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"instances.tsv sums to {total:.3f} mW against the report's {figures['power_mw']:.3f} mW")

    _, network = describe_clock(layout, registers, spares)
    tree = tree_figures(layout, registers, spares, network,
                        read_signoff_arrivals(arguments.signoff / "timing/func/slow_1p08V_125C/sta.tsv"))
    delays = delay_cells(layout, network, power)
    owner = attribute_units(layout, registers, spares, network, power)
    units = unit_power(owner, power, layout["cells"], registers)
    return {"settings": settings, "layout": layout, "coarse": coarse, "registers": registers, "spares": spares,
            "figures": figures, "power": power, "network": network, "tree": tree, "delays": delays,
            "owner": owner, "units": units}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--base", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--source", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run", required=True)
    parser.add_argument("--target-mw", type=float, required=True)
    parser.add_argument("--min-bank", type=int, default=8)
    parser.add_argument("--reuse", action="store_true")
    arguments = parser.parse_args()
    for name in ("build", "base", "signoff", "source", "work"):
        setattr(arguments, name, getattr(arguments, name).resolve())
    arguments.work.mkdir(parents=True, exist_ok=True)

    found = survey(arguments)
    settings, layout, coarse = found["settings"], found["layout"], found["coarse"]
    registers, spares, figures, power = found["registers"], found["spares"], found["figures"], found["power"]
    network, tree, delays, units = found["network"], found["tree"], found["delays"], found["units"]
    before = read_layout(dump_layout(arguments, settings, arguments.work / "before_balance", arguments.base, "5_route",
                                     None), timed=False)

    # REGISTERS AND ENABLES
    banks = enable_banks(registers, coarse)
    note(f"{len(registers)} registers, {len(spares)} unused spare flops, {len(banks)} enable banks")
    cycles = simulate_enables(arguments, settings, arguments.work, arguments.work / "enables/coarse.json", banks)
    registers_text = register_table(registers, spares, arguments.run) + "".join(bank_table(banks, clock, arguments.run) for clock in CLOCKS)
    (arguments.work / "registers.rst").write_text(registers_text)

    # POWER AND CLOCK TREE
    activity = read_activity(arguments.signoff / "activity/activity.tcl")
    compared = duty_check(banks, registers, layout, activity)
    clock_total = sum(power[name]["total"] for name in network) * 1e3

    # LEVERS
    clock_power = register_clock_power(registers, network, layout, power, activity)
    curve = gating_curve(banks, clock_power, sorted({1, 2, 4, 8, 9, 10, 12, 16, 32, arguments.min_bank}))
    chosen = [item for item in curve if item["size"] == arguments.min_bank][0]
    lever_tree = tree_lever(network, before, power, activity)
    sizing = sizing_lever(layout, network, power, activity, read_slacks(arguments.work / "layout/slacks.tsv"),
                          [0.5, 1.0, 2.0])

    # EXCERPT
    lines = [f".. Tables written by scripts/power_baseline.py from {arguments.run}'s build and sign-off.", ""]
    notes = [
        f"The {len(network):,} clock cells traced from the clock pads take {clock_total:.2f} mW of the "
        f"sign-off's {figures['clock_power_mw']:.2f} mW clock group.",
        f"The clock arrivals at slow agree with the sign-off's within {tree['arrival_check'] * 1e3:.2f} ps on every "
        f"register.",
        f"The simulation counted {cycles.get('core_clk', 0):,} core_clk, {cycles.get('afe_clk', 0):,} afe_clk and "
        f"{cycles.get('out_clk', 0):,} out_clk cycles. On the {len(compared)} registers whose feedback multiplexer "
        f"is a kit multiplexer in the final netlist, the sign-off's activity on its select gives the enable duty "
        f"within {max((abs(simulated - signed) for _, simulated, signed in compared), default=0.0):.5f} of the "
        f"simulated one.",
    ]
    lines += [textwrap.fill(item, width=100, initial_indent="* ", subsequent_indent="  ") for item in notes] + [""]
    text = "\n".join(lines) + "\n" + power_table(figures, arguments.run) + \
        unit_tables(units, registers, arguments.run) + registers_text + \
        tree_tables(tree, network, power, delays, arguments.run) + \
        lever_tables(clock_power, curve, chosen, lever_tree, sizing, figures, arguments.run, arguments.target_mw)
    arguments.out.write_text(text)
    note(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
