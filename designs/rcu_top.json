{
  "top": "rcu_top",
  "files": [
    "rtl/rcu_pkg.sv",
    "rtl/rcu_clock_gate.sv",
    "rtl/rcu_clock_mux.sv",
    "rtl/rcu_dec_above.sv",
    "rtl/rcu_dec_bits.sv",
    "rtl/rcu_dec_parse.sv",
    "rtl/rcu_dec_recon.sv",
    "rtl/rcu_enc_gather.sv",
    "rtl/rcu_enc_input.sv",
    "rtl/rcu_enc_items.sv",
    "rtl/rcu_enc_lb.sv",
    "rtl/rcu_enc_sample.sv",
    "rtl/rcu_enc_loop.sv",
    "rtl/rcu_enc_pack.sv",
    "rtl/rcu_enc_setup.sv",
    "rtl/rcu_port_rb_count.sv",
    "rtl/rcu_slice_dec.sv",
    "rtl/rcu_slice_enc.sv",
    "rtl/rcu_engine.sv",
    "rtl/rcu_sync.sv",
    "rtl/rcu_link_cdc.sv",
    "rtl/rcu_port_fifo.sv",
    "rtl/rcu_out_merge.sv",
    "rtl/rcu_sram_lb.sv",
    "rtl/rcu_pool_lb_slice.sv",
    "rtl/rcu_sram_rb.sv",
    "rtl/rcu_pool_rb_slice.sv",
    "rtl/rcu_pool_set.sv",
    "rtl/rcu_pool.sv",
    "rtl/rcu_reset_sync.sv",
    "rtl/rcu_port_check.sv",
    "rtl/rcu_ring_node.sv",
    "rtl/rcu_strm_in.sv",
    "rtl/rcu_switch.sv",
    "rtl/rcu_port.sv",
    "rtl/rcu_top_ring_fifo.sv",
    "rtl/rcu_ring_bridge.sv",
    "rtl/rcu_strm_fanout.sv",
    "rtl/rcu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "port0_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "port1_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "port2_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "port3_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "ring_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcu_top_tb",
    "files": [
      "tb/rcu_tb_pkg.sv",
      "tb/rcu_tb_source.sv",
      "tb/rcu_tb_sink.sv",
      "tb/rcu_tb_ring.sv",
      "tb/rcu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=switch",
      "+test=pool",
      "+test=cases_a",
      "+test=cases_b",
      "+test=refused",
      "+test=ring",
      "+test=reset",
      "+test=minreset +seed=1 +verilator+rand+reset+2",
      "+test=minreset +seed=2 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rcu_codec.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "rcu_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcu_top/config.mk",
    "sdc": [
      "constraints/rcu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_reencode_mpixel_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
