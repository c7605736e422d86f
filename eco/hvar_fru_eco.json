{
  "top": "hvar_fru",
  "files": [
    "build/eco/source/rtl/fru_pkg.sv",
    "build/eco/source/rtl/common/*.sv",
    "build/eco/source/rtl/bank/fru_bank_pkg.sv",
    "build/eco/source/rtl/bank/*.sv",
    "build/eco/source/rtl/context/*.sv",
    "build/eco/source/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853,
      "target_ns": 0.853
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hvar_fru_tb",
    "files": [
      "build/eco/source/model/fru_ref_model.sv",
      "build/eco/source/tb/fru_tb_pkg.sv",
      "build/eco/source/tb/hvar_fru_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases/policy_cases.txt"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=policy +seed=1",
      "+test=slow +seed=1",
      "+test=release +seed=1",
      "+test=lookup +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=ring +seed=1",
      "+test=egress +seed=1",
      "+test=pool +seed=1",
      "+test=cut +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/fru_ref_model.sv",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "build/eco/source/model/sram/fakeram7_64x256.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "build/eco/source/model/sram/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "build/eco/source/model/sram/fakeram_256x64.sv"
    },
    {
      "name": "fru_context"
    },
    {
      "name": "fru_bank"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hvar_fru/settings.tcl",
    "sdc": [
      "constraints/hvar_fru.drivers.sdc",
      "constraints/hvar_fru.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
