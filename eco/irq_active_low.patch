--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -100,17 +100,20 @@
   // CONTROL REGISTER
   logic       afe_reset;
   logic [2:0] lane_reset;
+  logic       irq_active_low;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       afe_reset <= 1'b0;
       lane_reset <= '0;
+      irq_active_low <= 1'b0;
       bist_start <= 1'b0;
     end else begin
       bist_start <= write_global && (address[3:0] == ADDRESS_CONTROL[3:0]) && write_data[4];
       if (write_global && (address[3:0] == ADDRESS_CONTROL[3:0])) begin
         afe_reset <= write_data[0];
         lane_reset <= write_data[3:1];
+        irq_active_low <= write_data[5];
       end
     end
   end
@@ -153,7 +156,7 @@
       if (write_global && (address[3:0] == ADDRESS_IRQ_ENABLE[3:0])) begin
         irq_enable <= write_data;
       end
-      irq <= |(irq_status & irq_enable);
+      irq <= (|(irq_status & irq_enable)) ^ irq_active_low;
     end
   end
 
@@ -291,7 +294,7 @@
   always_comb begin
     case (address[3:0])
       ADDRESS_CHIP_ID[3:0]:    global_data = CHIP_ID;
-      ADDRESS_CONTROL[3:0]:    global_data = {4'd0, lane_reset, afe_reset};
+      ADDRESS_CONTROL[3:0]:    global_data = {2'd0, irq_active_low, 1'd0, lane_reset, afe_reset};
       ADDRESS_STATUS[3:0]:     global_data = {5'd0, bist_busy, bist_done, underflow_status};
       ADDRESS_BIST_FAIL0[3:0]: global_data = bist_fail[7:0];
       ADDRESS_BIST_FAIL1[3:0]: global_data = {4'd0, bist_fail[11:8]};
--- a/model/vdec_model.py
+++ b/model/vdec_model.py
@@ -158,3 +158,40 @@
     def idle(self):
         """A turn that the channel's context spends in reset."""
         self.turns += 1
+
+
+# HOST REGISTERS
+# CONTROL reads back every bit but the BIST start
+CONTROL_READ = 0x2F
+IRQ_ACTIVE_LOW = 0x20
+
+
+class Registers:
+    """CONTROL, IRQ_ENABLE and IRQ_STATUS as the host sees them, and the level that irq takes."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.control = 0
+        self.irq_enable = 0
+        self.irq_status = 0
+
+    def write_control(self, data):
+        self.control = data & CONTROL_READ
+
+    def write_irq_enable(self, data):
+        self.irq_enable = data & 0xFF
+
+    def write_irq_status(self, data):
+        self.irq_status &= ~data & 0xFF
+
+    def event(self, bits):
+        """Status bits that an event of the chip sets."""
+        self.irq_status |= bits & 0xFF
+
+    @property
+    def irq(self):
+        pending = 1 if self.irq_status & self.irq_enable else 0
+        active_low = 1 if self.control & IRQ_ACTIVE_LOW else 0
+        return pending ^ active_low
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -6,7 +6,7 @@
 import sys
 from dataclasses import dataclass, field
 
-from . import stimulus
+from . import stimulus, vdec_model
 
 # CONSTANTS SHARED WITH THE BENCH
 CORE_PERIOD_NS = 9.259
@@ -189,9 +189,12 @@
     def __init__(self):
         self.ops = []
         self.word = 0.0
+        self.registers = vdec_model.Registers()
 
     def add(self, op, a=0, b=0, c=0, note=""):
         self.ops.append((OP[op], a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, note or op))
+        if op == "reset" and a == 0:
+            self.registers.reset()
 
     def wait(self, word):
         self.add("wait_word", word, note="wait for camera word %d" % word)
@@ -201,12 +204,23 @@
         start = self.word
         self.add("spi_write", address, data, note=note or "write 0x%02x to 0x%02x" % (data, address))
         self.word += SPI_WORDS
+        if address == CONTROL:
+            self.registers.write_control(data)
+        elif address == IRQ_ENABLE:
+            self.registers.write_irq_enable(data)
+        elif address == IRQ_STATUS:
+            self.registers.write_irq_status(data)
         return start + SPI_EFFECT_WORDS
 
     def read(self, address, expect, mask=0xFF, note=""):
         self.add("spi_read", address, expect, mask, note=note or "read 0x%02x, expect 0x%02x/0x%02x" % (address, expect, mask))
         self.word += SPI_WORDS
 
+    def irq(self, note=""):
+        """Check irq at the level that the register model gives."""
+        level = self.registers.irq
+        self.add("irq", level, note="irq %s: %s" % ("high" if level else "low", note) if note else "")
+
     def poll(self, address, expect, mask, timeout_words, note=""):
         self.add("spi_poll", address, expect, (timeout_words << 8) | mask,
                  note=note or "poll 0x%02x for 0x%02x/0x%02x" % (address, expect, mask))
@@ -616,6 +630,8 @@
         # Cameras appear
         for channel in sorted(range(6), key=lambda c: self.run.feeds[c][0].word):
             f = self.run.feeds[channel][0]
+            if f.stream is None:
+                continue
             s.wait(f.word)
             s.add("stream", channel << 24 | f.stream, f.start, -1,
                   note="channel %d: camera of stream %d appears" % (channel, f.stream))
@@ -958,6 +974,110 @@
     return b.finish(int(release) + int(7.5 * NTSC_LINE), locked_checks())
 
 
+# Underflow bit of IRQ_STATUS, and an afe_clk stop long enough to empty the eight-word input FIFO
+UNDERFLOW = 0x40
+UNDERFLOW_STOP = 64
+
+
+def run_irq_polarity():
+    feeds = [Feed(0, None, 0) for c in range(6)]
+    b = Builder("irq_polarity", "irq active high and active low, set and cleared by underflows, kept by CONTROL "
+                "writes and cleared by rst_n", feeds, [DEFAULT_STD] * 6)
+    b.start()
+    s = b.script
+    r = s.registers
+
+    def stop_clock():
+        stop = int(s.word) + 20
+        s.wait(stop)
+        s.add("afe_stop", UNDERFLOW_STOP, note="stop afe_clk for %d periods, an underflow" % UNDERFLOW_STOP)
+        b.event("gap", [(stop + 1, stop + 1 + UNDERFLOW_STOP)], window=False)
+        s.word = stop + 1 + UNDERFLOW_STOP
+        s.wait(int(s.word) + 20)
+        r.event(UNDERFLOW)
+        s.read(IRQ_STATUS, r.irq_status)
+
+    def clear_underflow():
+        s.write(STATUS, 0x01)
+        s.write(IRQ_STATUS, UNDERFLOW, note="clear the underflow interrupt")
+        s.read(IRQ_STATUS, r.irq_status)
+
+    # The cameras appear only after the second rst_n, so the soft resets and clock stops before it cut no line
+
+    # Active high
+    s.read(CONTROL, r.control)
+    s.write(IRQ_ENABLE, UNDERFLOW, note="interrupt on underflow")
+    s.irq("nothing pending, active high")
+    stop_clock()
+    s.irq("underflow pending, active high")
+    clear_underflow()
+    s.irq("cleared, active high")
+
+    # Active low
+    s.write(CONTROL, 0x20, note="irq active low")
+    s.read(CONTROL, r.control)
+    s.irq("nothing pending, active low")
+    stop_clock()
+    s.irq("underflow pending, active low")
+    clear_underflow()
+    s.irq("cleared, active low")
+
+    # Other bits written with the bit kept, the AFE reset setting the underflow
+    s.add("disturb", 0x3F, 1, note="every lane, framing relaxed")
+    cut = s.write(CONTROL, 0x2F, note="hold the AFE domain and every lane in reset, irq active low")
+    r.event(UNDERFLOW)
+    s.read(CONTROL, r.control)
+    s.read(STATUS, 0x01, 0x01, note="underflow from the AFE reset")
+    s.irq("underflow pending, active low")
+    release = s.write(CONTROL, 0x20, note="release the AFE domain and the lanes, irq active low")
+    b.event("afe_reset", [(int(cut) + k, int(release) + j) for k in range(-5, 0) for j in range(0, 3)], window=False)
+    b.event("lane", [(int(cut), int(release))], window=False)
+    s.read(CONTROL, r.control)
+    s.irq("underflow still pending, active low")
+    clear_underflow()
+    s.irq("cleared, active low")
+    s.wait(int(s.word) + 100)
+    s.add("settle", 0x3F)
+
+    # Polarity changed while the underflow is pending
+    stop_clock()
+    s.irq("underflow pending, active low")
+    s.write(CONTROL, 0x00, note="irq active high")
+    s.read(CONTROL, r.control)
+    s.irq("underflow pending, active high")
+    s.write(CONTROL, 0x20, note="irq active low")
+    s.irq("underflow pending, active low")
+
+    # rst_n clears the bit
+    s.add("disturb", 0x3F, 1, note="every channel, framing relaxed")
+    assert_word = int(s.word) + 20
+    s.wait(assert_word)
+    s.add("reset", 0, note="assert rst_n")
+    s.wait(assert_word + 40)
+    s.add("reset", 1, note="release rst_n")
+    b.event("start", [(assert_word, assert_word + 40 + AFE_RESET_LATENCY)])
+    s.read(CONTROL, r.control, note="access in the first cycle after rst_n")
+    s.irq("nothing enabled, active high")
+    s.read(IRQ_STATUS, r.irq_status)
+    s.write(IRQ_ENABLE, UNDERFLOW, note="interrupt on underflow")
+    stop_clock()
+    s.irq("underflow pending, active high")
+    clear_underflow()
+    s.irq("cleared, active high")
+
+    # Cameras on every channel, whose first lines take the scoreboards past rst_n
+    signal = int(s.word) + 200
+    for c in range(6):
+        feed = camera_feed(NTSC_960, 311 * c, signal)
+        b.run.feeds[c].append(feed)
+        s.wait(feed.word)
+        s.add("stream", c << 24 | NTSC_960, feed.start, -1, note="channel %d: camera of stream %d appears" % (c, NTSC_960))
+    s.wait(signal + 6 * NTSC_LINE)
+    s.add("settle", 0x3F)
+    checks = locked_checks() + [(CONTROL, r.control, 0xFF), (IRQ_STATUS, r.irq_status, UNDERFLOW)]
+    return b.finish(signal + 8 * NTSC_LINE, checks)
+
+
 def camera_line_word(feed, line):
     """Camera word at which the feed's camera starts frame line `line`, after the line it starts in."""
     camera = STREAMS[feed.stream].camera
@@ -996,7 +1116,7 @@
 
 
 RUN_BUILDERS = [run_workload, run_formats, run_rates, run_standard, run_resets_local, run_resets_global,
-                run_afe_clock, run_vertical, run_bist, run_field]
+                run_afe_clock, run_vertical, run_bist, run_field, run_irq_polarity]
 
 
 def main():
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
   ],
   "inc": [],
   "data": [
-   "tests/cases"
+   "tests/cases",
+   "build/release_1_3/source/tests/cases/irq_polarity"
   ],
   "seconds": 20,
   "plusargs": [
@@ -77,7 +78,8 @@
    "+test=resets_global",
    "+test=afe_clock",
    "+test=vertical",
-   "+test=bist"
+   "+test=bist",
+   "+test=../../build/release_1_3/source/tests/cases/irq_polarity"
   ],
   "timescale": "1ns/1ps"
  },
