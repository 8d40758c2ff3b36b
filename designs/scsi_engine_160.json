{
  "top": "scsi_engine",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/reset_control.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/bus_sequencer.sv",
    "rtl/queue_manager.sv",
    "rtl/context_cache.sv",
    "rtl/host_command_port.sv",
    "rtl/crc32_step.sv",
    "rtl/xcvr_port.sv",
    "rtl/credit_counter.sv",
    "rtl/ready_buffer.sv",
    "rtl/iu_framer.sv",
    "rtl/iu_deframer.sv",
    "rtl/fifo_control.sv",
    "rtl/host_data_port.sv",
    "rtl/channel_data_path.sv",
    "rtl/scsi_channel.sv",
    "rtl/scsi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scsi_engine_tb",
    "files": [
      "tb/scsi_bench_pkg.sv",
      "tb/channel_model_pkg.sv",
      "tb/host_bridge_bfm.sv",
      "tb/scsi_bus_bfm.sv",
      "tb/register_port_bfm.sv",
      "tb/channel_port_checker.sv",
      "tb/scsi_engine_tests.sv",
      "tb/scsi_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ordering +seed=3",
      "+test=contexts +seed=4",
      "+test=tags +seed=5",
      "+test=errors +seed=6",
      "+test=flow +seed=7",
      "+test=reg_sweep +seed=8",
      "+test=resets +seed=9",
      "+test=min_reset +seed=10",
      "+test=findings +seed=13",
      "+test=lq_burst +seed=14",
      "+test=lq_errors +seed=15"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/channel_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/scsi_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
