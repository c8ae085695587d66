#!/usr/bin/env python3
"""Verdict of the routed block's checks against tb/pending.

usage: route_verdict.py PENDING RESULT...
"""
import sys
from pathlib import Path

COUNTS = ("unmatched", "unconstrained", "unextracted", "illegal_macros", "unconnected_supplies", "unrouted_nets", "router_violations",
          "rules_")
SLACKS = ("setup", "hold")


def pending_keys(path):
    path = Path(path)
    if not path.is_file():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def main():
    listed = pending_keys(sys.argv[1])
    failed = []
    for path in sys.argv[2:]:
        for line in Path(path).read_text().splitlines():
            name, value = line.split()
            key = f"flow_{name}"
            value = float(value)
            if name.startswith(SLACKS):
                bad = value < 0
            elif name.startswith(COUNTS):
                bad = value > 0
            else:
                print(f"route_verdict: unknown result {name}", file=sys.stderr)
                return 2
            state = "FAIL" if bad else "ok"
            if bad and key in listed:
                state = "pending"
            elif bad:
                failed.append(key)
            print(f"{key:34s} {value:10g}  {state}")
    if failed:
        print(f"route_verdict: FAIL ({', '.join(failed)})")
        return 1
    print("route_verdict: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
