#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_break_chain.py  break one scan chain in a netlist copy
# ----------------------------------------------------------------------------
"""Write a copy of a gate netlist with one scan chain broken."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(SDF\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("edit", choices=["swap", "hold"],
                        help="swap: exchange the scan inputs of two neighbouring flip-flops; "
                             "hold: tie the scan enable of one chain flip-flop to 0")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    flops = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        if "SI" in pins and "QN" in pins:
            flops.append((match, pins))
    if not flops:
        sys.exit("no scan flip-flop in the netlist")

    by_input = {pins["SI"]: (match, pins) for match, pins in flops}
    pair = None
    for match, pins in flops:
        if pins["QN"] in by_input:
            pair = ((match, pins), by_input[pins["QN"]])
            break
    if pair is None:
        sys.exit("no two scan flip-flops are joined directly")
    (first, first_pins), (second, second_pins) = pair

    def with_pin(match, pin, net):
        body = re.sub(r"\." + pin + r"\(\s*[^()]*?\s*\)", "." + pin + "(" + net + ")", match.group(4), count=1)
        return match.group(0).replace(match.group(4), body)

    if arguments.edit == "swap":
        edits = [(first, with_pin(first, "SI", second_pins["SI"])),
                 (second, with_pin(second, "SI", first_pins["SI"]))]
        print(f"swapped the scan inputs of {first.group(3).strip()} and {second.group(3).strip()}")
    else:
        edits = [(second, with_pin(second, "SE", "1'b0"))]
        print(f"tied the scan enable of {second.group(3).strip()} to 0")

    for match, replacement in sorted(edits, key=lambda item: item[0].start(), reverse=True):
        text = text[:match.start()] + replacement + text[match.end():]

    with open(arguments.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
