{
  "top": "adige_top",
  "files": [
    "rtl/common/adige_clock_gate.sv",
    "rtl/common/adige_march.sv",
    "rtl/common/adige_reset_sync.sv",
    "rtl/common/adige_sram_1024x64.sv",
    "rtl/common/adige_sram_256x64.sv",
    "rtl/common/adige_sync.sv",
    "rtl/part/adige_part.sv",
    "rtl/part/adige_part_arc.sv",
    "rtl/part/adige_part_queue.sv",
    "rtl/part/adige_part_rank.sv",
    "rtl/part/adige_part_slot.sv",
    "rtl/part/adige_part_sweep.sv",
    "rtl/part/adige_part_window.sv",
    "rtl/top/adige_top_pkg.sv",
    "rtl/top/adige_control.sv",
    "rtl/top/adige_fifo.sv",
    "rtl/top/adige_ingress.sv",
    "rtl/top/adige_merge.sv",
    "rtl/top/adige_reg_file.sv",
    "rtl/top/adige_reg_port.sv",
    "rtl/top/adige_segment.sv",
    "rtl/top/adige_skid.sv",
    "rtl/top/adige_tap.sv",
    "rtl/top/adige_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "reg_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adige_tb",
    "files": [
      "tb/adige_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=ports,tap,config +seed=3",
      "+test=resets +seed=4",
      "+test=review,sweep_race +seed=5",
      "+test=timebase +seed=6",
      "+test=segments +seed=7",
      "+test=segments +seed=21",
      "+test=bist,bist_abort +seed=8",
      "+test=bist_fault +seed=9 +sram_fault=u_part2,u_bank1|g_bank[1]",
      "+test=workload +seed=10",
      "+test=traffic +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/adige_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "adige_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/adige_top/config.mk",
    "sdc": [
      "constraints/adige_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
