{
  "top": "torun_pbe",
  "files": [
    "rtl/torun_sync.sv",
    "rtl/torun_reset_sync.sv",
    "rtl/torun_clock_gate.sv",
    "rtl/torun_sram_edge.sv",
    "rtl/torun_sram_active.sv",
    "rtl/torun_vertex_in.sv",
    "rtl/torun_edge_builder.sv",
    "rtl/torun_edge_table.sv",
    "rtl/torun_edge_sort.sv",
    "rtl/torun_insert_sorter.sv",
    "rtl/torun_active_list.sv",
    "rtl/torun_winding.sv",
    "rtl/torun_solver.sv",
    "rtl/torun_sweep_lane.sv",
    "rtl/torun_sweep_control.sv",
    "rtl/torun_emit_bound.sv",
    "rtl/torun_union_out.sv",
    "rtl/torun_sweep.sv",
    "rtl/torun_cfg_port.sv",
    "rtl/torun_stall_counter.sv",
    "rtl/torun_registers.sv",
    "rtl/torun_pbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "torun_pbe_tb",
    "files": [
      "tb/torun_pbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=stream +case=directed +seed=1 +sweep_cycles=66719",
      "+test=stream +case=random1 +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=stream +case=read_latency +seed=3 +ready_percent=100 +gap_percent=0",
      "+test=stream +case=random3 +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +output_stall",
      "+test=stream +case=random4 +seed=5",
      "+test=stream +case=contract_active +seed=6",
      "+test=stream +case=contract_edges +seed=7",
      "+test=registers +case=directed +seed=8",
      "+test=resets +case=random1 +seed=9 +output_stall",
      "+test=reset_sweep +access=read +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_sweep +access=write +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/torun_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
