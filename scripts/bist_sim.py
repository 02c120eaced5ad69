#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
MACRO_CELL = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
MACROS = 12
CORE_PERIOD_NS = 9.259
OUT_PERIOD_NS = 27.777
SPECIFIED_CYCLES = 20500
BENCH = ["tb/vdec_tb_afe_driver.sv", "tb/vdec_tb_spi_master.sv", "tb/vdec_tb_lane_receiver.sv",
         "tb/bist_netlist_tb.sv"]
STREAM = "tests/cases/streams/stream000.hex"

# The run adds the SPI synchronizer (two to three cycles), the start and status registers and the
# interrupt register to the sequencer's own cycles
LATENCY_CYCLES = 10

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

# Bond pads have no function and no model in the kit
BOND_PAD = """
module bondpad_70x70 (pad);
  input pad;
endmodule
"""


def fail(message):
    print(f"bist: FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=None, timeout=3600):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} ran out of time, see {log}")
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")


def fail_bit(macro):
    return f"BIST_FAIL{macro // 8} bit {macro % 8}"


# NETLIST
def find_macros(netlist):
    text = netlist.read_text()
    if not re.search(r"^module ahlen_vdec\b", text, re.M):
        fail(f"{netlist} holds no module ahlen_vdec")
    names = re.findall(r"^\s*" + MACRO_CELL + r"\s+(\\\S+|\w+)\s*\(", text, re.M)
    macros = {}
    for name in names:
        match = re.search(r"g_channel\[(\d)\]\.u_line_store\.u_memory([01])\.", name)
        if not match:
            fail(f"macro instance {name} names no channel and memory")
        macros[2 * int(match.group(1)) + int(match.group(2))] = name
    if sorted(macros) != list(range(MACROS)) or len(names) != MACROS:
        fail(f"{netlist} holds {len(names)} {MACRO_CELL} instances, not one for each of the {MACROS} macros")
    physical = set()
    for cell, pins in re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\((.*?)\);", text, re.M):
        if not pins.strip():
            physical.add(cell)
    return macros, sorted(physical)


def write_macro_file(path, macros):
    names = "".join(f"      {m}: return \"{macros[m].lstrip(chr(92))}\";\n" for m in range(MACROS))
    forces = ""
    releases = ""
    for m in range(MACROS):
        instance = f"dut.{macros[m]} "
        forces += (f"      {m}: force {instance}.A_DOUT = ({instance}.i_SRAM_1P_behavioral_bm_bist.dr_r & stuck_keep)"
                   f" | stuck_set;\n")
        releases += f"      {m}: release {instance}.A_DOUT;\n"
    path.write_text(f"""function automatic string macro_name(input int macro);
    case (macro)
{names}      default: return "none";
    endcase
  endfunction

  task automatic stick(input int macro);
    case (macro)
{forces}      default: begin
        $display("BENCH STOP no macro %0d", macro);
        $finish;
      end
    endcase
  endtask

  task automatic unstick(input int macro);
    case (macro)
{releases}      default: begin
      end
    endcase
  endtask
""")


# BUILD
def build(work, netlist, physical, kit):
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {os.environ['STDCELL_LIB_SLOW']}; "
         f"read_liberty -ignore_miss_func {os.environ['IO_LIB_SLOW']}; write_verilog -noattr {work / 'cells.v'}"],
        work / "cells.log")
    modelled = set(re.findall(r"^module\s+(\w+)", (work / "cells.v").read_text(), re.M))
    shells = [cell for cell in physical if cell not in modelled]
    (work / "shells.v").write_text(CLOCK_GATE + BOND_PAD + "".join(f"module {cell} ();\nendmodule\n" for cell in shells))

    sources = [work / "cells.v", work / "shells.v", kit / f"sg13g2_sram/verilog/{MACRO_CELL}.v",
               kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", netlist,
               *[REPOSITORY / name for name in BENCH]]
    for source in sources:
        if not source.is_file():
            fail(f"{source} does not exist")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "bist_netlist_tb", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               f"+incdir+{work}", "-O1", "-CFLAGS", "-O1", "--Mdir", str(work / "obj"), *map(str, sources)]

    # One build serves the normal and the stuck runs, so it is kept while its inputs are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for source in [*sources, work / "bist_macros.svh"]:
        digest.update(source.read_bytes())
    stamp = work / "build.sha256"
    binary = work / "obj/Vbist_netlist_tb"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary, 0.0
    stamp.unlink(missing_ok=True)
    started = time.time()
    run(command, work / "verilator.log")
    stamp.write_text(digest.hexdigest())
    return binary, time.time() - started


