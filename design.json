{
  "top": "farad_mle",
  "files": [
    "rtl/mle_secded_enc.sv",
    "rtl/mle_secded_dec.sv",
    "rtl/mle_sram.sv",
    "rtl/mle_clock_gate.sv",
    "rtl/mle_sync.sv",
    "rtl/mle_reset_sync.sv",
    "rtl/mle_delay.sv",
    "rtl/mle_hash.sv",
    "rtl/mle_trie_level.sv",
    "rtl/mle_walker.sv",
    "rtl/mle_stage_encode.sv",
    "rtl/mle_ctl_port.sv",
    "rtl/mle_core_cmd.sv",
    "rtl/mle_table_port.sv",
    "rtl/mle_probe.sv",
    "rtl/mle_response.sv",
    "rtl/mle_readback.sv",
    "rtl/farad_mle.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.84, "target_ns": 0.84},
    {"port": "ctl_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "farad_mle_tb",
    "files": ["tb/farad_mle_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +phase_ps=1237",
      "+test=updates +phase_ps=1650",
      "+test=ordering +phase_ps=2063",
      "+test=ecc +phase_ps=2476",
      "+test=probe +phase_ps=2889",
      "+test=rpf +phase_ps=3302",
      "+test=core_reset +phase_ps=3715",
      "+test=core_reset_phases +phase_ps=4128",
      "+test=control_reset_phases +phase_ps=4541",
      "+test=register_map +phase_ps=617",
      "+test=decode +phase_ps=1030"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/farad_mle_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeram_256x128", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/farad_mle.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Longest Prefix Match Search Engine for Multi-Gigabit IP Processing"]}
}
