{
  "top": "fallback_port",
  "files": [
    "rtl/common/fallback_pkg.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_mux2.sv",
    "rtl/common/clock_and2.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/ram_256x128.sv",
    "rtl/common/ram_256x64.sv",
    "rtl/port/port_clock_mux.sv",
    "rtl/port/time_receiver.sv",
    "rtl/port/segmenter.sv",
    "rtl/port/ingress_fifo.sv",
    "rtl/port/cell_writer.sv",
    "rtl/port/ingress_path.sv",
    "rtl/port/dequeue_requester.sv",
    "rtl/port/egress_fifo.sv",
    "rtl/port/playout.sv",
    "rtl/port/client_counters.sv",
    "rtl/port/port_registers.sv",
    "rtl/port/fallback_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "port_clk_a",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_b",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fallback_switch_tb",
    "files": [
      "rtl/top/write_arbiter.sv",
      "rtl/top/cell_memory.sv",
      "rtl/top/free_list.sv",
      "rtl/top/queue_manager.sv",
      "rtl/top/dequeue_calendar.sv",
      "rtl/top/read_distribution.sv",
      "rtl/top/pointer_audit.sv",
      "rtl/top/switch_registers.sv",
      "rtl/top/switch_core.sv",
      "rtl/top/axi_lite_slave.sv",
      "rtl/top/register_router.sv",
      "rtl/top/time_base.sv",
      "rtl/top/cfg_divider.sv",
      "rtl/top/read_repeater.sv",
      "rtl/top/register_repeater.sv",
      "rtl/top/fallback_switch.sv",
      "tb/fallback_switch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=func25",
      "+test=mixed",
      "+test=core_reset,cfg_reset",
      "+test=port_reset,firstslot,fullport_steady",
      "+test=limits,leadwrap,fullport",
      "+test=underrun,rate_change,resetrelease",
      "+test=axi,offset",
      "+test=playout,deletion,priority,turns",
      "+test=faults,catchup,boundary",
      "+test=limits,playout +seed=3",
      "+test=offset,mixed +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fallback_port/config.mk",
    "sdc": [
      "constraints/fallback_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_switched_gcells_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}