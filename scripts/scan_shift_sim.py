#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

SCAN_INS = ["afe_ch0_d[0]", "afe_ch0_d[1]", "afe_ch0_d[2]", "afe_ch0_d[3]", "afe_ch0_d[4]",
            "afe_ch1_d[0]", "afe_ch1_d[1]", "afe_ch1_d[2]"]
SCAN_OUTS = [f"lane0_d[{i}]" for i in range(8)]
PERIOD_NS = 50
EXTRA_CYCLES = 64

# The Liberty statetable of the clock gate is not read by Yosys, so its model is written here
CLOCK_GATE = """
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK, GATE, SCE;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# The line store macros play no part in shift, and bond pads have no function, so both stand
# as empty shells
SHELLS = """
module RM_IHPSG13_1P_1024x32_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
  input [9:0] A_ADDR, A_BIST_ADDR;
  input [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM;
  output [31:0] A_DOUT;
  assign A_DOUT = 32'h0;
endmodule
module bondpad_70x70 (pad);
  input pad;
endmodule
"""


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=3600)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran out of time, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    top = re.search(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M)
    if not top:
        fail(f"{path} holds no module")
    body = top.group(2)
    net = r"(\\\S+\s|[\w$]+(?:\[\d+\])?)"
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: value.strip() for pin, value in re.findall(r"\.(\w+)\(\s*" + net + r"\s*\)", pins)}
        instances[name.strip()] = (cell, connections)
    if not instances:
        fail(f"{path} holds no instances")
    return top.group(1), instances


# USED SPARES
# One line for each spare that a metal-only change has used: instance, master and pins as PIN=NET
def read_used_spares(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the used spares list {path}: {error.strerror}")
    used = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 2 or not all(re.fullmatch(r"[^=]+=[^=]+", field) for field in fields[2:]):
            fail(f"cannot read line {number} of {path}: {line.strip()}")
        if fields[0] in used:
            fail(f"{fields[0]} is listed twice in {path}")
        used[fields[0]] = fields[1]
    return used


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate4sd\d)_\d+$", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_\d+$", cell) is not None


# CHAIN TRACE
def trace(instances):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    pad_of_port = {pins.get("pad"): name for name, (cell, pins) in instances.items()
                   if cell.startswith("sg13g2_IOPad") and "pad" in pins}

    def next_element(net, inverted, seen):
        found = []
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if pin == "SCD" and cell.startswith("sg13g2_sdf"):
                found.append((name, pin, inverted))
            elif pin == "A1" and name.startswith("u_scan_out_mux_"):
                found.append((name, pin, inverted))
            elif pin == "A" and (is_buffer(cell) or is_inverter(cell)) and name not in seen:
                seen.add(name)
                output = instances[name][1].get("X", instances[name][1].get("Y"))
                found += next_element(output, inverted ^ is_inverter(cell), seen)
        return found

    chains = []
    places = {}
    for scan_in, scan_out in zip(SCAN_INS, SCAN_OUTS):
        pad = pad_of_port.get(scan_in)
        if pad is None:
            fail(f"no pad drives from port {scan_in}")
        net = instances[pad][1]["p2c"]
        inverted = False
        length = 0
        visited = set()
        while True:
            found = next_element(net, inverted, set())
            if len(found) != 1:
                fail(f"chain from {scan_in} branches or stops after {length} flops ({len(found)} scan loads)")
            name, pin, inverted = found[0]
            if pin == "A1":
                # The lane delay cells stand between the multiplexer and its pad
                mux_out = instances[name][1]["X"]
                pads = [other for other, p in loads.get(mux_out, []) if p == "c2p"]
                hops = 0
                while not pads and hops < 64:
                    delays = [other for other, p in loads.get(mux_out, [])
                              if p == "A" and is_buffer(instances[other][0])]
                    if len(delays) != 1:
                        break
                    mux_out = instances[delays[0]][1]["X"]
                    pads = [other for other, p in loads.get(mux_out, []) if p == "c2p"]
                    hops += 1
                if len(pads) != 1 or instances[pads[0]][1]["pad"] != scan_out:
                    fail(f"chain from {scan_in} leaves through {name} to {pads}, not {scan_out}")
                break
            if name in visited:
                fail(f"chain from {scan_in} loops at {name}")
            visited.add(name)
            length += 1
            places[name] = (scan_in, scan_out, length)
            net = instances[name][1]["Q"]
        chains.append((scan_in, scan_out, length, inverted))
    return chains, places


# TESTBENCH
def write_bench(path, top, cycles):
    scan_in = ", ".join(reversed(SCAN_INS))
    scan_out = ", ".join(reversed(SCAN_OUTS))
    Path(path).write_text(f"""`timescale 1ns/1ps
module scan_bench;
  reg clock = 1'b1;
  reg [7:0] pattern [0:{cycles - 1}];
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  wire [4:0] ch0;
  wire [4:0] ch1;
  integer cycle;

  assign ch0 = scan_in[4:0];
  assign ch1 = {{2'b00, scan_in[7:5]}};
  {top} dut (
    .core_clk(clock), .afe_clk(clock), .out_clk(clock),
    .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),
    .spi_sclk(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0),
    .afe_ch0_d(ch0), .afe_ch1_d(ch1), .afe_ch2_d(5'd0), .afe_ch3_d(5'd0), .afe_ch4_d(5'd0), .afe_ch5_d(5'd0),
    .lane0_d(scan_out), .lane1_d(), .lane2_d(), .lane0_clk(), .lane1_clk(), .lane2_clk(),
    .irq(), .spi_miso());

  // Rising edge at 0, falling at 25, inputs change at 30 and outputs are strobed at 45, so a
  // bit reaches the output after as many rising edges as the chain has flops, falling ones included
  always #{PERIOD_NS // 2} clock = ~clock;

  initial begin
    $readmemh("pattern.hex", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #30 scan_in = pattern[cycle];
      #15 $display("OUT %0d %02h", cycle, scan_out);
      #5;
    end
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="an .odb, or a netlist written from one")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--used-spares", help="list of the spares that a metal-only change has used")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = Path(args.design)
    if not design.is_file():
        fail(f"{design} does not exist")
    for name in ("STDCELL_LIB_SLOW", "IO_LIB_SLOW"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    used = read_used_spares(args.used_spares) if args.used_spares else {}

    # Netlist from the database
    if design.suffix == ".odb":
        netlist = work / "netlist.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {design.resolve()}\nwrite_verilog {netlist}\n")
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)], work / "write_netlist.log")
    else:
        netlist = design.resolve()

    top, instances = read_netlist(netlist)
    chains, places = trace(instances)
    for name in used:
        if not name.startswith("spare_"):
            fail(f"{name} is listed as a used spare but is no spare")
        if name not in instances:
            fail(f"{name} is listed as a used spare but is not in {netlist}")

    # Spare flops stay out of the chains, their inputs tied, until a metal-only change uses them
    used_flops = sorted(name for name in used if instances[name][0].startswith("sg13g2_sdf"))
    flops = sum(1 for name, (cell, _) in instances.items() if cell.startswith("sg13g2_sdf") and not name.startswith("spare_"))
    flops += len(used_flops)
    for scan_in, scan_out, length, inverted in chains:
        print(f"chain {scan_in} -> {scan_out}: {length} flops{', inverting' if inverted else ''}")
    if args.used_spares:
        print(f"used spares: {len(used)} listed in {args.used_spares}, {len(used_flops)} of them flops")
    for name in used_flops:
        if name in places:
            scan_in, scan_out, position = places[name]
            print(f"  {name}: flop {position} of the chain {scan_in} -> {scan_out}")
    unreached = [name for name in used_flops if name not in places]
    if unreached:
        fail(f"{len(unreached)} listed spare flops are on no chain: {', '.join(unreached)}")
    unlisted = sorted(name for name in places if name.startswith("spare_") and name not in used)
    if unlisted:
        fail(f"{len(unlisted)} spare flops are on a chain but not listed as used: {', '.join(unlisted)}")
    if sum(chain[2] for chain in chains) != flops:
        fail(f"the chains hold {sum(chain[2] for chain in chains)} of {flops} scan flops")

    # Cell models
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {os.environ['STDCELL_LIB_SLOW']}; "
         f"read_liberty -ignore_miss_func {os.environ['IO_LIB_SLOW']}; write_verilog -noattr {work / 'cells.v'}"],
        work / "cells.log")
    physical = sorted({cell for cell, pins in instances.values()} - {cell for cell, pins in instances.values() if pins})
    (work / "shells.v").write_text(CLOCK_GATE + SHELLS + "".join(f"module {cell} ();\nendmodule\n" for cell in physical))

    # Patterns
    cycles = max(chain[2] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(20)
    pattern = [generator.getrandbits(8) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{value:02x}\n" for value in pattern))
    write_bench(work / "scan_bench.sv", top, cycles)

    # Build and run
    run(["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_bench", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--x-initial", "unique", "--timescale", "1ns/1ps", "-O1", "-CFLAGS", "-O1",
         "--Mdir", str(work / "obj"), str(work / "scan_bench.sv"), str(netlist), str(work / "cells.v"),
         str(work / "shells.v")], work / "verilator.log")
    simulation = work / "simulation.log"
    run([str(work / "obj/Vscan_bench"), "+verilator+rand+reset+2", "+verilator+seed+7"], simulation, cwd=work)
    seen = {}
    for line in simulation.read_text().splitlines():
        if line.startswith("OUT "):
            _, cycle, value = line.split()
            seen[int(cycle)] = int(value, 16) if re.fullmatch(r"[0-9a-f]{2}", value) else None
    if len(seen) != cycles:
        fail(f"the simulation strobed {len(seen)} of {cycles} cycles, see {simulation}")

    # Each chain must give back its input after exactly its length, and at no other delay
    misses = []
    for bit, (scan_in, scan_out, length, inverted) in enumerate(chains):
        sent = [(value >> bit) & 1 for value in pattern]
        got = [None if seen[cycle] is None else (seen[cycle] >> bit) & 1 for cycle in range(cycles)]

        def matches(delay):
            return all(got[t] is not None and got[t] == sent[t - delay] ^ inverted for t in range(delay, cycles))

        delays = [delay for delay in range(cycles - EXTRA_CYCLES // 2) if matches(delay)]
        if not delays:
            misses.append(f"{scan_out} never returns {scan_in}, the chain holds {length} flops")
        elif delays != [length]:
            misses.append(f"{scan_out} returns {scan_in} after {delays} cycles, the chain holds {length} flops")
    if misses:
        for miss in misses:
            print(f"  {miss}")
        fail(f"{len(misses)} of 8 chains")
    print(f"scan shift: PASS 8 chains, {flops} flops, {cycles} shift cycles at 20 MHz, "
          f"every bit after exactly its chain length ({min(c[2] for c in chains)} to {max(c[2] for c in chains)})")


if __name__ == "__main__":
    main()