# RESULTS
def read_results(log):
    text = log.read_text()
    if re.search(r"^BENCH STOP", text, re.M):
        fail(re.search(r"^BENCH STOP.*", text, re.M).group(0) + f", see {log}")
    if re.search(r"%Error|Assertion failed", text):
        fail(f"the simulation reported an error, see {log}")
    result = re.search(r"^RESULT status_running (\w+) status_done (\w+) fail0 (\w+) fail1 (\w+) cycles (\d+) "
                       r"period_ns ([\d.]+) open_at_start (\d+) lines_after_wanted (\d+)$", text, re.M)
    if not result or not re.search(r"^END ", text, re.M):
        fail(f"the simulation gave no result, see {log}")
    lanes = {}
    pattern = (r"^LANE channel (\d) bytes (\d+) bist_bytes (\d+) codes (\d+) lines (\d+) bist_lines (\d+) "
               r"after_lines (\d+) cut (\d) ended (\d) reserved (\d+) bist_reserved (\d+) framing (\d+)$")
    keys = ["bytes", "bist_bytes", "codes", "lines", "bist_lines", "after_lines", "cut", "ended", "reserved",
            "bist_reserved", "framing"]
    for match in re.finditer(pattern, text, re.M):
        lanes[int(match.group(1))] = dict(zip(keys, map(int, match.groups()[1:])))
    if sorted(lanes) != list(range(6)):
        fail(f"the simulation reported {len(lanes)} of 6 channels, see {log}")
    for value in result.groups()[:4]:
        if not re.fullmatch(r"[0-9a-f]{2}", value):
            fail(f"a register read gave {value}, see {log}")
    running, done, fail0, fail1 = (int(value, 16) for value in result.groups()[:4])
    return {"running": running, "done": done, "fail": fail0 | (fail1 << 8), "cycles": int(result.group(5)),
            "period_ns": float(result.group(6)), "open": int(result.group(7)), "lines_after": int(result.group(8)),
            "lanes": lanes, "violations": re.findall(r"^VIOLATION .*", text, re.M)}


