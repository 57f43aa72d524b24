{
  "top": "pae",
  "files": [
    "rtl/pae_sync_cell.sv",
    "rtl/pae_clock_mux.sv",
    "rtl/pae_clock_gate.sv",
    "rtl/pae_sram_128x64.sv",
    "rtl/pae_sram_256x64.sv",
    "rtl/pae_reset_sync.sv",
    "rtl/pae_clock_divider.sv",
    "rtl/pae_clock_control.sv",
    "rtl/pae_ingress.sv",
    "rtl/pae_capture.sv",
    "rtl/pae_cordic.sv",
    "rtl/pae_detector_sums.sv",
    "rtl/pae_detector_threshold.sv",
    "rtl/pae_detector_end_test.sv",
    "rtl/pae_detector.sv",
    "rtl/pae_cis.sv",
    "rtl/pae_corr_cmul.sv",
    "rtl/pae_corr_lane.sv",
    "rtl/pae_peak_search.sv",
    "rtl/pae_correlator.sv",
    "rtl/pae_result_port.sv",
    "rtl/pae_grant_port.sv",
    "rtl/pae_context.sv",
    "rtl/pae_config.sv",
    "rtl/pae_ring_crossing.sv",
    "rtl/pae_ring_node.sv",
    "rtl/pae.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_half_n", "active": "low", "sync": false},
    {"port": "rst_quarter_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pae_tb",
    "files": ["tb/pae_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload", "+test=sweep", "+test=peaks", "+test=outcomes",
      "+test=pages", "+test=reset_core", "+test=reset_half", "+test=reset_quarter",
      "+test=reset_ring", "+test=grants", "+test=ring", "+test=sync"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pae_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pae_func.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
