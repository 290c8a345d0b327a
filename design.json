{
  "top": "ccu",
  "files": [
    "rtl/ccu_pkg.sv",
    "rtl/ccu.sv",
    "rtl/ccu_bank_alloc.sv",
    "rtl/ccu_bank_array.sv",
    "rtl/ccu_bank_port.sv",
    "rtl/ccu_clock_gate.sv",
    "rtl/ccu_config.sv",
    "rtl/ccu_init_sweep.sv",
    "rtl/ccu_intake.sv",
    "rtl/ccu_intake_lane.sv",
    "rtl/ccu_park_sweep.sv",
    "rtl/ccu_rate_law.sv",
    "rtl/ccu_req_out.sv",
    "rtl/ccu_reset_sync.sv",
    "rtl/ccu_state_bank.sv",
    "rtl/ccu_sync.sv",
    "rtl/ccu_time_sync.sv",
    "rtl/ccu_wake_select.sv",
    "rtl/ccu_wheel.sv",
    "rtl/ccu_wheel_bank.sv",
    "rtl/ccu_wheel_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "ts_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccu_tb",
    "files": [
      "tb/ccu_tb_pkg.sv",
      "tb/ccu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 53,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=average +seed=5",
      "+test=ratelaw +seed=7",
      "+test=wheel +seed=11",
      "+test=incast +seed=13",
      "+test=stalls +seed=17",
      "+test=fullwheel",
      "+test=fastqueue",
      "+test=parking +seed=19",
      "+test=sharing +seed=29 +flip=6:64:57:941,6:64:57:1647,6:64:63:1647,10:180:3:3176,4:205:3:3176"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ccu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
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