def judge(results):
    misses = []
    if not results["running"] & 0x04 or results["running"] & 0x02:
        misses.append(f"STATUS read 0x{results['running']:02x} after the start, BIST_RUNNING and not BIST_DONE due")
    if not results["done"] & 0x02 or results["done"] & 0x04:
        misses.append(f"STATUS read 0x{results['done']:02x} after the interrupt, BIST_DONE and not BIST_RUNNING due")
    if not SPECIFIED_CYCLES <= results["cycles"] <= SPECIFIED_CYCLES + LATENCY_CYCLES:
        misses.append(f"the run took {results['cycles']} cycles, {SPECIFIED_CYCLES} to "
                      f"{SPECIFIED_CYCLES + LATENCY_CYCLES} due")
    if results["open"] == 0:
        misses.append("no line was open when BIST started")
    expected_bytes = results["cycles"] * results["period_ns"] / OUT_PERIOD_NS
    for channel, lane in sorted(results["lanes"].items()):
        if lane["reserved"] or lane["framing"]:
            misses.append(f"channel {channel} sent {lane['reserved']} reserved bytes ({lane['bist_reserved']} "
                          f"during BIST) and {lane['framing']} framing errors")
        if lane["bist_bytes"] < 0.95 * expected_bytes:
            misses.append(f"channel {channel} sent {lane['bist_bytes']} bytes during BIST, "
                          f"about {expected_bytes:.0f} due")
        if lane["cut"] and not lane["ended"]:
            misses.append(f"channel {channel}'s line open at the start never got its EAV")
        if lane["after_lines"] < results["lines_after"]:
            misses.append(f"channel {channel} sent {lane['after_lines']} complete lines after BIST, "
                          f"{results['lines_after']} due within twelve line periods")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the final netlist, 6_final.v")
    parser.add_argument("--work", default="build/checks/bist")
    parser.add_argument("--stuck-macro", type=int, choices=range(MACROS), metavar="M",
                        help="force one read data bit of macro M, numbered as BIST_FAIL0 and BIST_FAIL1 number them")
    parser.add_argument("--stuck-bit", type=int, default=5, choices=range(32), metavar="BIT")
    parser.add_argument("--stuck-value", type=int, default=0, choices=(0, 1))
    parser.add_argument("--whole-run", action="store_true",
                        help="with --stuck-macro: keep the fault from reset on, not only while BIST runs")
    parser.add_argument("--expect-fail", action="store_true",
                        help="with --stuck-macro: pass only if the run fails on exactly that macro's fail bit")
    args = parser.parse_args()
    if (args.expect_fail or args.whole_run) and args.stuck_macro is None:
        fail("--expect-fail and --whole-run need --stuck-macro")
    if args.expect_fail and args.whole_run:
        fail("--expect-fail judges a fault present while BIST runs, not --whole-run")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"{netlist} does not exist")
    for name in ("PDK_ROOT", "STDCELL_LIB_SLOW", "IO_LIB_SLOW"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"

    macros, physical = find_macros(netlist)
    write_macro_file(work / "bist_macros.svh", macros)
    binary, build_seconds = build(work, netlist, physical, kit)

    # Run
    label = "normal"
    if args.stuck_macro is not None:
        label = f"stuck{args.stuck_macro}_whole" if args.whole_run else f"stuck{args.stuck_macro}"
    log = work / f"{label}.log"
    # Every signal starts at one, so that rst_n's fall at time zero reaches each register's reset pin
    # as a falling edge. The cells' models take an asynchronous reset at a falling edge of RESET_B or
    # at a clock edge while it is low, where the silicon takes it at the level. With random starting
    # values (+verilator+rand+reset+2, up to release 1.3) a reset net could start low and never fall,
    # and a register behind a clock gate that stays shut until software writes it then kept its
    # random value: on release 1.4's synthesized and final netlists (run r35) channel 0's and 1's
    # standard registers stayed at 720H, and lane 0 sent 1,440 active bytes a line. The sign-off's
    # gate simulation of the same netlists passed every bench case.
    command = [str(binary), "+verilator+rand+reset+1", f"+period_ns={CORE_PERIOD_NS}",
               f"+stream={REPOSITORY / STREAM}"]
    if args.stuck_macro is not None:
        command += [f"+stuck_macro={args.stuck_macro}", f"+stuck_bit={args.stuck_bit}",
                    f"+stuck_value={args.stuck_value}"] + (["+stuck_whole_run"] if args.whole_run else [])
    started = time.time()
    run(command, log, cwd=work, timeout=900)
    run_seconds = time.time() - started
    results = read_results(log)

    cycles = results["cycles"]
    lanes = results["lanes"]
    print(f"BIST run {cycles} core_clk cycles, {cycles * results['period_ns'] / 1000:.1f} us at "
          f"{results['period_ns']} ns, from the start frame's last SPI edge to irq")
    print(f"lanes: {sum(lane['bist_bytes'] for lane in lanes.values())} bytes during BIST and "
          f"{sum(lane['bytes'] for lane in lanes.values())} in all on six channels, "
          f"{results['open']} lines open at the start, "
          f"{sum(lane['after_lines'] for lane in lanes.values())} lines after the run")
    for violation in results["violations"]:
        print(f"  {violation}")
    print(f"build {build_seconds:.0f} s, simulation {run_seconds:.0f} s")
    failing = [m for m in range(MACROS) if results["fail"] >> m & 1]
    misses = judge(results)
    if results["fail"] >> MACROS:
        misses.append(f"BIST_FAIL1 reads 0x{results['fail'] >> 8:02x}, but its bits 7:4 read as 0")

    # Stuck run
    if args.expect_fail:
        stuck = f"macro {args.stuck_macro} ({fail_bit(args.stuck_macro)}) data bit {args.stuck_bit} stuck at " \
                f"{args.stuck_value}"
        reported = ", ".join(fail_bit(m) for m in failing) or "no fail bit"
        if failing == [args.stuck_macro] and not misses:
            print(f"bist: PASS {stuck} fails the run on {reported} alone")
            return
        fail(f"{stuck} gave {reported}" + "".join(f"; {miss}" for miss in misses))

    if failing:
        misses.append("fail bits set: " + ", ".join(f"{fail_bit(m)} (macro {m}, {macros[m].lstrip(chr(92))})"
                                                     for m in failing))
    if misses:
        for miss in misses:
            print(f"  {miss}")
        fail(f"{len(misses)} of the BIST run's checks")
    print(f"bist: PASS done, twelve fail bits clear, no reserved byte on six channels, {cycles} cycles "
          f"({cycles * results['period_ns'] / 1000:.1f} us)")


if __name__ == "__main__":
    main()
