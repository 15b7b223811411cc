# ==========================================================================
# drop_ports.py
# Copy a netlist with some top-level outputs turned into wires
# ==========================================================================
"""Scan outputs exist in the RTL only as tied-low stand-ins, so the
equivalence check compares a copy of the layout netlist without them."""

import re
import sys


def drop(text, top, ports):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"module {top} not found")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    header_end = body.index(");") + 2
    header = body[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        raise SystemExit(f"ports {ports} not all found in {top}")
    header = header[:header.index("(") + 1] + ",\n    ".join(kept) + ");"

    rest = body[header_end:]
    for port in ports:
        rest, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", rest, flags=re.M)
        if count != 1:
            raise SystemExit(f"declaration of {port} not found")
    return text[:start.start()] + header + rest + text[end:]


if __name__ == "__main__":
    if len(sys.argv) < 5:
        raise SystemExit("usage: drop_ports.py IN OUT TOP PORT...")
    source, target, top, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop(text, top, ports))
