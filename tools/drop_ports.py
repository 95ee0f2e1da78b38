#!/usr/bin/env python3
# ===========================================================================
# drop_ports.py : copy a netlist with some top outputs made internal
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, top, names):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"module {top} not found")
    ports = [port.strip() for port in header.group(2).split(",")]
    if any(re.search(r"\b(input|output|inout)\b", port) for port in ports):
        raise ValueError(f"module {top} declares its ports in the header, which is not handled")
    missing = [name for name in names if name not in ports]
    if missing:
        raise ValueError(f"module {top} has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    body_start = header.start(2) + len(kept)
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for name in names:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;",
                              rf"\1wire\2{name};", body, flags=re.M)
        if count != 1:
            raise ValueError(f"output {name} is declared {count} times")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a structural netlist with the named outputs of its top made wires.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    try:
        text = drop_ports(arguments.netlist.read_text(), arguments.top, arguments.port)
    except (OSError, ValueError) as error:
        print(f"drop_ports: {arguments.netlist}: {error}", file=sys.stderr)
        return 1
    arguments.copy.parent.mkdir(parents=True, exist_ok=True)
    arguments.copy.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
