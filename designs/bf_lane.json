{
  "top": "bf_lane",
  "files": [
    "rtl/patina_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_tp_1024x32.sv",
    "rtl/bf_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "patina_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_hold.sv",
      "rtl/clock_burst.sv",
      "rtl/sram_sp_512x32.sv",
      "rtl/temp_sensor.sv",
      "rtl/input_port.sv",
      "rtl/frame_timer.sv",
      "rtl/history.sv",
      "rtl/cordic_angle.sv",
      "rtl/cordic_fold.sv",
      "rtl/cordic_round.sv",
      "rtl/cordic_stage.sv",
      "rtl/cordic_iter.sv",
      "rtl/cordic_pipe.sv",
      "rtl/divider.sv",
      "rtl/serial_multiplier.sv",
      "rtl/delay_calc.sv",
      "rtl/taper_scale.sv",
      "rtl/weight_gen.sv",
      "rtl/spi_target.sv",
      "rtl/reg_file.sv",
      "rtl/sensor_if.sv",
      "rtl/output_port.sv",
      "rtl/patina.sv",
      "tb/chip_mode_pkg.sv",
      "tb/patina_tb_pkg.sv",
      "tb/patina_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=refill_phase,ping_phase +seed=2",
      "+test=taper_busy,lock_parameters +seed=3",
      "+test=frame_slip +seed=4",
      "+test=frame_loss +seed=5",
      "+test=relock_refill +seed=11",
      "+test=input_stop +seed=12",
      "+test=valid_gate +seed=6",
      "+test=spi_edges +seed=7",
      "+test=sensor_reset,scan_shift +seed=8",
      "+test=resets +seed=9",
      "+test=reset_sweep +seed=10 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/beamformer.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/bf_lane.tcl",
    "sdc": [
      "constraints/bf_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
