#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# EXPECTED RELEASE FLOPS
# Every flop whose output reaches an asynchronous clear or preset pin, by instance name with * for
# any run of characters. The trace must find each pattern, and every flop that it finds must match one.
EXPECTED = [
    "u_core.u_core_reset.held$*",
    "u_core.u_afe_reset.held$*",
    "u_core.g_lane_reset[0].u_lane_reset.held$*",
    "u_core.g_lane_reset[1].u_lane_reset.held$*",
    "u_core.g_lane_reset[2].u_lane_reset.held$*",
    "u_core.front_held$*",
    "u_core.resample_held$*",
    "u_core.store_held[0]$*",
    "u_core.store_held[1]$*",
    "u_core.store_held[2]$*",
    "u_core.store_held[3]$*",
    "u_core.store_held[4]$*",
    "u_core.store_held[5]$*",
    "u_core.comb_held$*",
    "u_core.demod_held$*",
    "u_core.pack_held$*",
    "u_core.regs_held$*",
    "u_core.bist_held$*",
    "u_core.afe_fifo_held$*",
    "u_core.ofifo_held[0]$*",
    "u_core.ofifo_held[1]$*",
    "u_core.ofifo_held[2]$*",
    "u_core.u_spi_regs.afe_reset$*",
    "u_core.u_spi_regs.lane_reset[0]$*",
    "u_core.u_spi_regs.lane_reset[1]$*",
    "u_core.u_spi_regs.lane_reset[2]$*",
]

# Functional mode at the ports, with the reset released
PORT_VALUES = {"rst_n": 1, "test_mode": 0, "scan_en": 0}


class TraceError(Exception):
    pass


