{
  "top": "cocoa_exc",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/synchronizer.sv",
    "build/eco/rtl/reset_synchronizer.sv",
    "build/eco/rtl/sram_512x32.sv",
    "build/eco/rtl/sram_1024x8.sv",
    "build/eco/rtl/ahb_subordinate.sv",
    "build/eco/rtl/register_bridge.sv",
    "build/eco/rtl/register_file.sv",
    "build/eco/rtl/slot_timer.sv",
    "build/eco/rtl/mask_store.sv",
    "build/eco/rtl/prbs_generator.sv",
    "build/eco/rtl/history_store.sv",
    "build/eco/rtl/turn_fir.sv",
    "build/eco/rtl/noise_scaler.sv",
    "build/eco/rtl/emittance_servo.sv",
    "build/eco/rtl/kick_delay.sv",
    "build/eco/rtl/kick_split.sv",
    "build/eco/rtl/kick_adder.sv",
    "build/eco/rtl/power_limiter.sv",
    "build/eco/rtl/cocoa_exc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "bunch_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "bunch_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low"
    }
  ],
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
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/tests/cases",
      "+test=limiter_gain +cases=build/eco/tests/cases",
      "+test=limiter_extremes +cases=build/eco/tests/cases",
      "+test=delay_change +cases=build/eco/tests/cases",
      "+test=servo +cases=build/eco/tests/cases",
      "+test=commit_window +cases=build/eco/tests/cases",
      "+test=markers +cases=build/eco/tests/cases",
      "+test=bridge_resets +cases=build/eco/tests/cases",
      "+test=resets_traffic +cases=build/eco/tests/cases",
      "+test=clear_access +cases=build/eco/tests/cases",
      "+test=ahb_protocol +cases=build/eco/tests/cases",
      "+test=corner_cases +cases=build/eco/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cocoa_exc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
