{
  "top": "correlator_tile",
  "files": [
    "rtl/clock_gate.v",
    "rtl/history_shift.v",
    "rtl/tap_product.v",
    "rtl/tap_accumulator.v",
    "rtl/column_node.v",
    "rtl/correlator_tile.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "correlator_tb",
    "files": [
      "rtl/sync_cell.v",
      "rtl/reset_sync.v",
      "rtl/history_sram.v",
      "rtl/history_bank.v",
      "rtl/sensor_feeder.v",
      "rtl/history_sequencer.v",
      "rtl/window_control.v",
      "rtl/readout_fifo.v",
      "rtl/readout_sequencer.v",
      "rtl/config_sync.v",
      "rtl/ring_node.v",
      "rtl/correlator.v",
      "sim/fakeram7_256x256.v",
      "tb/correlator_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=r1_impulse +seed=1",
      "+test=r2_falling +seed=1",
      "+test=resets +seed=2",
      "+test=framing +seed=3",
      "+test=overrun +seed=4",
      "+test=windows +seed=5",
      "+test=ring +seed=6",
      "+test=r3 +seed=7",
      "+test=r4 +seed=8",
      "+test=r5 +seed=9",
      "+test=r6 +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/correlator_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/correlator_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
