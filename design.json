{
 "top": "prq",
 "files": [
  "rtl/prq_pkg.sv",
  "rtl/prq.sv",
  "rtl/prq_arb.sv",
  "rtl/prq_arb_credit.sv",
  "rtl/prq_arb_ets.sv",
  "rtl/prq_arb_output.sv",
  "rtl/prq_arb_rotate.sv",
  "rtl/prq_bank.sv",
  "rtl/prq_bank_fifo.sv",
  "rtl/prq_bank_membership.sv",
  "rtl/prq_bank_write_buffer.sv",
  "rtl/prq_cfg.sv",
  "rtl/prq_clock_gate.sv",
  "rtl/prq_enq.sv",
  "rtl/prq_pause.sv",
  "rtl/prq_reset_sync.sv",
  "rtl/prq_ring.sv",
  "rtl/prq_sram_2p.sv",
  "rtl/prq_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ring_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "prq_tb",
  "files": [
   "model/prq_model_pkg.sv",
   "tb/prq_tb.sv"
  ],
  "inc": [
   "model",
   "tb"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=reset_cases",
   "+test=pause_flight",
   "+test=post_race",
   "+test=dwrr_banks",
   "+test=bank_rates",
   "+test=limits",
   "+test=pause_resume",
   "+test=registers",
   "+test=every_queue",
   "+test=design_review"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/prq_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/prq_func.sdc",
   "constraints/prq_shift.sdc"
  ]
 },
 "goal": {
  "figure": "grant_idle_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
