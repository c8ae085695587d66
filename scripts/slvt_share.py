#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

LIMIT_PCT = 35.0
SLVT_SUFFIX = "_SL"

# fill, decap and tap cells carry no logic and come in every flavor, so they are left out of the share
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "parameter",
            "localparam", "supply0", "supply1", "tri", "wand", "wor", "always", "initial", "generate", "endgenerate",
            "function", "endfunction", "task", "endtask", "specify", "endspecify", "defparam", "genvar", "integer"}


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def def_masters(text):
    match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M)


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\w+)", text))
    if not modules:
        raise ValueError("no module")
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS and match.group(1) not in modules:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT instances in a netlist or DEF")
    parser.add_argument("design", type=Path, help="gate-level Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share allowed, in percent")
    args = parser.parse_args()

    if not args.design.is_file():
        print(f"slvt_share: error: {args.design}: missing", file=sys.stderr)
        return 2
    try:
        text = read(args.design)
        is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
        masters = def_masters(text) if is_def else verilog_masters(text)
    except (OSError, ValueError) as error:
        print(f"slvt_share: error: {args.design}: {error}", file=sys.stderr)
        return 2

    logic = [master for master in masters if not PHYSICAL_ONLY.match(master)]
    if not logic:
        print(f"slvt_share: error: {args.design}: no cell instances", file=sys.stderr)
        return 2
    slvt = sum(master.endswith(SLVT_SUFFIX) for master in logic)
    share = 100.0 * slvt / len(logic)
    print(f"{args.design.name}: {slvt} SLVT of {len(logic)} instances "
          f"({len(masters) - len(logic)} fill, decap and tap cells left out)")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.limit:
        print(f"slvt_share: FAIL, above {args.limit:g}%")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
