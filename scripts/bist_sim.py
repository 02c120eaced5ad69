#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import reset_release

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
    return f"status register {macro // 8} bit {macro % 8}"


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


def macro_code(macros):
    names = "".join(f"      {m}: return \"{macros[m].lstrip(chr(92))}\";\n" for m in range(MACROS))
    forces = ""
    releases = ""
    for m in range(MACROS):
        instance = f"dut.{macros[m]} "
        forces += (f"      {m}: force {instance}.A_DOUT = ({instance}.i_SRAM_1P_behavioral_bm_bist.dr_r & stuck_keep)"
                   f" | stuck_set;\n")
        releases += f"      {m}: release {instance}.A_DOUT;\n"
    return f"""function automatic string macro_name(input int macro);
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
"""


# RELEASE FLOPS
# Each release flop starts at the value that keeps its reset nets high, unless the run names it with
# +random_start_NNN, and so does the reset port. This is done in a static initializer, which runs
# ahead of the initial blocks and of the simulator's first look at its event expressions, so that
# the bench's rst_n = 0 at time zero is a falling edge whatever the seed.
def release_code(trace, released, reset_states, cell_states):
    flops = sorted(trace["flops"])
    lines = ["", "  // RELEASE FLOPS", "  function automatic bit start_released();", "    rst_n = 1'b1;"]
    for index, name in enumerate(flops):
        instance = f"dut.{reset_release.instance_reference(name)}"
        states = cell_states[trace["flops"][name]["cell"]]
        lines += [f"    if ($test$plusargs(\"random_start_{index:03d}\")) begin",
                  f"      $display(\"START {name} %b random\", {instance}.IQ);",
                  "    end else begin"]
        lines += [f"      {instance}.{state} = 1'b{released[name]};" for state in states]
        lines += [f"      $display(\"START {name} %b released\", {instance}.IQ);", "    end"]
    lines += ["    return 1'b1;", "  endfunction", "", "  bit started_released = start_released();"]

    # Every register with a clear or preset must hold its reset value when rst_n rises. A register
    # whose reset pin saw no falling edge and whose clock stayed shut keeps its random value.
    registers = sorted(reset_states.items())
    lines += ["", "  // RESET STATES", "  int reset_held;", "  int reset_shown;", "",
              "  always @(posedge rst_n) begin", "    reset_held = 0;", "    reset_shown = 0;"]
    for name, value in registers:
        instance = f"dut.{reset_release.instance_reference(name)}"
        lines += [f"    if ({instance}.IQ === 1'b{value}) begin", "      reset_held++;",
                  "    end else if (reset_shown < 8) begin",
                  f"      $display(\"RESET MISSED {name} %b\", {instance}.IQ);", "      reset_shown++;", "    end"]
    lines.append(f"    $display(\"RESET %0d of {len(registers)} registers held their reset value when rst_n rose\", "
                 "reset_held);")
    lines.append("  end")
    return "\n".join(lines) + "\n"


# The state variables of each flop model, all of which follow the flop's state outside a clash of
# clear and preset
def flop_states(cells_verilog, cells):
    states = {}
    for cell, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", cells_verilog, re.S | re.M):
        if cell in cells:
            states[cell] = re.findall(r"^\s*reg\s+(\w+)\s*;", body, re.M)
    for cell in cells:
        if "IQ" not in states.get(cell, []):
            fail(f"the model of {cell} has no state variable IQ")
    return states


# BUILD
def cell_models(work):
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {os.environ['STDCELL_LIB_SLOW']}; "
         f"read_liberty -ignore_miss_func {os.environ['IO_LIB_SLOW']}; write_verilog -noattr {work / 'cells.v'}"],
        work / "cells.log")
    return (work / "cells.v").read_text()


def build(work, netlist, physical, kit):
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


def trace_release(netlist, random_start):
    try:
        trace = reset_release.trace(netlist, reset_release.liberty_from_environment())
        released, _ = reset_release.released_states(trace)
        states = reset_release.reset_states(trace)
    except reset_release.TraceError as error:
        fail(f"reset trace: {error}")
    misses = reset_release.check_expected(trace["flops"])
    if misses:
        fail("reset trace: " + "; ".join(misses))
    names = sorted(trace["flops"])
    random_indices = set()
    for pattern in random_start:
        expression = reset_release.pattern_expression(pattern)
        matched = [index for index, name in enumerate(names) if expression.fullmatch(name)]
        if not matched:
            fail(f"--random-start {pattern} names no traced release flop")
        random_indices.update(matched)
    return trace, released, states, sorted(random_indices)


