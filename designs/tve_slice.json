{
  "top": "tve_slice",
  "files": [
    "rtl/common/tve_clock_gate.v",
    "rtl/common/tve_reset_sync.v",
    "rtl/common/tve_spare_group.v",
    "rtl/common/tve_sync2.v",
    "rtl/mem/tve_ram_256x32.v",
    "rtl/mem/tve_rf_128x64.v",
    "rtl/slice/tve_config_port.v",
    "rtl/slice/tve_link_receiver.v",
    "rtl/slice/tve_return_sender.v",
    "rtl/slice/tve_round_stage.v",
    "rtl/slice/tve_side_table.v",
    "rtl/slice/tve_slice.v",
    "rtl/slice/tve_sm4_linear.v",
    "rtl/slice/tve_sm4_sbox.v",
    "rtl/slice/tve_sm4_sbox_decode.v",
    "rtl/slice/tve_verdict_unit.v",
    "rtl/slice/tve_wrap_inject.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tve_tb",
    "files": [
      "rtl/mem/tve_rf_32x46.v",
      "rtl/top/tve_async_fifo.v",
      "rtl/top/tve_config_pipe.v",
      "rtl/top/tve_control.v",
      "rtl/top/tve_dispatch_link.v",
      "rtl/top/tve_distributor.v",
      "rtl/top/tve_hold_buffer.v",
      "rtl/top/tve_ingress.v",
      "rtl/top/tve_reg_block.v",
      "rtl/top/tve_release.v",
      "rtl/top/tve_replay_queue.v",
      "rtl/top/tve_reset_handshake.v",
      "rtl/top/tve_return_link.v",
      "rtl/top/tve_revocation_match.v",
      "rtl/top/tve_ring_stop.v",
      "rtl/top/tve_status_array.v",
      "rtl/top/tve_top.v",
      "tb/tve_tb_pkg.sv",
      "tb/tve_port_checks.sv",
      "tb/tve_req_driver.sv",
      "tb/tve_ring_master.sv",
      "tb/tve_scoreboard.sv",
      "tb/tve_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=rekey +seed=3",
      "+test=revoke +seed=4",
      "+test=backpressure +seed=5",
      "+test=errors +seed=6",
      "+test=registers +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ring +seed=9",
      "+test=reset_both +seed=10",
      "+test=random_start +seed=11",
      "+test=rekey_load +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tve_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tve_slice/setup.tcl",
    "sdc": [
      "constraints/tve_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tokens_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GB/T 32907-2016 Information security technology - SM4 block cipher algorithm",
      "Design of a hardware/software co-design architecture for SM4-CCM for IoT devices",
      "Design and implementation of a low-overhead SM4 algorithm based on a RISC-V instruction extension"
    ]
  }
}
