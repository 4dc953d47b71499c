{
  "top": "coloane_red",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "coloane_red_tb", "files": [], "inc": [], "data": ["tests/cases"],
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/reference/coloane_red_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_flit_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
