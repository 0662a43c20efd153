#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_break_chain.py  break one scan chain, or deepen one clock, in a netlist copy
# ----------------------------------------------------------------------------
"""Write a copy of a gate netlist with one scan chain broken, or one clock made deeper."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(SDF\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("edit", choices=["swap", "hold", "deep"],
                        help="swap: exchange the scan inputs of two neighbouring flip-flops; "
                             "hold: tie the scan enable of one chain flip-flop to 0; "
                             "deep: put DEPTH buffers between the clock net and the clock pin of "
                             "the second of two neighbouring flip-flops, which breaks nothing")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--depth", type=int, default=16)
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

    additions = ""
    if arguments.edit == "swap":
        edits = [(first, with_pin(first, "SI", second_pins["SI"])),
                 (second, with_pin(second, "SI", first_pins["SI"]))]
        print(f"swapped the scan inputs of {first.group(3).strip()} and {second.group(3).strip()}")
    elif arguments.edit == "hold":
        edits = [(second, with_pin(second, "SE", "1'b0"))]
        print(f"tied the scan enable of {second.group(3).strip()} to 0")
    else:
        if "scan_deep_" in text:
            sys.exit("the netlist already has names that start with scan_deep_")
        nets = [second_pins["CLK"]] + [f"scan_deep_clk{index}" for index in range(1, arguments.depth + 1)]
        lines = [f"  wire {net};" for net in nets[1:]]
        lines += [f"  BUFx2_ASAP7_75t_R scan_deep_buf{index} (.A({nets[index - 1]} ), .Y({nets[index]} ));"
                  for index in range(1, arguments.depth + 1)]
        additions = "\n".join(lines) + "\n"
        edits = [(second, with_pin(second, "CLK", nets[-1]))]
        print(f"put {arguments.depth} buffers ahead of the clock pin of {second.group(3).strip()}, "
              f"whose scan input is the output of {first.group(3).strip()}")

    for match, replacement in sorted(edits, key=lambda item: item[0].start(), reverse=True):
        text = text[:match.start()] + replacement + text[match.end():]
    if additions:
        # the new nets are declared ahead of the instance that uses them
        header = text.find(");", text.find("module "))
        end = text.rfind("endmodule")
        if header < 0 or end < 0:
            sys.exit("no module header or endmodule in the netlist")
        wires = "".join(line + "\n" for line in additions.splitlines() if line.lstrip().startswith("wire "))
        cells = "".join(line + "\n" for line in additions.splitlines() if not line.lstrip().startswith("wire "))
        text = text[:header + 2] + "\n" + wires + text[header + 2:end] + cells + text[end:]

    with open(arguments.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
