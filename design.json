{
  "top": "pmap",
  "files": [
    "rtl/pmap_pkg.sv",
    "rtl/pmap_icg.sv",
    "rtl/pmap_sync.sv",
    "rtl/pmap_reset_sync.sv",
    "rtl/pmap_bank_ram.sv",
    "rtl/pmap_slice_link.sv",
    "rtl/pmap_issue.sv",
    "rtl/pmap_update_lane.sv",
    "rtl/pmap_bank_xbar.sv",
    "rtl/pmap_sweep.sv",
    "rtl/pmap_slice.sv",
    "rtl/pmap_ingress.sv",
    "rtl/pmap_link_pipe.sv",
    "rtl/pmap_clock_ctrl.sv",
    "rtl/pmap_collect.sv",
    "rtl/pmap_plot_former.sv",
    "rtl/pmap_plot_out.sv",
    "rtl/pmap_regs.sv",
    "rtl/pmap_cdc.sv",
    "rtl/pmap.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pmap_tb",
    "files": ["tb/pmap_model.sv", "tb/pmap_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers,map_clear,fabric_first_write,clear_drain,clear_done",
      "+test=fold,beams_per_cycle,lane_revisit,same_cycle_word,sweep_lanes,credit_double_free,forward_lanes",
      "+test=bursts,spread,marker_barrier,thresholds,write_lanes,marker_holdoff,sweep_pace,lane_streams",
      "+test=guard_change,guard_raise,first_marker,config_idle,late_lanes",
      "+test=blank_sector,m_of_n,forward_window,maint_starve,marker_pace",
      "+test=clutter_ring,wrap_slices,plot_widths,overflow,confirmed_only",
      "+test=reset_core,reset_fabric,reset_both,reset_idle,reset_in_traffic",
      "+test=reset_sweep_core,reset_sweep_fabric",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pmap_model.sv",
  "macros": ["fakeregfile_128x64", "pmap_slice"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/pmap_func.sdc", "constraints/pmap_shift.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
