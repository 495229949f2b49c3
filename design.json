{
 "top": "ha_slice",
 "files": [
  "rtl/ha_pkg.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/secded_encode.sv",
  "rtl/secded_decode.sv",
  "rtl/dir_ram.sv",
  "rtl/payload_ram.sv",
  "rtl/replay_ram.sv",
  "rtl/cmd_fifo.sv",
  "rtl/cfg_port.sv",
  "rtl/mesh_in.sv",
  "rtl/rsp_in.sv",
  "rtl/credit_counter.sv",
  "rtl/dir_init.sv",
  "rtl/regs.sv",
  "rtl/txn_table.sv",
  "rtl/park_queue.sv",
  "rtl/head_stage.sv",
  "rtl/dir_pipe.sv",
  "rtl/payload_store.sv",
  "rtl/snoop_issue.sv",
  "rtl/memory_issue.sv",
  "rtl/completion_issue.sv",
  "rtl/ha_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "fclk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "uclk",
   "period_ns": 1.4286,
   "target_ns": 1.4286
  },
  {
   "port": "cfg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_fclk_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_uclk_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ha_slice_tb",
  "files": [
   "tb/ha_tb_pkg.sv",
   "tb/ha_tb_system.sv",
   "tb/ha_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=collide",
   "+test=victims",
   "+test=coarse",
   "+test=starve",
   "+test=errors",
   "+test=reset_fclk+reset_access",
   "+test=reset_other",
   "+test=reset_min",
   "+test=random +seed=1",
   "+test=model"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/ha_tb_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_requests_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A Universal, Low-Delay, SEC-DEC-TAEC Code for State Register Protection"
  ]
 }
}