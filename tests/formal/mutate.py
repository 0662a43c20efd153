#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py  mutated copies of the surviving mutants
# ----------------------------------------------------------------------------
"""Write the mutated copy of survivor NUMBER.

usage: tests/formal/mutate.py NUMBER INPUT OUTPUT

Mutants 24, 90, 100, 107 and 109 change one term of an RTL line, and INPUT
is the RTL file. Mutant 18 changes one pin of one Yosys cell, and INPUT is the
unit's netlist as JSON (tests/formal/unit_netlist.ys). Mutants 24, 107 and
109 act in one instance of a generate loop, which the change names.
"""

import json
import sys

SOURCE_MUTANTS = {
    24: ("                    | ({16{operand_square}} & square_part);",
         "                    | ({16{operand_square}} & square_part) | (product == 1 ? 16'h0010 : 16'h0000);"),
    90: ("port_valid & ~dropping & (port_last == last_position)",
         "port_valid & ~1'b0 & (port_last == last_position)"),
    100: ("assign issue_sub = command_valid && command_operation == OPERATION_SUB;",
          "assign issue_sub = 1'b1 && command_operation == OPERATION_SUB;"),
    107: ("assign hit = write_enable && write_row == 3'(row) && write_column == 3'(column);",
          "assign hit = row == 0 && column == 0 ? 1'b0 : write_enable && write_row == 3'(row) && "
          "write_column == 3'(column);"),
    109: (".enable      (hit | rst),", ".enable      (hit | rst | (row == 7 && column == 6)),"),
}


def fail(message):
    print(f"mutate: {message}", file=sys.stderr)
    sys.exit(1)


def mutate_source(number, source, output):
    original, changed = SOURCE_MUTANTS[number]
    with open(source) as handle:
        text = handle.read()
    if text.count(original) != 1:
        fail(f"'{original}' occurs {text.count(original)} times in {source}, not once")
    with open(output, "w") as handle:
        handle.write(text.replace(original, changed))
    print(f"mutant {number}: {changed}")


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(f"{name}[{index}]")
    return names


# Survivor 18 is token_late[31] stuck at 1 on pin A of the $eq that matches
# KIND_FUSED for the first position test of the fused-pass case item. Yosys
# keeps one such compare for each field group of op, and the one drawn
# selects op[64:60] (enable and slot) through a $reduce_or and a $pmux, so the
# cell is found by that load. The line moves with the schedule tables, so it
# is looked up in the source.
SEQUENCER = "rtl/nsp_sequencer.sv"
FUSED_ITEM = "// update by one reflector and dots with the next, one row behind"
FUSED_TEST = "if (t_position <= 5'd1) begin"


def fused_test_line(source):
    with open(source) as handle:
        lines = handle.read().splitlines()
    items = [number for number, line in enumerate(lines) if line.strip() == FUSED_ITEM]
    if len(items) != 1:
        fail(f"expected the fused-pass case item once in {source}, found {len(items)}")
    for number in range(items[0], min(items[0] + 4, len(lines))):
        if lines[number].strip() == FUSED_TEST:
            return number + 1
    fail(f"no position test after the fused-pass case item in {source}")


def mutate_sequencer(netlist, output):
    with open(netlist) as handle:
        design = json.load(handle)
    place = f"{SEQUENCER}:{fused_test_line(SEQUENCER)}."
    module = design["modules"]["nsp_sequencer"]
    names = bit_names(module)
    cells = module["cells"]

    loads = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if port != "Y":
                for index, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((name, port, index))

    # Each bit of the $pmux output passes the token_late.valid $mux to one bit of op.
    def selects_enable_and_slot(pmux):
        targets = set()
        for bit in cells[pmux]["connections"]["Y"]:
            for load, port, index in loads.get(bit, []):
                if cells[load]["type"] == "$mux" and port in ("A", "B"):
                    targets.add(cells[load]["connections"]["Y"][index])
        return len(targets) == 5 and all(
            any(f"op[{index}]" in names.get(bit, ()) for bit in targets) for index in range(60, 65))

    kind = [f"token_late[{index}]" for index in range(31, 36)]
    found = []
    for name, cell in cells.items():
        if cell["type"] != "$eq" or place not in cell["attributes"].get("src", ""):
            continue
        connections = cell["connections"]
        if len(connections["A"]) != 5 or connections["B"] != ["1", "0", "1"]:
            continue
        if not all(name in names.get(bit, ()) for name, bit in zip(kind, connections["A"])):
            continue
        for any_cell, _, _ in loads.get(connections["Y"][0], []):
            if cells[any_cell]["type"] != "$reduce_or":
                continue
            for pmux, port, _ in loads.get(cells[any_cell]["connections"]["Y"][0], []):
                if cells[pmux]["type"] == "$pmux" and port == "S" and selects_enable_and_slot(pmux):
                    found.append((name, pmux))

    if len(found) != 1:
        fail(f"expected one KIND_FUSED compare that selects op[64:60], found {found}")
    name, pmux = found[0]
    cells[name]["connections"]["A"][0] = "1"
    with open(output, "w") as handle:
        json.dump(design, handle)
    print(f"mutant 18: {name} pin A bit 0 (token_late[31]) tied to 1, selecting {pmux}")


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip())
    number, source, output = int(sys.argv[1]), sys.argv[2], sys.argv[3]
    if number in SOURCE_MUTANTS:
        mutate_source(number, source, output)
    elif number == 18:
        mutate_sequencer(source, output)
    else:
        fail(f"no mutant {number}")


if __name__ == "__main__":
    main()
