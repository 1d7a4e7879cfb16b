{
 "top": "pampas_mie",
 "files": [
  "rtl/mie_axi_master.v",
  "rtl/mie_axi_skid.v",
  "rtl/mie_back.v",
  "rtl/mie_back_fifo.v",
  "rtl/mie_clmul32.v",
  "rtl/mie_clmul64.v",
  "rtl/mie_clock_gate.v",
  "rtl/mie_config.v",
  "rtl/mie_des_round.v",
  "rtl/mie_des_sbox.v",
  "rtl/mie_first_free.v",
  "rtl/mie_front.v",
  "rtl/mie_gf64_reduce.v",
  "rtl/mie_hash_lanes.v",
  "rtl/mie_intake.v",
  "rtl/mie_line_buffer.v",
  "rtl/mie_merge_buffer.v",
  "rtl/mie_meta_cache.v",
  "rtl/mie_open_lines.v",
  "rtl/mie_open_pair.v",
  "rtl/mie_order_table.v",
  "rtl/mie_pad_cipher.v",
  "rtl/mie_pad_queue.v",
  "rtl/mie_read_path.v",
  "rtl/mie_regfile_128x64.v",
  "rtl/mie_request_pipe.v",
  "rtl/mie_reset_sync.v",
  "rtl/mie_response_queue.v",
  "rtl/mie_ring_node.v",
  "rtl/mie_root_store.v",
  "rtl/mie_skid_queue.v",
  "rtl/mie_slot_arbiter.v",
  "rtl/mie_sram_128x64.v",
  "rtl/mie_sram_256x128.v",
  "rtl/mie_sram_256x64.v",
  "rtl/mie_sram_64x256.v",
  "rtl/mie_sync.v",
  "rtl/mie_walker.v",
  "rtl/mie_write_table.v",
  "rtl/pampas_mie.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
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
  "top": "mie_tb",
  "files": [
   "tb/mie_tb_pkg.sv",
   "tb/mie_axi_memory.sv",
   "tb/mie_ring_driver.sv",
   "tb/mie_scoreboard.sv",
   "tb/mie_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1 +depth=7",
   "+test=random +seed=2 +depth=2",
   "+test=tamper",
   "+test=order",
   "+test=lmin",
   "+test=ring",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=reset_both"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/mie_crypto.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeram7_64x256",
  "fakeregfile_128x64",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/pampas_mie_func.sdc"
  ]
 },
 "goal": {
  "figure": "line_rate_per_lane_share",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "DES and TDES pipelined hardware (reference article)"
  ]
 }
}