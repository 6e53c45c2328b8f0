#!/usr/bin/env python3
# Netlist copy for the equivalence check
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    print(f"prepare-netlist: reading {args.netlist}")
    text = open(args.netlist).read()

    # Turn each removed port into a plain wire, so that its driver stays and nothing reads it from outside
    for port in args.remove_port:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        if not header:
            print("prepare-netlist: FAIL no module header")
            return 1
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            print(f"prepare-netlist: FAIL no port {port}")
            return 1
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s*(?:\[[^\]]*\])?\s*){re.escape(port)}\s*;", rf"\1wire\2{port};", text, flags=re.M)
        if count != 1:
            print(f"prepare-netlist: FAIL no output declaration of {port}")
            return 1
        print(f"prepare-netlist: removed port {port}")

    # Drop tap and filler cells, which have no signal pins
    text, dropped = re.subn(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
    print(f"prepare-netlist: dropped {dropped} tap and filler cells")
    open(args.output, "w").write(text)
    print(f"prepare-netlist: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
