#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CONTROL_BITS = 29
RESET_CYCLES = 16
FIRST_CHECK = 64
LAST_CHECK = 400
CORE_PERIOD_NS = 9.259
OUT_PERIOD_NS = 27.777

# The kit models the fill, decap, antenna, pad filler, corner and supply pad cells of the final
# netlist as empty modules, but has no model of the bond pad, which has no function either
SHELLS = {"bondpad_70x70": "module bondpad_70x70 (pad);\n  input pad;\nendmodule\n"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}

BENCH = """`timescale 1ns/1ps
module reset_bench;
  reg core_clk = 1'b0;
  reg afe_clk = 1'b0;
  reg out_clk = 1'b0;
  reg rst_n = 1'b0;
  wire irq;
  wire spi_miso;
  wire lane0_clk;
  wire lane1_clk;
  wire lane2_clk;
  wire [7:0] lane0_d;
  wire [7:0] lane1_d;
  wire [7:0] lane2_d;
  wire [28:0] control;
  integer cycle;
  integer unknown;
  integer strobes;
  reg [2:0] clock_high;
  reg [2:0] clock_low;

  ahlen_vdec dut (
    .core_clk(core_clk), .afe_clk(afe_clk), .out_clk(out_clk), .rst_n(rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .spi_sclk(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0),
    .afe_ch0_d(5'd0), .afe_ch1_d(5'd0), .afe_ch2_d(5'd0), .afe_ch3_d(5'd0), .afe_ch4_d(5'd0), .afe_ch5_d(5'd0),
    .irq(irq), .spi_miso(spi_miso), .lane0_clk(lane0_clk), .lane1_clk(lane1_clk), .lane2_clk(lane2_clk),
    .lane0_d(lane0_d), .lane1_d(lane1_d), .lane2_d(lane2_d));

  assign control = {irq, spi_miso, lane0_clk, lane1_clk, lane2_clk, lane0_d, lane1_d, lane2_d};

  // CLOCKS
  // afe_clk runs at a third of core_clk; out_clk at the same rate with an unrelated phase
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(3 * CORE_HALF) afe_clk = ~afe_clk;
  initial begin
    #(OUT_PHASE);
    forever #(OUT_HALF) out_clk = ~out_clk;
  end

  // RESET AND STROBES
  // Outputs are strobed twice a core_clk period, so both phases of the double data rate lanes are seen
  initial begin
    unknown = 0;
    strobes = 0;
    clock_high = 3'b000;
    clock_low = 3'b000;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1 rst_n = 1'b1;
    for (cycle = 1; cycle <= LAST_CHECK; cycle = cycle + 1) begin
      @(posedge core_clk);
      #(CORE_HALF / 2);
      if (cycle >= FIRST_CHECK) begin
        strobes = strobes + 1;
        clock_high = clock_high | {lane0_clk === 1'b1, lane1_clk === 1'b1, lane2_clk === 1'b1};
        clock_low = clock_low | {lane0_clk === 1'b0, lane1_clk === 1'b0, lane2_clk === 1'b0};
        if (^control === 1'bx) begin
          unknown = unknown + 1;
          $display("UNKNOWN cycle %0d irq %b spi_miso %b lane_clk %b%b%b lane0_d %b lane1_d %b lane2_d %b",
                   cycle, irq, spi_miso, lane0_clk, lane1_clk, lane2_clk, lane0_d, lane1_d, lane2_d);
        end
      end
      #(CORE_HALF);
      if (cycle >= FIRST_CHECK && ^control === 1'bx) begin
        unknown = unknown + 1;
        $display("UNKNOWN cycle %0d.5 irq %b spi_miso %b lane_clk %b%b%b lane0_d %b lane1_d %b lane2_d %b",
                 cycle, irq, spi_miso, lane0_clk, lane1_clk, lane2_clk, lane0_d, lane1_d, lane2_d);
      end
    end
    $display("RESULT strobes %0d unknown %0d lane clocks toggled %b", 2 * strobes, unknown, clock_high & clock_low);
    $finish;
  end
endmodule
"""


def fail(message):
    print(f"reset X: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the synthesized or the final netlist")
    parser.add_argument("--work", default="build/checks/reset")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"{netlist} does not exist")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    text = netlist.read_text()
    if not re.search(r"^module ahlen_vdec\b", text, re.M):
        fail(f"{netlist} holds no module ahlen_vdec")

    # Kit models, read in place
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              kit / "sg13g2_io/verilog/sg13g2_io.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for model in models:
        if not model.is_file():
            fail(f"{model} does not exist")

    # Cells without a kit model
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for model in models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)) - KEYWORDS
    unmodelled = sorted(used - defined)
    if set(unmodelled) - set(SHELLS):
        fail(f"no model of {', '.join(sorted(set(unmodelled) - set(SHELLS)))}")
    (work / "shells.v").write_text("".join(SHELLS[cell] for cell in unmodelled))
    pinless = len(re.findall(r"^\s*\w+\s+\S+\s*\(\s*\);", text, re.M))
    shells = sum(len(re.findall(r"^\s*" + cell + r"\s", text, re.M)) for cell in unmodelled)
    if pinless or shells:
        note = f", and {shells} {' and '.join(unmodelled)} cells stand as empty shells" if shells else ""
        print(f"reset X: {pinless} cells without pins take the kit's empty models{note}")

    bench = BENCH
    for name, value in [("CORE_HALF", CORE_PERIOD_NS / 2), ("OUT_HALF", OUT_PERIOD_NS / 2),
                        ("OUT_PHASE", 4.1), ("RESET_CYCLES", RESET_CYCLES), ("FIRST_CHECK", FIRST_CHECK),
                        ("LAST_CHECK", LAST_CHECK)]:
        bench = bench.replace(name, f"{value:g}" if isinstance(value, float) else str(value))
    (work / "reset_bench.v").write_text(bench)

    # Build and run
    binary = work / "reset_bench.vvp"
    compile_log = work / "iverilog.log"
    with open(compile_log, "w") as stream:
        result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_bench", "-o", str(binary),
                                 str(work / "reset_bench.v"), str(netlist.resolve()), str(work / "shells.v"),
                                 *map(str, models)],
                                stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"iverilog exited with {result.returncode}, see {compile_log}")
    simulation = work / "simulation.log"
    with open(simulation, "w") as stream:
        try:
            result = subprocess.run(["vvp", "-n", str(binary)], stdout=stream, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"vvp ran out of time, see {simulation}")
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {simulation}")

    text = simulation.read_text()
    counted = re.search(r"^RESULT strobes (\d+) unknown (\d+) lane clocks toggled ([01]{3})", text, re.M)
    if not counted:
        fail(f"the simulation gave no result, see {simulation}")
    strobes, unknown = map(int, counted.groups()[:2])
    if counted.group(3) != "111":
        fail(f"lane clocks toggled {counted.group(3)}, so the output domain did not run")
    if strobes != 2 * (LAST_CHECK - FIRST_CHECK + 1):
        fail(f"{strobes} strobes, expected {2 * (LAST_CHECK - FIRST_CHECK + 1)}")
    if unknown:
        first = re.search(r"^UNKNOWN .*", text, re.M).group(0)
        fail(f"{unknown} of {strobes} strobes show an unknown control output, first: {first}")
    print(f"reset X: PASS {CONTROL_BITS} control output bits known at all {strobes} strobes from "
          f"{FIRST_CHECK} to {LAST_CHECK} core_clk cycles after rst_n rises")


if __name__ == "__main__":
    main()
