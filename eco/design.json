{
 "top": "megaclite_fec",
 "files": [
  "build/eco2/src/rtl/fec_gf_pkg.sv",
  "build/eco2/src/rtl/fec_sync.sv",
  "build/eco2/src/rtl/fec_reset_sync.sv",
  "build/eco2/src/rtl/fec_clock_gate.sv",
  "build/eco2/src/rtl/fec_clock_mux.sv",
  "build/eco2/src/rtl/fec_clock_root.sv",
  "build/eco2/src/rtl/fec_group_bank.sv",
  "build/eco2/src/rtl/fec_gated_bank.sv",
  "build/eco2/src/rtl/fec_sram_sp256x128.sv",
  "build/eco2/src/rtl/fec_sram_tp64x64.sv",
  "build/eco2/src/rtl/fec_revision.sv",
  "build/eco2/src/rtl/fec_apb_regs.sv",
  "build/eco2/src/rtl/fec_bdd_engine.sv",
  "build/eco2/src/rtl/fec_data_store.sv",
  "build/eco2/src/rtl/fec_flip_buffer.sv",
  "build/eco2/src/rtl/fec_front_end.sv",
  "build/eco2/src/rtl/fec_mbist.sv",
  "build/eco2/src/rtl/fec_output.sv",
  "build/eco2/src/rtl/fec_scheduler.sv",
  "build/eco2/src/rtl/fec_sequencer.sv",
  "build/eco2/src/rtl/fec_syndrome_store.sv",
  "build/eco2/src/rtl/fec_update_network.sv",
  "build/eco2/src/rtl/megaclite_fec.sv"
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
   "build/eco2/src/tb/apb_master.sv",
   "build/eco2/src/tb/block_scoreboard.sv",
   "build/eco2/src/tb/megaclite_fec_tb.sv"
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