def read_release(log, trace):
    text = log.read_text()
    starts = {name: (int(value), kind) for name, value, kind in
              re.findall(r"^START (\S+) ([01]) (released|random)$", text, re.M)}
    missing = sorted(set(trace["flops"]) - set(starts))
    if missing:
        fail(f"the simulation gave no start value of {len(missing)} release flops, first {missing[0]}, see {log}")
    held = re.search(r"^RESET (\d+) of (\d+) registers held their reset value when rst_n rose$", text, re.M)
    if not held:
        fail(f"the simulation did not report the registers' reset values, see {log}")
    missed = [f"{name} at {value}" for name, value in re.findall(r"^RESET MISSED (\S+) ([01])$", text, re.M)]
    return starts, int(held.group(1)), int(held.group(2)), missed


# PLANTED FAULT
# regs_held left at a random start of 0 holds regs_rst_n low from time zero with no falling edge, so
# the channels' standard registers, behind clock gates that open only on a write to a channel's
# control register, keep their random values, and a channel whose format bit starts at 0 sends 720H
# lines. Lane 0 must be among them, and no channel may send lines of any other length.
LANE0_CHANNELS = (0, 1)
SHORT_LINE_BYTES = 1440


def judge_planted(log, results, misses):
    text = log.read_text()
    lengths = {channel: [int(count) for count in re.findall(
        rf"^VIOLATION channel {channel} byte \w+: EAV after (\d+) active bytes", text, re.M)]
        for channel in range(6)}
    found = []
    for channel in range(6):
        if lengths[channel]:
            found.append(f"channel {channel} EAV after {', '.join(map(str, lengths[channel]))} active bytes, "
                         f"{results['lanes'][channel]['framing']} framing errors in "
                         f"{results['lanes'][channel]['lines']} lines")
    lane0 = all(lengths[channel] for channel in LANE0_CHANNELS)
    other = any(set(lengths[channel]) - {SHORT_LINE_BYTES} for channel in range(6))
    return bool(misses) and lane0 and not other, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the final netlist, 6_final.v, or the synthesized one, 1_synth.v")
    parser.add_argument("--work", default="build/checks/bist")
    parser.add_argument("--seed", type=int, required=True, help="seed of the random starting values")
    parser.add_argument("--stuck-macro", type=int, choices=range(MACROS), metavar="M",
                        help="force one read data bit of macro M, numbered as BIST_FAIL0 and BIST_FAIL1 number them")
    parser.add_argument("--stuck-bit", type=int, default=5, choices=range(32), metavar="BIT")
    parser.add_argument("--stuck-value", type=int, default=0, choices=(0, 1))
    parser.add_argument("--whole-run", action="store_true",
                        help="with --stuck-macro: keep the fault from reset on, not only while BIST runs")
    parser.add_argument("--expect-fail", action="store_true",
                        help="with --stuck-macro: pass only if the run fails on exactly that macro's fail bit")
    parser.add_argument("--random-start", action="append", default=[], metavar="PATTERN",
                        help="release flops matching PATTERN start at random values instead of released")
    parser.add_argument("--expect-lane0-720h", action="store_true",
                        help="with --random-start: pass only if every such flop starts asserting its reset and "
                             f"lane 0 sends {SHORT_LINE_BYTES} active bytes a line")
    args = parser.parse_args()
    if (args.expect_fail or args.whole_run) and args.stuck_macro is None:
        fail("--expect-fail and --whole-run need --stuck-macro")
    if args.expect_fail and args.whole_run:
        fail("--expect-fail judges a fault present while BIST runs, not --whole-run")
    if args.expect_lane0_720h and (not args.random_start or args.stuck_macro is not None):
        fail("--expect-lane0-720h needs --random-start and no --stuck-macro")
    if args.seed <= 0:
        fail("the seed must be positive")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"{netlist} does not exist")
    for name in ("PDK_ROOT", "STDCELL_LIB_SLOW", "IO_LIB_SLOW", "SRAM_LIB_SLOW"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"

    macros, physical = find_macros(netlist)
    trace, released, reset_states, random_indices = trace_release(netlist, args.random_start)
    print(f"reset trace: {len(trace['flops'])} release flops, each in the expected list, reach "
          f"{len(trace['reset_pins'])} clear and preset pins of {len(reset_states)} registers")
    cells_verilog = cell_models(work)
    cell_states = flop_states(cells_verilog, {flop["cell"] for flop in trace["flops"].values()})
    (work / "bist_macros.svh").write_text(macro_code(macros) +
                                          release_code(trace, released, reset_states, cell_states))
    binary, build_seconds = build(work, netlist, physical, kit)

    # Run
    label = "normal"
    if args.stuck_macro is not None:
        label = f"stuck{args.stuck_macro}_whole" if args.whole_run else f"stuck{args.stuck_macro}"
    if args.random_start:
        label = "planted"
    log = work / f"{label}_seed{args.seed}.log"
    # Every signal starts at a random value, except the flops whose outputs reach a clear or preset pin.
    # They start released, so that rst_n's fall at time zero reaches each register's reset pin as a
    # falling edge. The cells' models take an asynchronous reset at a falling edge of RESET_B or at a
    # clock edge while it is low, where the silicon takes it at the level. A reset net that starts low
    # never falls, and a register behind a clock gate that stays shut until software writes it then
    # keeps its random value. On release 1.4's synthesized and final netlists (run r35) channel 0's and
    # 1's standard registers so stayed at 720H and lane 0 sent 1,440 active bytes a line, while the
    # sign-off's gate simulation of the same netlists passed every bench case.
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
               f"+period_ns={CORE_PERIOD_NS}", f"+stream={REPOSITORY / STREAM}"]
    command += [f"+random_start_{index:03d}" for index in random_indices]
    if args.stuck_macro is not None:
        command += [f"+stuck_macro={args.stuck_macro}", f"+stuck_bit={args.stuck_bit}",
                    f"+stuck_value={args.stuck_value}"] + (["+stuck_whole_run"] if args.whole_run else [])
    started = time.time()
    run(command, log, cwd=work, timeout=900)
    run_seconds = time.time() - started
    results = read_results(log)
    starts, held, registers, missed = read_release(log, trace)

    cycles = results["cycles"]
    lanes = results["lanes"]
    forced = [name for name, (value, kind) in starts.items() if kind == "released" and value == released[name]]
    random = [f"{name} at {value}" for name, (value, kind) in sorted(starts.items()) if kind == "random"]
    print(f"seed {args.seed}: {len(forced)} of {len(trace['flops'])} release flops started released"
          + (f", {', '.join(random)} at random" if random else ""))
    print(f"reset: {held} of {registers} registers with a clear held their reset value when rst_n rose")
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
        misses.append(f"status register 1 reads 0x{results['fail'] >> 8:02x}, but its bits 7:4 read as 0")
    if len(forced) + len(random) != len(trace["flops"]):
        misses.append(f"{len(trace['flops']) - len(forced) - len(random)} release flops did not start at the "
                      f"released value")
    if held != registers:
        misses.append(f"{registers - held} of {registers} registers did not hold their reset value when rst_n rose, "
                      f"among them {', '.join(missed)}")

    # Stuck run
    if args.expect_fail:
        stuck = f"macro {args.stuck_macro} ({fail_bit(args.stuck_macro)}) data bit {args.stuck_bit} stuck at " \
                f"{args.stuck_value}"
        reported = ", ".join(fail_bit(m) for m in failing) or "no fail bit"
        if failing == [args.stuck_macro] and not misses:
            print(f"bist: PASS seed {args.seed}, {stuck} fails the run on {reported} alone")
            return
        fail(f"seed {args.seed}, {stuck} gave {reported}" + "".join(f"; {miss}" for miss in misses))

    if failing:
        misses.append("fail bits set: " + ", ".join(f"{fail_bit(m)} (macro {m}, {macros[m].lstrip(chr(92))})"
                                                     for m in failing))

    # Planted run
    if args.expect_lane0_720h:
        released_anyway = [name for name, (value, kind) in starts.items() if kind == "random" and
                           value == released[name]]
        # Exit 3 and 4 tell the make target to try its next seed: nothing planted, or a failing run
        # whose short lines miss lane 0. A planted run that passes ends the search as a miss.
        if released_anyway:
            print(f"bist: seed {args.seed} starts {', '.join(released_anyway)} released, so nothing is planted")
            sys.exit(3)
        expected, found = judge_planted(log, results, misses)
        for line in found + misses:
            print(f"  {line}")
        if expected:
            print(f"bist: PASS seed {args.seed}, the planted run fails with lane 0 sending {SHORT_LINE_BYTES} "
                  f"active bytes a line")
            return
        if misses:
            print(f"bist: seed {args.seed}, the planted run fails, but not with lane 0 alone sending "
                  f"{SHORT_LINE_BYTES} active bytes a line")
            sys.exit(4)
        fail(f"seed {args.seed}, the planted run passed with the flop asserting its reset from the start")

    if misses:
        for miss in misses:
            print(f"  {miss}")
        fail(f"seed {args.seed}, {len(misses)} of the BIST run's checks")
    print(f"bist: PASS seed {args.seed}, done, twelve fail bits clear, no reserved byte on six channels, "
          f"{cycles} cycles ({cycles * results['period_ns'] / 1000:.1f} us)")


if __name__ == "__main__":
    main()
