{
 "top": "megaclite_fec",
 "files": [
  "rtl/fec_gf_pkg.sv",
  "rtl/fec_sync.sv",
  "rtl/fec_reset_sync.sv",
  "rtl/fec_clock_gate.sv",
  "rtl/fec_clock_mux.sv",
  "rtl/fec_clock_root.sv",
  "rtl/fec_group_bank.sv",
  "rtl/fec_gated_bank.sv",
  "rtl/fec_sram_sp256x128.sv",
  "rtl/fec_sram_tp64x64.sv",
  "rtl/fec_revision.sv",
  "rtl/fec_apb_regs.sv",
  "rtl/fec_bdd_engine.sv",
  "rtl/fec_data_store.sv",
  "rtl/fec_flip_buffer.sv",
  "rtl/fec_front_end.sv",
  "rtl/fec_mbist.sv",
  "rtl/fec_output.sv",
  "rtl/fec_scheduler.sv",
  "rtl/fec_sequencer.sv",
  "rtl/fec_syndrome_store.sv",
  "rtl/fec_update_network.sv",
  "rtl/megaclite_fec.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "megaclite_fec_tb",
  "files": [
   "tb/apb_master.sv",
   "tb/block_scoreboard.sv",
   "tb/megaclite_fec_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 5,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=directed",
   "+test=directed +vectors=tests/cases/marks",
   "+test=heavy",
   "+test=protocol",
   "+test=reset_core,reset_apb",
   "+test=apb,clear_collision",
   "+test=shift",
   "+test=bist_fault +bist_fault=200,13,1,u_data_store.g_macro[4]",
   "+test=bist_fault +bist_fault=77,100,0,u_data_store.g_macro[1]",
   "+test=bist_fault +bist_fault=50,40,1,u_syndrome_store.g_macro[2]",
   "+test=bist_fault +bist_fault=37,21,0,u_syndrome_store.g_macro[6]"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/decoder.py",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
