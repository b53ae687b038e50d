{
  "top": "dematch_partition",
  "files": [
    "rtl/common/check_enable.sv",
    "rtl/sram/bist_collar.sv",
    "rtl/sram/sram_blockq.sv",
    "rtl/sram/sram_outq.sv",
    "rtl/sram/sram_table.sv",
    "rtl/partition/dematch_booth_encoder.sv",
    "rtl/partition/dematch_carry_save_multiplier.sv",
    "rtl/partition/dematch_engine.sv",
    "rtl/partition/dematch_partition.sv",
    "rtl/partition/dematch_prefix_adder.sv",
    "rtl/partition/dematch_reciprocal.sv",
    "rtl/partition/dematch_result.sv",
    "rtl/partition/dematch_scheduler.sv",
    "rtl/partition/dematch_select_adder.sv",
    "rtl/partition/dematch_tail.sv",
    "rtl/partition/dematch_word_fifo.sv",
    "rtl/partition/dematch_write_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "firn_ddm_tb",
    "instance": "dut.u_partition0",
    "files": [
      "rtl/common/clock_buf.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/sram/sram_sign.sv",
      "rtl/top/bist_controller.sv",
      "rtl/top/config_parser.sv",
      "rtl/top/dealer.sv",
      "rtl/top/firn_ddm.sv",
      "rtl/top/input_stage.sv",
      "rtl/top/merge.sv",
      "rtl/top/output_stage.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/schedule.sv",
      "rtl/top/shift_ring.sv",
      "rtl/top/sign_delay.sv",
      "rtl/top/test_clocking.sv",
      "sim/macros/fakeram_256x64.v",
      "tb/firn_ddm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/profiles.hex",
      "tests/cases/misfit.hex",
      "tests/cases/outq_worst.hex",
      "tests/cases/edge.hex",
      "tests/cases/carry.hex",
      "tests/cases/boost.hex",
      "tests/cases/port.hex",
      "tests/cases/capture.hex",
      "tests/cases/clear.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=profiles",
      "+test=gaps +also=carry",
      "+test=misfit +also=clear",
      "+test=reset_core +also=capture",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_partition2.u_outq.u_macro",
      "+test=outq_worst +also=boost",
      "+test=restart +also=port"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/firn_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dematch_partition/config.tcl",
    "sdc": [
      "constraints/dematch_partition.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
