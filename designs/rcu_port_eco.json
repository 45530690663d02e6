{
  "top": "rcu_port",
  "files": [
    "build/eco/rtl/rcu_pkg.sv",
    "build/eco/rtl/rcu_clock_gate.sv",
    "build/eco/rtl/rcu_dec_above.sv",
    "build/eco/rtl/rcu_dec_bits.sv",
    "build/eco/rtl/rcu_dec_parse.sv",
    "build/eco/rtl/rcu_dec_recon.sv",
    "build/eco/rtl/rcu_enc_gather.sv",
    "build/eco/rtl/rcu_enc_input.sv",
    "build/eco/rtl/rcu_enc_items.sv",
    "build/eco/rtl/rcu_enc_lb.sv",
    "build/eco/rtl/rcu_enc_sample.sv",
    "build/eco/rtl/rcu_enc_loop.sv",
    "build/eco/rtl/rcu_enc_pack.sv",
    "build/eco/rtl/rcu_enc_setup.sv",
    "build/eco/rtl/rcu_port_rb_count.sv",
    "build/eco/rtl/rcu_slice_dec.sv",
    "build/eco/rtl/rcu_slice_enc.sv",
    "build/eco/rtl/rcu_engine.sv",
    "build/eco/rtl/rcu_sync.sv",
    "build/eco/rtl/rcu_link_cdc.sv",
    "build/eco/rtl/rcu_port_fifo.sv",
    "build/eco/rtl/rcu_out_merge.sv",
    "build/eco/rtl/rcu_reset_sync.sv",
    "build/eco/rtl/rcu_port_check.sv",
    "build/eco/rtl/rcu_ring_node.sv",
    "build/eco/rtl/rcu_strm_in.sv",
    "build/eco/rtl/rcu_switch.sv",
    "build/eco/rtl/rcu_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "port_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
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
    "top": "rcu_top_tb",
    "files": [
      "build/eco/rtl/rcu_clock_mux.sv",
      "build/eco/rtl/rcu_sram_lb.sv",
      "build/eco/rtl/rcu_pool_lb_slice.sv",
      "build/eco/rtl/rcu_sram_rb.sv",
      "build/eco/rtl/rcu_pool_rb_slice.sv",
      "build/eco/rtl/rcu_pool_set.sv",
      "build/eco/rtl/rcu_pool.sv",
      "build/eco/rtl/rcu_top_ring_fifo.sv",
      "build/eco/rtl/rcu_ring_bridge.sv",
      "build/eco/rtl/rcu_strm_fanout.sv",
      "build/eco/rtl/rcu_top.sv",
      "build/eco/tb/rcu_tb_pkg.sv",
      "build/eco/tb/rcu_tb_source.sv",
      "build/eco/tb/rcu_tb_sink.sv",
      "build/eco/tb/rcu_tb_ring.sv",
      "build/eco/tb/rcu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "instance": "dut.u_port0",
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/tests/cases/",
      "+test=idle +cases=build/eco/tests/cases/",
      "+test=switch +cases=build/eco/tests/cases/",
      "+test=pool +cases=build/eco/tests/cases/",
      "+test=cases_a +cases=build/eco/tests/cases/",
      "+test=cases_b +cases=build/eco/tests/cases/",
      "+test=refused +cases=build/eco/tests/cases/",
      "+test=ring +cases=build/eco/tests/cases/",
      "+test=reset +cases=build/eco/tests/cases/",
      "+test=minreset +seed=1 +verilator+rand+reset+2 +cases=build/eco/tests/cases/",
      "+test=minreset +seed=2 +verilator+rand+reset+2 +verilator+seed+3 +cases=build/eco/tests/cases/",
      "+test=sweep,restart,port_fall,port_before,ring_restart,ring_stray,rate_short,rate_unused,rate_burst +cases=build/eco/tests/cases/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/model/rcu_codec.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "build/eco/flow/rcu_port/config.mk",
    "sdc": [
      "build/eco/constraints/rcu_port.func.sdc"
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
