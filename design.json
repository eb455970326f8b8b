{
 "top": "asu_top",
 "files": [
  "rtl/asu_pkg.sv",
  "rtl/asu_alu.sv",
  "rtl/asu_alu_adder.sv",
  "rtl/asu_alu_integer.sv",
  "rtl/asu_alu_lane.sv",
  "rtl/asu_clock_gate.sv",
  "rtl/asu_fp32_align.sv",
  "rtl/asu_fp32_lzc.sv",
  "rtl/asu_fp32_round.sv",
  "rtl/asu_fp32_sum.sv",
  "rtl/asu_reset_sync.sv",
  "rtl/asu_rf_128x64.sv",
  "rtl/asu_rf_64x64.sv",
  "rtl/asu_slice.sv",
  "rtl/asu_slice_commit.sv",
  "rtl/asu_slice_data_store.sv",
  "rtl/asu_slice_execute.sv",
  "rtl/asu_slice_fifo.sv",
  "rtl/asu_slice_lock.sv",
  "rtl/asu_slice_operand_queue.sv",
  "rtl/asu_slice_read_queue.sv",
  "rtl/asu_slice_send.sv",
  "rtl/asu_sram_64x256.sv",
  "rtl/asu_sync.sv",
  "rtl/asu_top.sv",
  "rtl/asu_top_ahb.sv",
  "rtl/asu_top_config.sv",
  "rtl/asu_top_credit.sv",
  "rtl/asu_top_fetch_queue.sv",
  "rtl/asu_top_ingress.sv",
  "rtl/asu_top_merge.sv",
  "rtl/asu_top_op_table.sv",
  "rtl/asu_top_priority.sv",
  "rtl/asu_top_request_buffer.sv",
  "rtl/asu_top_reset.sv",
  "rtl/asu_top_return.sv",
  "rtl/asu_top_splitter.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "hclk",
   "period_ns": 3.333,
   "target_ns": 3.333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "asu_tb",
  "files": [
   "tb/asu_ref_model.sv",
   "tb/asu_tb_env.sv",
   "tb/asu_tb_xbar.sv",
   "tb/asu_tb_l2_slice.sv",
   "tb/asu_tb_ahb.sv",
   "tb/asu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=opcodes",
   "+test=ordering",
   "+test=credits",
   "+test=l2_stall",
   "+test=ahb",
   "+test=reset_core",
   "+test=reset_ahb",
   "+test=reset_both",
   "+test=reset_limits +seed=3",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/asu_ref_model.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "asu_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/constraints/asu_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_atomic",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
