{
  "top": "qbm_port",
  "files": [
    "rtl/qbm_pkg.sv",
    "rtl/qbm_port_rx.sv",
    "rtl/qbm_port_admission.sv",
    "rtl/qbm_port_segmenter.sv",
    "rtl/qbm_port_buffer.sv",
    "rtl/qbm_port_gearbox.sv",
    "rtl/qbm_port_out.sv",
    "rtl/qbm_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_half",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qbm_tb",
    "files": [
      "rtl/qbm_sync.sv",
      "rtl/qbm_reset_sync.sv",
      "rtl/qbm_clock_gate.sv",
      "rtl/qbm_clock_group.sv",
      "rtl/qbm_clock_gen.sv",
      "rtl/qbm_sram_256x128.sv",
      "rtl/qbm_rf_128x64.sv",
      "rtl/qbm_bank.sv",
      "rtl/qbm_bank_arbiter.sv",
      "rtl/qbm_ingress_port.sv",
      "rtl/qbm_ingress.sv",
      "rtl/qbm_free_list.sv",
      "rtl/qbm_link_manager.sv",
      "rtl/qbm_dequeue.sv",
      "rtl/qbm_spill.sv",
      "rtl/qbm_multiplier.sv",
      "rtl/qbm_delay_estimator.sv",
      "rtl/qbm_adm_broadcast.sv",
      "rtl/qbm_apb.sv",
      "rtl/qbm_apb_bridge.sv",
      "rtl/qbm_thru.sv",
      "rtl/quillwort_bm.sv",
      "model/qbm_model.sv",
      "tb/qbm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=port_gbps",
      "+test=hazards",
      "+test=overlap",
      "+test=free_low",
      "+test=spill",
      "+test=epoch",
      "+test=protocol",
      "+test=line_rate",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=reset_phase"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/qbm_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/qbm_port/config.mk",
    "sdc": [
      "constraints/qbm_port.sdc"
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
