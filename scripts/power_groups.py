#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py  sign-off power by unit and by kind
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import math
import re
import sys

UNIT_PREFIXES = [
    (re.compile(r"^lanes\[(\d+)\]$"), "lane {}"),
    (re.compile(r"^u_scalar$"), "scalar unit"),
    (re.compile(r"^u_gram$"), "Gram scratch"),
    (re.compile(r"^u_input$"), "input writer"),
    (re.compile(r"^u_output$"), "output streamer"),
    (re.compile(r"^u_sequencer$"), "sequencer"),
    (re.compile(r"^u_regs$"), "register file"),
    (re.compile(r"^u_(core|reg)_reset.*$"), "reset synchronizers"),
    (re.compile(r"^u_[chvpu]buf\d?$"), "memory wrappers"),
]

SRAM_NAME = re.compile(r"^(u_[chvpu]buf\d?)\.u_ram$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SINGLE_INPUT = re.compile(r"^(BUF|INV|HB|CKINV)")
FLIP_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^(TIEHI|TIELO)")
FOLLOW_LIMIT = 64

KINDS = ["flip-flops", "combinational", "clock buffers", "clock gates", "hold/repair buffers", "macros",
         "tie", "physical"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxzXZ_]+|\d+|[\[\]{}(),.:=]")


class InputError(Exception):
    pass


# ---- Netlist ---------------------------------------------------------------

def net_names(tokens, position):
    """Nets of one pin expression, from tokens[position] to the closing ')'."""
    nets = []
    depth = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            depth += 1
        elif token == ")":
            if depth == 0:
                return nets, position
            depth -= 1
        elif token in "{},":
            pass
        elif token[0] == "\\":
            nets.append(token[1:])
        elif re.match(r"[A-Za-z_]", token):
            name = token
            if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                name += "[" + tokens[position + 2] + "]"
                position += 3
            nets.append(name)
        position += 1
    raise InputError("unterminated pin expression")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    instances = {}
    aliases = []
    modules = 0
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout", "wire", "endmodule"):
            continue
        if head == "assign":
            left, _ = net_names(tokens + [")"], 1)
            equal = tokens.index("=")
            right, _ = net_names(tokens + [")"], equal + 1)
            aliases.append((left, right))
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            raise InputError(f"{path}: unreadable statement: {' '.join(tokens[:8])}")
        cell = head
        name = tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise InputError(f"{path}: unreadable pin {pin} of {name}")
            nets, position = net_names(tokens, position + 3)
            pins[pin] = nets
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        if name in instances:
            raise InputError(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, expected one flat module")
    return instances, aliases


def connect(instances, aliases):
    """Driver and loads of every net, with assigned nets merged."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        for a, b in zip(left, right):
            if not re.match(r"\d", b):
                parent[find(a)] = find(b)

    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    outputs = {}
    inputs = {}
    for name, (cell, pins) in instances.items():
        outs, ins = [], []
        for pin, nets in pins.items():
            for net in nets:
                if re.match(r"\d", net):
                    continue
                net = find(net)
                if pin in OUTPUT_PINS:
                    drivers[net].append(name)
                    outs.append(net)
                else:
                    loads[net].append((name, pin))
                    ins.append(net)
        # A clock tree's dummy loads are inverters with their outputs open.
        if not outs and not SINGLE_INPUT.match(cell):
            raise InputError(f"instance {name} ({cell}) drives no net")
        outputs[name] = outs
        inputs[name] = ins
    return drivers, loads, outputs, inputs, find


# ---- Power table -------------------------------------------------------------

def read_power(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}:1: header is {header}, expected {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable number in {fields[2:]}")
            if any(math.isnan(value) or value < 0 for value in values):
                raise InputError(f"{path}:{number}: negative or NaN power")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-12) + 1e-15:
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    """Toggle rate of each flip-flop clock and output pin, from a sign-off activity script."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.(CLK|QN|Q)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                rates[(name, found.group(2))] = float(found.group(3))
    return rates


# ---- Grouping ----------------------------------------------------------------

def unit_of_name(name):
    head = name.split(".", 1)[0] if "." in name else None
    if head is None:
        return None
    for pattern, label in UNIT_PREFIXES:
        found = pattern.match(head)
        if found:
            return label.format(*found.groups())
    return None


def is_flow_name(name):
    return "." not in name and not re.match(r"^_\d+_$", name)


def classify(instances, drivers, loads, outputs, inputs):
    # clock network, from the clock ports through buffers and clock gates
    clock_root = {}
    frontier = collections.deque()
    for port in ("clk", "reg_clk"):
        clock_root[port] = port
        frontier.append(port)
    clock_buffers = set()
    while frontier:
        net = frontier.popleft()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if SINGLE_INPUT.match(cell):
                clock_buffers.add(name)
                root = clock_root[net]
            elif cell.startswith("ICG") and pin == "CLK":
                root = name
            else:
                continue
            for out in outputs[name]:
                if out not in clock_root:
                    clock_root[out] = root
                    frontier.append(out)

    kinds = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("fakeram"):
            kind = "macros"
        elif cell.startswith("ICG"):
            kind = "clock gates"
        elif FLIP_FLOP.match(cell):
            kind = "flip-flops"
        elif name in clock_buffers:
            kind = "clock buffers"
        elif TIE.match(cell):
            kind = "tie"
        elif SINGLE_INPUT.match(cell) and is_flow_name(name):
            kind = "hold/repair buffers"
        else:
            kind = "combinational"
        kinds[name] = kind
    return kinds, clock_root


def assign_units(instances, kinds, drivers, loads, outputs, inputs, clock_root):
    units = {}
    for name in instances:
        found = SRAM_NAME.match(name)
        if found:
            units[name] = "SRAM " + found.group(1)
        elif kinds[name] == "clock buffers":
            net = (outputs[name] or inputs[name])[0]
            root = clock_root.get(net, "clk")
            units[name] = f"clock tree {root}" if root in ("clk", "reg_clk") else "clock tree behind gates"
        elif kinds[name] == "clock gates":
            units[name] = "clock gates"
        else:
            unit = unit_of_name(name)
            if unit:
                units[name] = unit
            elif FLIP_FLOP.match(instances[name][0]) and "." not in name:
                units[name] = "top level"

    # named nets: driven first, read second
    for name in instances:
        if name in units:
            continue
        named = [unit_of_name(net) for net in outputs[name]]
        named = [unit for unit in named if unit]
        if not named:
            named = [unit_of_name(net) for net in inputs[name] if net not in clock_root]
            named = [unit for unit in named if unit]
        if named:
            units[name] = collections.Counter(named).most_common(1)[0][0]

    # nearest named instance, loads before drivers, one net hop a round
    def followed(net):
        return net not in clock_root and len(loads.get(net, [])) <= FOLLOW_LIMIT

    spread_units = {u for u in set(units.values())
                    if not u.startswith("clock ") and not u.startswith("SRAM ")}
    pending = [name for name in instances if name not in units]
    while pending:
        decided = {}
        for name in pending:
            votes = [units.get(load) for net in outputs[name] if followed(net)
                     for load, _ in loads.get(net, [])]
            votes = [vote for vote in votes if vote in spread_units]
            if not votes:
                votes = [units.get(driver) for net in inputs[name] if followed(net)
                         for driver in drivers.get(net, [])]
                votes = [vote for vote in votes if vote in spread_units]
            if votes:
                decided[name] = collections.Counter(votes).most_common(1)[0][0]
        if not decided:
            break
        units.update(decided)
        pending = [name for name in pending if name not in decided]
    for name in pending:
        units[name] = "unassigned"
    return units


# ---- Report --------------------------------------------------------------------

def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def print_table(title, rows, total, columns=None):
    print(f"{title}")
    if columns:
        short = [column.split()[0][:9] for column in columns]
        print(f"  {'group':<26}" + "".join(f"{name:>10}" for name in short) + f"{'total mW':>10}{'share':>8}")
    else:
        print(f"  {'group':<26}{'count':>8}{'total mW':>10}{'share':>8}")
    for label, values, count, power in rows:
        share = f"{100 * power / total:7.2f}%"
        if columns:
            print(f"  {label:<26}" + "".join(f"{milliwatts(values.get(c, 0.0)):>10}" for c in columns)
                  + f"{milliwatts(power):>10}{share:>8}")
        else:
            print(f"  {label:<26}{count:>8}{milliwatts(power):>10}{share:>8}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Group the power of a sign-off run by unit and kind.")
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist (Verilog) of the same run")
    parser.add_argument("--report", help="sign-off report.json, to reconcile its power figures")
    parser.add_argument("--activity", help="sign-off activity/activity.tcl, for clock and output toggle rates")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="power added by sign-off to each macro")
    parser.add_argument("--clock-ghz", type=float, default=1.0625)
    parser.add_argument("--detail", nargs="*", default=[], help="units whose registers are listed")
    parser.add_argument("--top", type=int, default=25, help="registers listed")
    parser.add_argument("--json", help="write the groups to this file")
    arguments = parser.parse_args()

    try:
        power = read_power(arguments.power)
        instances, aliases = read_netlist(arguments.netlist)
        # Fill, decap and tap cells are left out of the Verilog netlist. They
        # may stand in the tsv alone, and only with no power.
        physical = {name for name, (cell, values) in power.items()
                    if name not in instances and PHYSICAL.match(cell) and values[3] == 0.0}
        missing = sorted(set(instances) - set(power))
        extra = sorted(set(power) - set(instances) - physical)
        if missing or extra:
            raise InputError(f"tsv and netlist differ: {len(missing)} netlist instances not in the tsv "
                             f"(first {missing[:3]}), {len(extra)} tsv instances not in the netlist "
                             f"(first {extra[:3]})")
        wrong = [name for name in instances if instances[name][0] != power[name][0]]
        if wrong:
            name = wrong[0]
            raise InputError(f"tsv and netlist differ in the cell of {len(wrong)} instances "
                             f"(first {name}: {power[name][0]} against {instances[name][0]})")
        drivers, loads, outputs, inputs, _ = connect(instances, aliases)
        rates = read_activity(arguments.activity) if arguments.activity else {}
    except InputError as error:
        print(f"power_groups: error: {error}", file=sys.stderr)
        return 1

    kinds, clock_root = classify(instances, drivers, loads, outputs, inputs)
    units = assign_units(instances, kinds, drivers, loads, outputs, inputs, clock_root)
    for name in physical:
        kinds[name] = "physical"
        units[name] = "fill, decap and tap cells"

    total = sum(values[3] for _, values in power.values())
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_kind = collections.defaultdict(float)
    count_unit = collections.Counter()
    count_kind = collections.Counter()
    parts = [0.0, 0.0, 0.0]
    for name, (cell, values) in power.items():
        by_unit[units[name]][kinds[name]] += values[3]
        by_kind[kinds[name]] += values[3]
        count_unit[units[name]] += 1
        count_kind[kinds[name]] += 1
        for index in range(3):
            parts[index] += values[index]

    print(f"power_groups: {arguments.power}")
    print(f"  {len(power)} instances, {len(physical)} of them fill, decap and tap cells with no power that "
          f"the netlist leaves out; the other {len(instances)} match {arguments.netlist} instance for instance")
    print("  Rule: a gate without a unit in its own name takes the unit named by the net it drives, "
          "else by the nets it reads, else that of the nearest named instance one net hop at a time "
          f"(loads before drivers, no clock nets, no nets of more than {FOLLOW_LIMIT} loads).")
    print()

    kind_columns = [kind for kind in KINDS if count_kind[kind]]
    unit_rows = sorted(((unit, by_unit[unit], count_unit[unit], sum(by_unit[unit].values()))
                        for unit in by_unit), key=lambda row: -row[3])
    print_table("Power by unit and kind (mW)", unit_rows, total, kind_columns)
    kind_rows = [(kind, None, count_kind[kind], by_kind[kind]) for kind in kind_columns]
    print_table("Power by kind", kind_rows, total)

    # flip-flops by clock source
    gated = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0, 0.0])
    clock_hz = arguments.clock_ghz * 1e9
    for name, (cell, pins) in instances.items():
        if kinds[name] != "flip-flops":
            continue
        clock_net = (pins.get("CLK") or [None])[0]
        root = clock_root.get(clock_net, "none")
        entry = gated[units[name]]
        if root in ("clk", "reg_clk"):
            entry[0] += 1
            entry[1] += power[name][1][3]
        else:
            entry[2] += 1
            entry[3] += power[name][1][3]
        entry[4] += rates.get((name, "CLK"), 0.0)
        entry[5] += rates.get((name, "QN"), rates.get((name, "Q"), 0.0))
    print("Flip-flops by clock (free: on the clock tree directly, gated: behind a clock gate)")
    header = f"  {'unit':<26}{'free':>7}{'free mW':>10}{'gated':>7}{'gated mW':>10}"
    if rates:
        header += f"{'clock act':>11}{'out act':>9}"
    print(header)
    for unit in sorted(gated, key=lambda u: -(gated[u][1] + gated[u][3])):
        free, free_w, behind, behind_w, clock_rate, out_rate = gated[unit]
        line = f"  {unit:<26}{free:>7}{milliwatts(free_w):>10}{behind:>7}{milliwatts(behind_w):>10}"
        if rates:
            flops = free + behind
            line += f"{clock_rate / flops / (2 * clock_hz):>11.3f}{out_rate / flops / clock_hz:>9.3f}"
        print(line)
    if rates:
        print("  clock act: mean clock-pin transitions per flip-flop over two a clk cycle; "
              "out act: mean output transitions per flip-flop a clk cycle")
    print()

    # register groups
    if arguments.detail:
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, ""])
        for name, (cell, pins) in instances.items():
            if kinds[name] != "flip-flops" or units[name] not in arguments.detail:
                continue
            register = re.sub(r"\[\d+\](\$.*)?$", "", name.split("$")[0])
            entry = groups[register]
            entry[0] += 1
            entry[1] += power[name][1][3]
            entry[2] += rates.get((name, "CLK"), 0.0)
            entry[3] += rates.get((name, "QN"), rates.get((name, "Q"), 0.0))
            clock_net = (pins.get("CLK") or [None])[0]
            entry[4] = "gated" if clock_root.get(clock_net) not in ("clk", "reg_clk") else "free"
        print(f"Largest registers of {', '.join(arguments.detail)}")
        header = f"  {'register':<48}{'bits':>6}{'mW':>9}{'clock':>7}"
        if rates:
            header += f"{'clock act':>11}{'out act':>9}"
        print(header)
        for register, (bits, watts, clock_rate, out_rate, gate) in sorted(groups.items(), key=lambda item: -item[1][1])[:arguments.top]:
            line = f"  {register:<48}{bits:>6}{milliwatts(watts)}{gate:>7}"
            if rates:
                line += f"{clock_rate / bits / (2 * clock_hz):>11.3f}{out_rate / bits / clock_hz:>9.3f}"
            print(line)
        print()

    # checks
    grouped = sum(sum(kinds_power.values()) for kinds_power in by_unit.values())
    print("Checks")
    print(f"  tsv total                 {milliwatts(total)} mW")
    print(f"  sum of unit groups        {milliwatts(grouped)} mW")
    print(f"  sum of kind groups        {milliwatts(sum(by_kind.values()))} mW")
    failed = abs(grouped - total) > 1e-9 or abs(sum(by_kind.values()) - total) > 1e-9
    if count_unit["unassigned"]:
        print(f"  unassigned instances      {count_unit['unassigned']:>9}")
    macros = [name for name in instances if kinds[name] == "macros"]
    view = sum(power[name][1][3] for name in macros)
    added = arguments.macro_mw * 1e-3 * len(macros)
    print(f"  macros in the tsv (view)  {milliwatts(view)} mW  ({len(macros)} macros)")
    print(f"  added outside the tsv     {milliwatts(added)} mW  ({len(macros)} x {arguments.macro_mw} mW)")
    print(f"  tsv plus added            {milliwatts(total + added)} mW")
    if arguments.report:
        try:
            figures = json.load(open(arguments.report))["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"power_groups: error: {arguments.report}: {error}", file=sys.stderr)
            return 1
        comparisons = [
            ("power_mw", total + added),
            ("macro_power_mw", view + added),
            ("internal_power_mw", parts[0]),
            ("switching_power_mw", parts[1]),
            ("leakage_power_mw", parts[2]),
        ]
        for key, value in comparisons:
            reported = figures.get(key)
            if reported is None:
                print(f"power_groups: error: {arguments.report} has no figure {key}", file=sys.stderr)
                return 1
            difference = value * 1e3 - reported
            status = "agrees" if abs(difference) < 0.01 else "DIFFERS"
            print(f"  report {key:<19}{reported:>9.3f} mW, from the tsv {value * 1e3:9.3f} mW: {status}")
            failed |= status != "agrees"
        comparisons = [
            ("clock_power_mw", by_kind["clock buffers"] + by_kind["clock gates"]),
            ("sequential_power_mw", by_kind["flip-flops"]),
            ("combinational_power_mw", by_kind["combinational"] + by_kind["hold/repair buffers"] + by_kind["tie"]),
        ]
        for key, value in comparisons:
            reported = figures.get(key)
            if reported is None:
                continue
            difference = value * 1e3 - reported
            status = "agrees" if abs(difference) < 0.01 else "differs"
            print(f"  report {key:<19}{reported:>9.3f} mW, from the kinds {value * 1e3:8.3f} mW: {status}")
    print(f"  result                    {'FAIL' if failed else 'PASS'}")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"units": {unit: dict(values) for unit, values in by_unit.items()},
                       "kinds": dict(by_kind), "total_w": total}, handle, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
