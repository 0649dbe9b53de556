#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy the top netlist with the scan inputs of two chain flops swapped.")
    parser.add_argument("--table", required=True, help="chain table written by the tracer")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--chain", type=int, default=8)
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--second", type=int, default=300)
    arguments = parser.parse_args()

    with open(arguments.table) as handle:
        table = json.load(handle)
    names = table["chains"][arguments.chain]["names"]
    if max(arguments.first, arguments.second) >= len(names):
        print(f"swap: chain {arguments.chain} has only {len(names)} flops")
        return 1
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Each flop's instance statement, found by its name as written in the netlist.
    spans = []
    for position in (arguments.first, arguments.second):
        name = names[position]
        if "/" in name:
            print(f"swap: {name} is not a top-level flop")
            return 1
        found = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
        if found is None:
            print(f"swap: {name} not found in {arguments.netlist}")
            return 1
        start = found.start()
        end = text.index(";", start)
        match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
        if match is None:
            print(f"swap: {name} has no SCD connection")
            return 1
        spans.append((start + match.start(1), start + match.end(1), name))

    (first_start, first_end, first_name), (second_start, second_end, second_name) = sorted(spans)
    first_net = text[first_start:first_end]
    second_net = text[second_start:second_end]
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"swapped the SCD nets of {first_name} ({first_net.strip()}) and {second_name} ({second_net.strip()}) "
          f"in chain {arguments.chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
