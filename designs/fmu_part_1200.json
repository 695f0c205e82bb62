{
 "top": "fmu_part",
 "files": [
  "rtl/fmu_pkg.sv",
  "rtl/fmu_sram.sv",
  "rtl/fmu_clock_gate.sv",
  "rtl/fmu_part_plane_match.sv",
  "rtl/fmu_part_merge.sv",
  "rtl/fmu_part_blend.sv",
  "rtl/fmu_part_occupancy.sv",
  "rtl/fmu_part_resolve.sv",
  "rtl/fmu_part_bist.sv",
  "rtl/fmu_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.833,
   "target_ns": 0.833
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "fmu_tb",
  "files": [
   "rtl/fmu_sync.sv",
   "rtl/fmu_reset_sync.sv",
   "rtl/fmu_reset.sv",
   "rtl/fmu_reg_side.sv",
   "rtl/fmu_revision.sv",
   "rtl/fmu_core_regs.sv",
   "rtl/fmu_sequencer.sv",
   "rtl/fmu_intake.sv",
   "rtl/fmu_arbiter.sv",
   "rtl/fmu_crossbar.sv",
   "rtl/fmu_activity.sv",
   "rtl/fmu_collect.sv",
   "rtl/fmu.sv",
   "model/fmu_model_pkg.sv",
   "tb/fmu_model_cases_pkg.sv",
   "tb/fmu_stimulus_pkg.sv",
   "tb/fmu_tb.sv"
  ],
  "inc": [],
  "instance": "dut.g_part[0].u_part",
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=quarter",
   "+test=collide",
   "+test=random +seed=1",
   "+test=resolve",
   "+test=regs",
   "+test=bist",
   "+test=bist_stuck +sram_stuck=g_part[3]",
   "+test=reset_core",
   "+test=reset_reg",
   "+test=reset_both +verilator+rand+reset+2"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/fmu_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/fmu_part/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_merge_sets_per_cycle",
  "claimed": 8.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
