{
 "top": "brayer_te",
 "files": [
  "rtl/brayer_pkg.sv",
  "rtl/axi_read_master.sv",
  "rtl/axi_write_master.sv",
  "rtl/brayer_te.sv",
  "rtl/cfg_agent.sv",
  "rtl/clock_gate.sv",
  "rtl/cport_link.sv",
  "rtl/ctx_bank.sv",
  "rtl/ctx_engine.sv",
  "rtl/ctx_ram.sv",
  "rtl/flop_fifo.sv",
  "rtl/iso_clamp.sv",
  "rtl/jtag_tap.sv",
  "rtl/link_rx.sv",
  "rtl/link_tx.sv",
  "rtl/link_work_queue.sv",
  "rtl/mbist_ctrl.sv",
  "rtl/power_ctrl.sv",
  "rtl/reset_sync.sv",
  "rtl/route_table.sv",
  "rtl/rr_arbiter.sv",
  "rtl/rx_drain.sv",
  "rtl/rx_window.sv",
  "rtl/sync_cell.sv",
  "rtl/window_ram.sv",
  "rtl/wq_ingress.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "tck",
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
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "brayer_te_tb",
  "files": [
   "tb/axi_memory.sv",
   "tb/brayer_te_tb.sv",
   "tb/host_driver.sv",
   "tb/link_peer.sv",
   "tb/power_regulator.sv",
   "tb/tap_driver.sv",
   "tb/valid_ready_checker.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=bounds",
   "+test=config",
   "+test=errors",
   "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
   "+test=crossing",
   "+test=power",
   "+test=mbist +ram_fault=u_link3.u_window.u_window_odd:0:1",
   "+test=credit",
   "+test=flush",
   "+test=sweep"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/brayer_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_link_words_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}