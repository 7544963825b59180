{
  "top": "almonte_emt",
  "files": [
    "rtl/emt_pkg.sv",
    "rtl/emt_clock_gate.sv",
    "rtl/emt_sram_256x64.sv",
    "rtl/emt_sram_256x128.sv",
    "rtl/emt_digest.sv",
    "rtl/emt_ecc_decode.sv",
    "rtl/emt_keyway.sv",
    "rtl/emt_repair.sv",
    "rtl/emt_bank_status.sv",
    "rtl/emt_bank_log.sv",
    "rtl/emt_bank_beat.sv",
    "rtl/emt_bank_result.sv",
    "rtl/emt_bank.sv",
    "rtl/emt_sync.sv",
    "rtl/emt_hash.sv",
    "rtl/emt_slot.sv",
    "rtl/emt_merge_column.sv",
    "rtl/emt_merge.sv",
    "rtl/emt_delay.sv",
    "rtl/emt_counters.sv",
    "rtl/emt_log.sv",
    "rtl/emt_csr.sv",
    "rtl/emt_regport.sv",
    "rtl/emt_bridge.sv",
    "rtl/emt_reset.sv",
    "rtl/almonte_emt.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "almonte_emt_tb",
    "files": [
      "tb/emt_ref.sv",
      "tb/almonte_emt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.943",
      "+test=random +period_ns=0.943",
      "+test=errors +period_ns=0.943",
      "+test=ecc +seed=1 +period_ns=0.943",
      "+test=ecc +seed=2 +period_ns=0.943",
      "+test=regs +period_ns=0.943",
      "+test=rate +period_ns=0.943",
      "+test=reset_main +period_ns=0.943",
      "+test=reset_reg +period_ns=0.943",
      "+test=reset_both +period_ns=0.943",
      "+test=reset_read,reset_log_read +period_ns=0.943",
      "+test=reset_write,rebuild_log +period_ns=0.943"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "emt_bank"
  ],
  "flow": {
    "config": "flow/almonte_emt.mk",
    "sdc": [
      "constraints/almonte_emt_func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "model/emt_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_lookups_per_16_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
