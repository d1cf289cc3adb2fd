{
  "top": "dtf_tile",
  "files": [
    "rtl/dtf_config.v",
    "rtl/dtf_tile.v",
    "rtl/dtf_pair_former.v",
    "rtl/dtf_engine.v",
    "rtl/dtf_seed.v",
    "rtl/dtf_iter_ring.v",
    "rtl/dtf_finish.v",
    "rtl/dtf_pair_rom.v",
    "rtl/dtf_recip_rom.v",
    "rtl/dtf_sec_rom.v",
    "rtl/dtf_window.v",
    "rtl/dtf_keeper.v",
    "rtl/dtf_tile_ctrl.v",
    "rtl/dtf_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_trig",
      "period_ns": 1.0395,
      "target_ns": 1.0395
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dtf_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=rounding",
      "+test=drain"
    ],
    "files": [
      "rtl/dtf_config.v",
      "rtl/dtf_top.v",
      "rtl/dtf_track_in.v",
      "rtl/dtf_dispatch.v",
      "rtl/dtf_spine_stage.v",
      "rtl/dtf_merge.v",
      "rtl/dtf_result_out.v",
      "rtl/dtf_cfg_port.v",
      "rtl/dtf_cfg_sync.v",
      "rtl/dtf_sram_256x64.v",
      "rtl/dtf_sram_128x64.v",
      "rtl/dtf_sync2.v",
      "rtl/dtf_reset_sync.v",
      "tb/dtf_tb.sv"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/dtf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtf_tile.tcl",
    "sdc": [
      "constraints/dtf_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Skliarova and Sklyarov, FPGA-Based Hardware Accelerators, sections 4.5 and 4.6",
      "Rjabov et al., Processing Sorted Subsets in a Multi-level Reconfigurable Computing System, section III"
    ]
  }
}
