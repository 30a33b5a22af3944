{
  "top": "cre_tile",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/cre_fp_add.sv",
    "rtl/cre_fp_lzc28.sv",
    "rtl/cre_lane.sv",
    "rtl/cre_tile.sv",
    "rtl/cre_tile_out_queue.sv",
    "rtl/cre_tile_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cre_tb",
    "files": [
      "rtl/cre_chunk_ctrl.sv",
      "rtl/cre_chunk_ram.sv",
      "rtl/cre_config.sv",
      "rtl/cre_config_decode.sv",
      "rtl/cre_credit.sv",
      "rtl/cre_engine.sv",
      "rtl/cre_hub.sv",
      "rtl/cre_hub_queue.sv",
      "rtl/cre_local_rx.sv",
      "rtl/cre_local_skid.sv",
      "rtl/cre_reset.sv",
      "rtl/cre_rx_port.sv",
      "rtl/cre_tx_port.sv",
      "rtl/model/fakeram7_256x256.sv",
      "tests/cre_tb_pkg.sv",
      "tests/cre_ref_fp.sv",
      "tests/cre_ref_model.sv",
      "tests/cre_tb_tests.sv",
      "tests/cre_link_model.sv",
      "tests/cre_fabric_model.sv",
      "tests/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_tile[0].u_tile",
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tree +seed=1",
      "+test=tree +seed=2",
      "+test=ring +seed=3",
      "+test=config +seed=4",
      "+test=reset +seed=5",
      "+test=fp +seed=6",
      "+test=chunk +seed=7",
      "+test=latency",
      "+test=stall +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tests/cre_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile_g145/config.mk",
    "sdc": [
      "constraints/tile_g145_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
