{
  "top": "cocoa_exc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/ahb_subordinate.sv",
    "rtl/register_bridge.sv",
    "rtl/register_file.sv",
    "rtl/slot_timer.sv",
    "rtl/mask_store.sv",
    "rtl/prbs_generator.sv",
    "rtl/history_store.sv",
    "rtl/turn_fir.sv",
    "rtl/noise_scaler.sv",
    "rtl/emittance_servo.sv",
    "rtl/kick_delay.sv",
    "rtl/power_limiter.sv",
    "rtl/cocoa_exc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "bunch_clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "bunch_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low"}],
  "bench": {
    "top": "cocoa_exc_tb",
    "files": [
      "tb/models/sky130_fd_sc_hd__sdlclkp_2.v",
      "tb/cocoa_exc_tb_pkg.sv",
      "tb/north_driver.sv",
      "tb/south_monitor.sv",
      "tb/ahb_manager.sv",
      "tb/cocoa_exc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=limiter_gain",
      "+test=limiter_extremes",
      "+test=delay_change",
      "+test=servo",
      "+test=commit_window",
      "+test=markers",
      "+test=bridge_resets",
      "+test=resets_traffic",
      "+test=clear_access",
      "+test=ahb_protocol",
      "+test=corner_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cocoa_exc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": null, "sdc": null},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
