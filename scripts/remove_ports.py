#!/usr/bin/env python3
# Output port removal from a flat netlist

import re
import sys


def remove_ports(text, ports):
    header_end = text.index(");") + 2
    header = text[:header_end]
    body = text[header_end:]
    for port in ports:
        name = re.escape(port)
        new_header = re.sub(r",\s*\\?" + name + r"\s*(?=[,)])", "", header, count=1)
        if new_header == header:
            new_header = re.sub(r"\(\s*\\?" + name + r"\s*,\s*", "(", header, count=1)
        if new_header == header:
            sys.exit(f"remove_ports: {port} is not in the port list")
        header = new_header
        # Keep the net as a wire, so that its drivers and readers still connect
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + name + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
    return header + body


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py IN.v OUT.v PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    text = remove_ports(text, sys.argv[3:])
    with open(sys.argv[2], "w") as target:
        target.write(text)
    print(f"remove_ports: {sys.argv[2]} has no port {', '.join(sys.argv[3:])}")


if __name__ == "__main__":
    main()
