{
 "top": "ite_top",
 "files": [
  "rtl/common/ite_cdc_word.v",
  "rtl/common/ite_clock_gate.v",
  "rtl/common/ite_crc32.v",
  "rtl/common/ite_mbist.v",
  "rtl/common/ite_reset_sync.v",
  "rtl/common/ite_ring_node.v",
  "rtl/common/ite_sram_256x32.v",
  "rtl/common/ite_sram_256x64.v",
  "rtl/common/ite_sram_64x64.v",
  "rtl/common/ite_sync.v",
  "rtl/slice/ite_slice.v",
  "rtl/slice/ite_slice_matcher.v",
  "rtl/slice/ite_slice_mbist.v",
  "rtl/slice/ite_slice_records.v",
  "rtl/slice/ite_slice_ring.v",
  "rtl/slice/ite_slice_rx_path.v",
  "rtl/slice/ite_slice_sense.v",
  "rtl/slice/ite_slice_tx.v",
  "rtl/slice/ite_slice_tx_busy.v",
  "rtl/slice/ite_slice_tx_conn.v",
  "rtl/slice/ite_slice_tx_fail.v",
  "rtl/slice/ite_slice_tx_frame.v",
  "rtl/slice/ite_slice_tx_request.v",
  "rtl/slice/ite_slice_tx_slot.v",
  "rtl/slice/ite_slice_tx_tag_state.v",
  "rtl/top/ite_arbiter.v",
  "rtl/top/ite_clamp.v",
  "rtl/top/ite_completion.v",
  "rtl/top/ite_core_reset_sync.v",
  "rtl/top/ite_decoder.v",
  "rtl/top/ite_dispatch.v",
  "rtl/top/ite_error_status.v",
  "rtl/top/ite_first_set.v",
  "rtl/top/ite_host_if.v",
  "rtl/top/ite_power_ctrl.v",
  "rtl/top/ite_req_sender.v",
  "rtl/top/ite_resp_match.v",
  "rtl/top/ite_tag_alloc.v",
  "rtl/top/ite_top.v",
  "rtl/top/ite_top_core.v",
  "rtl/top/ite_top_mbist.v",
  "rtl/top/ite_top_ring.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.142,
   "target_ns": 7.142
  },
  {
   "port": "ring_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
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
  "top": "ite_tb",
  "files": [
   "model/ite_ref_model.sv",
   "tb/ite_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=wide_port",
   "+test=burst_return",
   "+test=ncq_frame",
   "+test=resets",
   "+test=power_cycle",
   "+test=tags_full",
   "+test=stp_bsy",
   "+test=errors",
   "+test=scan_mbist",
   "+test=port_bounds",
   "+test=port_rules"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ite_ref_model.sv",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "ite_slice"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/ite_top/config.mk",
  "sdc": [
   "constraints/ite_top.sdc"
  ]
 },
 "goal": {
  "figure": "cycles_per_io",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}