#!/usr/bin/env python3
"""Writes design.json from the sources under rtl/ and tb/; run it after adding or removing a source file.

With --sources DIR it writes DIR/design.json for a patched copy of rtl/ and tb/ in DIR, with the paths
given from the repository root, and --run adds a bench run.
"""
import argparse
import json
import os
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true")
parser.add_argument("--sources", type=pathlib.Path)
parser.add_argument("--run", action="append", default=[])
args = parser.parse_args()
sources = pathlib.Path(os.path.abspath(args.sources)) if args.sources else root
prefix = sources.relative_to(root)

# package first, then every module file in name order
rtl = [str(prefix / "rtl/ila_pkg.sv")] + sorted(
    str(p.relative_to(root)) for p in (sources / "rtl").glob("*.sv") if p.name != "ila_pkg.sv"
)

models = sorted(str(p.relative_to(root)) for p in (sources / "tb/models").glob("*.sv"))
helpers = sorted(str(p.relative_to(root)) for p in (sources / "tb").glob("ila_tb_*.sv"))
packages = [name for name in helpers if name.endswith("_pkg.sv")]
bench_files = models + packages + [name for name in helpers if name not in packages] + [str(prefix / "tb/ventnor_ila_tb.sv")]

runs = [
    "+test=workload",
    "+test=trims",
    "+test=window",
    "+test=solver",
    "+test=ring1",
    "+test=ring3",
    "+test=ring8",
    "+test=frames",
    "+test=registers",
    "+test=core_reset",
    "+test=reg_reset",
    "+test=counters",
] + args.run

design = {
    "top": "ventnor_ila",
    "files": rtl,
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 0.625, "target_ns": 0.625},
        {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0},
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": False}],
    "bench": {
        "top": "ventnor_ila_tb",
        "files": bench_files,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": runs,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/plan.rst",
    "model": "model/ila_model.py",
    "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
    "platform": "asap7",
    "flow": {"config": "flow/config.mk", "sdc": ["constraints/ventnor_ila_func.sdc"]},
    "goal": {"figure": "throughput_gsps", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

text = json.dumps(design, indent=2) + "\n"
if args.check:
    current = (sources / "design.json").read_text()
    if current != text:
        sys.exit("design.json is out of date: run scripts/design_json.py")
else:
    (sources / "design.json").write_text(text)
