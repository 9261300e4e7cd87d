{
 "top": "tonbridge_sbr",
 "files": [
  "rtl/sbr_adaptation.sv",
  "rtl/sbr_booth_encode.sv",
  "rtl/sbr_butterfly.sv",
  "rtl/sbr_capture.sv",
  "rtl/sbr_clock_gate.sv",
  "rtl/sbr_config_ring.sv",
  "rtl/sbr_delay.sv",
  "rtl/sbr_fir_product.sv",
  "rtl/sbr_gradient_chain.sv",
  "rtl/sbr_matrix_fir.sv",
  "rtl/sbr_metal_revision.sv",
  "rtl/sbr_overlap.sv",
  "rtl/sbr_ram_1p_256x32.sv",
  "rtl/sbr_ram_2p_64x64.sv",
  "rtl/sbr_recombiner.sv",
  "rtl/sbr_reset.sv",
  "rtl/sbr_skew_aligner.sv",
  "rtl/sbr_tap_bank.sv",
  "rtl/sbr_total_hold.sv",
  "rtl/tonbridge_sbr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.888,
   "target_ns": 0.888
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tonbridge_sbr_tb",
  "files": [
   "tb/tonbridge_sbr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=skew",
   "+test=extremes",
   "+test=capture",
   "+test=valid",
   "+test=resets",
   "+test=ring",
   "+test=chain",
   "+test=ends",
   "+test=soak"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/tonbridge.py",
 "macros": [
  "fakeregfile_64x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tonbridge_sbr.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}