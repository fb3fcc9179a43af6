{
  "top": "quanah_irc",
  "files": [
    "build/patched/src/rtl/irc_pkg.sv",
    "build/patched/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "apb_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quanah_irc_tb",
    "files": [
      "build/patched/src/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "build/patched/src/tb/quanah_irc_tb.sv"
    ],
    "inc": [
      "build/patched/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pulses",
      "+test=lengths",
      "+test=gaps",
      "+test=framing",
      "+test=fast64 +rx_ppm=1000",
      "+test=stalls",
      "+test=resets",
      "+test=handshake",
      "+test=apb",
      "+test=recovery",
      "+test=phase180"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/irc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
