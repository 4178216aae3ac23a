{
  "top": "anguilla_chip",
  "files": [
    "rtl/anguilla_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_reset.sv",
    "rtl/spi_slave.sv",
    "rtl/control_regs.sv",
    "rtl/input_capture.sv",
    "rtl/strain.sv",
    "rtl/energy_accumulator.sv",
    "rtl/band_filter.sv",
    "rtl/bus_station.sv",
    "rtl/detector.sv",
    "rtl/priority_encoder.sv",
    "rtl/grouping.sv",
    "rtl/event_queue.sv",
    "rtl/output_stage.sv",
    "rtl/anguilla_core.sv",
    "rtl/anguilla_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "anguilla_tb",
    "files": [
      "tb/anguilla_host.sv",
      "tb/anguilla_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stretch +seed=2",
      "+test=resets +then=testexit +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=softreset +seed=4",
      "+test=lastpulse +seed=5",
      "+test=tracks +seed=6",
      "+test=overflow +then=backgap +seed=7",
      "+test=threshold +seed=12",
      "+test=registers +seed=8",
      "+test=spi_select +seed=9",
      "+test=spi_reset +then=clockstop +seed=10",
      "+test=frames +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/anguilla.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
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