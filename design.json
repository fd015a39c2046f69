{
 "top": "kdet",
 "files": [
  "rtl/kdet_sram_2p.v",
  "rtl/kdet_sram_1p.v",
  "rtl/kdet_clock_gate.v",
  "rtl/kdet_sync.v",
  "rtl/kdet_reset_sync.v",
  "rtl/kdet_counter.v",
  "rtl/kdet_skew_queue.v",
  "rtl/kdet_input.v",
  "rtl/kdet_registration.v",
  "rtl/kdet_fusion.v",
  "rtl/kdet_labeler.v",
  "rtl/kdet_label_table.v",
  "rtl/kdet_moments.v",
  "rtl/kdet_mul_lane.v",
  "rtl/kdet_classifier.v",
  "rtl/kdet_report.v",
  "rtl/kdet_regfile.v",
  "rtl/kdet_cfg_port.v",
  "rtl/kdet.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "reg_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "kdet_tb",
  "files": [
   "tb/kdet_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 26,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=merges,writeback_comb",
   "+test=shift,queue_comb_dots,lead_wrap",
   "+test=limits",
   "+test=core_reset,queue_comb_stripes",
   "+test=closing,sustained",
   "+test=overloads,line_index,overrun_close",
   "+test=random_a",
   "+test=random_b,square_limbs",
   "+test=backpressure",
   "+test=registers",
   "+test=resets"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/kdet_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x16_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/kdet_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_cycles",
  "claimed": 780
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}