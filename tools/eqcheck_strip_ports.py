#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into internal wires.

usage: eqcheck_strip_ports.py NETLIST COPY PORT...
"""

import re
import sys


def strip(text, ports):
    header_end = text.index(";") + 1
    header = text[:header_end]
    opening = header.index("(")
    names = [name.strip() for name in header[opening + 1:header.rindex(")")].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"not a port of the top: {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = header[:opening + 1] + ",\n    ".join(kept) + ");"

    body = text[header_end:]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            raise SystemExit(f"no output declaration of {port}")
    return header + body


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__.strip())
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    if text.count("\nendmodule") != 1:
        raise SystemExit(f"{source}: expected exactly one module")
    with open(target, "w") as handle:
        handle.write(strip(text, ports))


if __name__ == "__main__":
    main()
