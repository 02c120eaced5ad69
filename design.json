{
 "top": "ahlen_vdec",
 "files": [
  "rtl/chroma_demod_pkg.sv",
  "rtl/afe_capture.sv",
  "rtl/afe_fifo.sv",
  "rtl/ahlen_vdec.sv",
  "rtl/bt656_pack.sv",
  "rtl/chroma_demod.sv",
  "rtl/chroma_demod_angle.sv",
  "rtl/chroma_demod_burst.sv",
  "rtl/chroma_demod_filter.sv",
  "rtl/chroma_demod_mixer.sv",
  "rtl/comb.sv",
  "rtl/frontend.sv",
  "rtl/line_store.sv",
  "rtl/mbist.sv",
  "rtl/out_fifo.sv",
  "rtl/out_lane.sv",
  "rtl/out_lane_ddr_mux.sv",
  "rtl/out_lane_sequencer.sv",
  "rtl/resampler.sv",
  "rtl/resampler_coeff.sv",
  "rtl/spi_regs.sv",
  "rtl/spi_regs_monitor.sv",
  "rtl/spi_regs_serial.sv",
  "rtl/vdec_clock_gate.sv",
  "rtl/vdec_core.sv",
  "rtl/vdec_reset_sync.sv",
  "rtl/vdec_sram.sv",
  "rtl/vdec_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 9.259,
   "target_ns": 9.259
  },
  {
   "port": "afe_clk",
   "period_ns": 27.777,
   "target_ns": 27.777
  },
  {
   "port": "out_clk",
   "period_ns": 27.777,
   "target_ns": 27.777
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "vdec_tb",
  "files": [
   "tb/vdec_tb_afe_driver.sv",
   "tb/vdec_tb_spi_master.sv",
   "tb/vdec_tb_lane_receiver.sv",
   "tb/vdec_tb_scoreboard.sv",
   "tb/vdec_tb_bt656_checker.sv",
   "tb/vdec_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=formats",
   "+test=rates",
   "+test=standard",
   "+test=resets_local",
   "+test=resets_global",
   "+test=afe_clock",
   "+test=vertical",
   "+test=bist",
   "+test=irq_polarity",
   "+test=restarts",
   "+test=picture_lock"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/vdec_model.py",
 "macros": [
  "RM_IHPSG13_1P_1024x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "throughput_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}