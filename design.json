{
  "top": "dtf_top",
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
    },
    {
      "port": "clk_cfg",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_trig_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtf_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=events",
      "+test=cuts",
      "+test=regs",
      "+test=resets",
      "+test=cfg_resets",
      "+test=cut_event",
      "+test=tables",
      "+test=rounding"
    ],
    "files": [
      "tb/dtf_tb.sv"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dtf_model.py",
  "macros": [
    {
      "name": "dtf_tile"
    },
    {
      "name": "fakeram_256x64"
    },
    {
      "name": "fakeram7_128x64",
      "model": "rtl/fakeram7_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtf_top.tcl",
    "sdc": [
      "constraints/dtf_top_func.sdc"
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