def pattern_expression(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


# LIBERTY
def liberty_groups(text):
    position = 0
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if not brace:
                raise TraceError(f"unbalanced braces in cell {match.group(1)}")
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        position = index
        yield match.group(1), text[match.end():index - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        text = text.replace("\\\n", " ")
        for cell, body in liberty_groups(text):
            pins = {}
            for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin] = (direction.group(1) if direction else None, function.group(1) if function else None)
            for bus, bus_body in re.findall(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                pins[bus] = (direction.group(1) if direction else None, None)
            sequential = re.search(r"\b(ff|latch|statetable|memory)\s*\(", body) is not None
            asynchronous = {}
            for kind, expression in re.findall(r"\b(clear|preset)\s*:\s*\"([^\"]*)\"", body):
                active = re.fullmatch(r"\s*(\w+)\s*(')?\s*|\s*!\s*(\w+)\s*", expression)
                if not active:
                    raise TraceError(f"cell {cell}: cannot read its {kind} condition {expression}")
                pin = active.group(1) or active.group(3)
                asynchronous[pin] = (kind, 0 if (active.group(2) or active.group(3)) else 1)
            cells[cell] = {"pins": pins, "sequential": sequential, "asynchronous": asynchronous}
    return cells


# Liberty functions as Python expressions over a dictionary of pin values
def compile_function(function):
    tokens = re.findall(r"\w+|[!'()*&+|^]|\S", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(1 - {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise TraceError(f"cannot read function {function}")
            value = inner
        elif token in ("0", "1"):
            value = token
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            value = f"v[{token!r}]"
        else:
            raise TraceError(f"cannot read function {function}")
        while peek() == "'":
            take()
            value = f"(1 - {value})"
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def expression():
        value = product()
        while peek() in ("+", "|", "^"):
            operator = "^" if take() == "^" else "|"
            value = f"({value} {operator} {product()})"
        return value

    result = expression()
    if position != len(tokens):
        raise TraceError(f"cannot read function {function}")
    return eval(f"lambda v: {result}")


# NETLIST
# Escaped names keep their backslash, so that a bit of a bus and a name with brackets differ
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name = text[1:].split()[0]
        return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name
    return re.sub(r"\s+", "", text)


def display_name(name):
    return name.lstrip("\\")


def instance_reference(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise TraceError(f"cannot read connection {text}")
        return [net_name(part) for part in re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", text[1:-1]) if part.strip()]
    return [net_name(text)]


def read_netlist(path):
    text = re.sub(r"\(\*.*?\*\)", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != ["ahlen_vdec"]:
        raise TraceError(f"{path} holds modules {', '.join(modules) or 'none'}, not the one flat module ahlen_vdec")
    body = re.search(r"^\s*module\s+\w+\s*\(.*?\);(.*)^\s*endmodule", text, re.S | re.M).group(1)
    ports = {}
    instances = {}
    aliases = {}
    for statement in re.finditer(r"(?:\\\S+\s|[^;\\])+;", body):
        statement = statement.group(0).strip().rstrip(";").strip()
        keyword = re.match(r"(\w+)", statement)
        if not keyword:
            raise TraceError(f"cannot read statement {statement[:80]}")
        if keyword.group(1) in ("input", "output", "inout"):
            declaration = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)",
                                       statement, re.S)
            for name in declaration.group(4).split(","):
                name = net_name(name)
                if declaration.group(2) is None:
                    ports[name] = declaration.group(1)
                    continue
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = declaration.group(1)
            continue
        if keyword.group(1) in ("wire", "reg", "supply0", "supply1"):
            continue
        if keyword.group(1) == "assign":
            alias = re.fullmatch(r"assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]]+|1'b[01])\s*",
                                 statement + " ")
            if not alias:
                raise TraceError(f"cannot read statement {statement[:80]}")
            aliases[net_name(alias.group(1))] = net_name(alias.group(2))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise TraceError(f"cannot read statement {statement[:80]}")
        cell, name, pins = instance.groups()
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", pins):
            connections[pin] = split_nets(value)
        instances[display_name(net_name(name))] = (cell, connections)
    return ports, instances, aliases


# TRACE
def trace(netlist, liberty_paths):
    ports, instances, aliases = read_netlist(netlist)
    library = read_liberty(liberty_paths)
    # Cells without Liberty (bond pads, corners, pad fillers) may touch only ports
    unmodelled = {}
    for name, (cell, pins) in instances.items():
        if cell not in library:
            for nets in pins.values():
                for net in nets:
                    unmodelled.setdefault(net, name)

    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in library:
            continue
        for pin, nets in pins.items():
            if pin not in library[cell]["pins"]:
                raise TraceError(f"{name} ({cell}) has pin {pin}, which its Liberty lacks")
            if library[cell]["pins"][pin][0] != "output":
                continue
            for net in nets:
                if net in drivers:
                    raise TraceError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)

    # Clear and preset pins of every register
    reset_pins = []
    for name, (cell, pins) in sorted(instances.items()):
        if cell not in library:
            continue
        for pin, (kind, active) in library[cell]["asynchronous"].items():
            if len(pins.get(pin, [])) != 1:
                raise TraceError(f"{name} ({cell}) has its {kind} pin {pin} unconnected")
            reset_pins.append((name, pin, pins[pin][0], active))
    if not reset_pins:
        raise TraceError(f"{netlist} holds no register with an asynchronous clear or preset")

    # Backwards from each reset pin through combinational cells, to flop outputs and ports
    gates = {}
    sources = {}
    stack = [net for _, _, net, _ in reset_pins]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in unmodelled and net not in ports:
            raise TraceError(f"reset net {net} reaches {unmodelled[net]}, a cell without Liberty")
        if net in aliases:
            gates[net] = ("alias", aliases[net])
            stack.append(aliases[net])
            continue
        if net in ("1'b0", "1'b1"):
            sources[net] = ("constant", int(net[-1]))
            continue
        if net in drivers:
            name, pin = drivers[net]
            cell, pins = instances[name]
            if library[cell]["sequential"]:
                sources[net] = ("flop", name, pin)
                continue
            function = library[cell]["pins"][pin][1]
            if function is None:
                raise TraceError(f"reset net {net} is driven by {name} ({cell}) pin {pin}, which has no function")
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
            for input_pin in inputs:
                if len(pins.get(input_pin, [])) != 1:
                    raise TraceError(f"{name} ({cell}) on a reset net has pin {input_pin} unconnected")
            gates[net] = ("gate", name, cell, compile_function(function), {p: pins[p][0] for p in inputs})
            stack.extend(pins[p][0] for p in inputs)
            continue
        if ports.get(net) == "input":
            if net not in PORT_VALUES:
                raise TraceError(f"port {net} reaches a reset pin, and its functional value is not known")
            sources[net] = ("port", PORT_VALUES[net])
            continue
        raise TraceError(f"reset net {net} has no driver")

    # Pins that only tie cells reach (registers without a reset, and the spare flops) never change, and
    # take no part
    variable = {}

    def is_variable(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in variable:
                stack.pop()
                continue
            if top in sources:
                variable[top] = sources[top][0] != "constant"
                stack.pop()
                continue
            gate = gates[top]
            inputs = [gate[1]] if gate[0] == "alias" else list(gate[4].values())
            pending = [n for n in inputs if n not in variable]
            if pending:
                stack.extend(pending)
                continue
            variable[top] = any(variable[n] for n in inputs)
            stack.pop()
        return variable[net]

    tied = [pin for pin in reset_pins if not is_variable(pin[2])]
    reset_pins = [pin for pin in reset_pins if is_variable(pin[2])]

    flops = {}
    for net, source in sources.items():
        if source[0] == "flop":
            name, pin = source[1], source[2]
            cell = instances[name][0]
            function = library[cell]["pins"][pin][1]
            if function not in ("IQ", "IQN"):
                raise TraceError(f"{name} ({cell}) pin {pin} on a reset net is not a flop output "
                                 f"(function {function})")
            flops.setdefault(name, {"cell": cell, "outputs": {}})["outputs"][net] = function == "IQN"
    cells = {name: instances[name][0] for name, _, _, _ in reset_pins}
    return {"library": library, "cells": cells, "reset_pins": reset_pins, "tied": tied, "gates": gates,
            "sources": sources, "flops": flops}


# RELEASED VALUES
# The state of each traced flop with which every reset pin is inactive in functional mode
def evaluate(result, state, pins=None, ports=None):
    values = {}
    for net, source in result["sources"].items():
        if source[0] == "flop":
            values[net] = state[source[1]] ^ result["flops"][source[1]]["outputs"][net]
        elif source[0] == "port" and ports and net in ports:
            values[net] = ports[net]
        else:
            values[net] = source[1]

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            gate = result["gates"][top]
            inputs = [gate[1]] if gate[0] == "alias" else list(gate[4].values())
            pending = [n for n in inputs if n not in values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if gate[0] == "alias":
                values[top] = values[gate[1]]
            else:
                values[top] = gate[3]({pin: values[n] for pin, n in gate[4].items()})
        return values[net]

    return [(name, pin) for name, pin, net, active in (result["reset_pins"] if pins is None else pins)
            if value(net) == active]


def released_states(result):
    names = sorted(result["flops"])
    state = {name: 1 for name in names}
    for _ in range(len(names) + 1):
        active = evaluate(result, state)
        if not active:
            break
        changed = False
        for name in names:
            trial = dict(state)
            trial[name] ^= 1
            if len(evaluate(result, trial)) < len(active):
                state = trial
                active = evaluate(result, state)
                changed = True
        if not changed:
            break
    active = evaluate(result, state)
    if active:
        raise TraceError(f"no starting state of the traced flops releases every reset pin; "
                         f"{len(active)} stay asserted, first {active[0][0]} pin {active[0][1]}")

    # Reset pins that each flop asserts at its other value
    controlling = {}
    for name in names:
        trial = dict(state)
        trial[name] ^= 1
        controlling[name] = len(evaluate(result, trial))
    return state, controlling


# RESET STATES
# The state of every register while rst_n is low, once the release flops have taken their own reset
def reset_states(result):
    library_cells = result["library"]
    state = {}
    for name, flop in result["flops"].items():
        kinds = {kind for kind, _ in library_cells[flop["cell"]]["asynchronous"].values()}
        if kinds != {"clear"} and kinds != {"preset"}:
            raise TraceError(f"release flop {name} ({flop['cell']}) has both a clear and a preset")
        state[name] = 1 if kinds == {"preset"} else 0
    asserted = {}
    for name, pin in evaluate(result, state, ports={"rst_n": 0}):
        cell = result["cells"][name]
        asserted.setdefault(name, set()).add(library_cells[cell]["asynchronous"][pin][0])
    registers = {name for name, _, _, _ in result["reset_pins"]}
    unasserted = sorted(registers - set(asserted))
    if unasserted:
        raise TraceError(f"{len(unasserted)} registers keep their reset released while rst_n is low, "
                         f"first {unasserted[0]}")
    states = {}
    for name, kinds in asserted.items():
        if len(kinds) != 1:
            raise TraceError(f"{name} has its clear and its preset asserted while rst_n is low")
        states[name] = 1 if kinds == {"preset"} else 0
    return states


def check_expected(flops, expected=EXPECTED):
    misses = []
    unlisted = [name for name in sorted(flops)
                if not any(pattern_expression(pattern).fullmatch(name) for pattern in expected)]
    for name in unlisted:
        misses.append(f"traced flop {name} is not in the expected release list")
    for pattern in expected:
        if not any(pattern_expression(pattern).fullmatch(name) for name in flops):
            misses.append(f"expected release flop {pattern} was not found by the trace")
    return misses


def liberty_from_environment():
    for name in ("STDCELL_LIB_SLOW", "IO_LIB_SLOW", "SRAM_LIB_SLOW"):
        if not os.environ.get(name):
            raise TraceError(f"{name} is not set")
    return [os.environ[name] for name in ("STDCELL_LIB_SLOW", "IO_LIB_SLOW", "SRAM_LIB_SLOW")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        result = trace(Path(args.netlist), liberty_from_environment())
        state, controlling = released_states(result)
    except TraceError as error:
        print(f"reset release: FAIL {error}")
        sys.exit(1)
    pins = result["reset_pins"]
    asserted = evaluate(result, state, result["tied"])
    print(f"{len(result['tied'])} clear and preset pins held by constants alone, {len(asserted)} of them asserted")
    cells = sum(1 for gate in result["gates"].values() if gate[0] == "gate" and gate[4])
    print(f"{len(pins)} clear and preset pins on {len({net for _, _, net, _ in pins})} nets, "
          f"{cells} combinational cells traced, {len(result['flops'])} release flops")
    for name in sorted(result["flops"]):
        print(f"  {name} ({result['flops'][name]['cell']}) starts at {state[name]}, "
              f"{controlling[name]} reset pins asserted at the other value")
    ports = sorted(net for net, source in result["sources"].items() if source[0] == "port")
    print(f"ports: {', '.join(ports)}")
    misses = check_expected(result["flops"])
    for miss in misses:
        print(f"  {miss}")
    if misses:
        print(f"reset release: FAIL {len(misses)} differences from the expected list")
        sys.exit(1)
    print("reset release: PASS every traced flop is in the expected list and every pattern was found")


if __name__ == "__main__":
    main()
