#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py  scan chain tracing and shift simulation
# ----------------------------------------------------------------------------
"""Trace the scan chains of the placed netlist and shift patterns through them."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_RESULTS = "build/flow/results/asap7/nsp/base"

RESET_PORTS = {"rst_n": "clk", "reg_rst_n": "reg_clk"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


# ============================================================================
# Netlist reading
# ============================================================================

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<punct>[()\[\]{},;.=:#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X | re.S)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            fail(f"netlist: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "ident"
        tokens.append((kind, value))
    return tokens


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """One flat module: ports, instances and the connections of single nets."""

    def __init__(self, text, top):
        tokens = tokenize(text)
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self._parse(tokens, top)

    def _parse(self, tokens, top):
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == ("ident", "module"):
                name = tokens[position + 1][1]
                end = self._statement_end(tokens, position)
                if name == top:
                    found = True
                    position = self._parse_body(tokens, end + 1)
                    continue
                position = end + 1
                continue
            position += 1
        if not found:
            fail(f"netlist: no module {top}")

    @staticmethod
    def _statement_end(tokens, position):
        depth = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if value in "({":
                depth += 1
            elif value in ")}":
                depth -= 1
            elif value == ";" and depth == 0:
                return position
            position += 1
        fail("netlist: statement without ';'")

    def _parse_body(self, tokens, position):
        while position < len(tokens):
            kind, value = tokens[position]
            if value == "endmodule":
                return position + 1
            end = self._statement_end(tokens, position)
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            keyword = statement[0][1]
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self._declaration(statement)
            elif keyword == "assign":
                self._assign(statement)
            elif statement[0][0] == "ident":
                self._instance(statement)
            else:
                fail(f"netlist: cannot read statement at {value!r}")
        fail("netlist: module without endmodule")

    def _declaration(self, statement):
        direction = statement[0][1]
        position = 1
        bits = None
        if position < len(statement) and statement[position][1] == "[":
            msb = int(statement[position + 1][1])
            lsb = int(statement[position + 3][1])
            bits = range(min(msb, lsb), max(msb, lsb) + 1)
            position += 5
        for kind, value in statement[position:]:
            if kind != "ident":
                continue
            if bits is not None:
                self.ranges[value] = bits
            if direction in ("input", "output", "inout"):
                names = [f"{value}[{bit}]" for bit in bits] if bits is not None else [value]
                for name in names:
                    self.ports[name] = direction

    def _expression(self, tokens):
        """Bits of one connection, most significant first."""
        if not tokens:
            return []
        if tokens[0][1] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token[1] in "({[":
                    depth += 1
                elif token[1] in ")}]":
                    depth -= 1
                if token[1] == "," and depth == 0:
                    bits += self._expression(part)
                    part = []
                else:
                    part.append(token)
            bits += self._expression(part)
            return bits
        kind, value = tokens[0]
        if kind == "number":
            match = re.match(r"([0-9]*)'[sS]?([bBdDhH])([0-9a-fA-F_]+)$", value)
            if not match:
                return [f"constant:{value}"]
            width = int(match.group(1) or 32)
            number = int(match.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[match.group(2).lower()])
            return [f"constant:{(number >> bit) & 1}" for bit in reversed(range(width))]
        if len(tokens) == 4 and tokens[1][1] == "[":
            return [f"{value}[{tokens[2][1]}]"]
        if len(tokens) == 1:
            if value in self.ranges:
                return [f"{value}[{bit}]" for bit in reversed(self.ranges[value])]
            return [value]
        fail(f"netlist: cannot read connection {' '.join(token[1] for token in tokens)}")

    def _assign(self, statement):
        equal = [index for index, token in enumerate(statement) if token[1] == "="]
        if len(equal) != 1:
            fail("netlist: cannot read an assign")
        left = self._expression(statement[1:equal[0]])
        right = self._expression(statement[equal[0] + 1:])
        if len(left) != len(right):
            fail("netlist: assign of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _instance(self, statement):
        cell = statement[0][1]
        if statement[1][1] == "#":
            fail(f"netlist: parameters on an instance of {cell}")
        name = statement[1][1]
        if statement[2][1] != "(" or statement[-1][1] != ")":
            fail(f"netlist: cannot read instance {name}")
        instance = Instance(name, cell)
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != ".":
                fail(f"netlist: instance {name} has connections by order")
            pin = body[position + 1][1]
            depth = 0
            start = position + 2
            end = start
            while end < len(body):
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self._expression(body[start + 1:end])
            instance.pins[pin] = bits[0] if len(bits) == 1 else (bits or None)
            position = end + 1
        if name in self.instances:
            fail(f"netlist: instance {name} twice")
        self.instances[name] = instance


# ============================================================================
# Connectivity
# ============================================================================

def read_models(paths):
    """Output pins of every cell model."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            pins = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(3)):
                pins.update(name.strip() for name in declaration.group(1).split(","))
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
                pins.add(declaration.group(1))
            outputs[match.group(1)] = pins
    return outputs


class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.driver = {}
        self.loads = {}
        for instance in netlist.instances.values():
            if instance.cell not in outputs:
                fail(f"no model of cell {instance.cell} ({instance.name})")
            for pin, net in instance.pins.items():
                if not isinstance(net, str):
                    continue
                net = self.resolve(net)
                if pin in outputs[instance.cell]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def port_nets(self, direction):
        nets = {}
        for port, port_direction in self.netlist.ports.items():
            if port_direction == direction:
                nets.setdefault(self.resolve(port), []).append(port)
        return nets

    def net_of(self, instance, pin):
        net = instance.pins.get(pin)
        return self.resolve(net) if isinstance(net, str) else None

    def forward(self, net, output_ports):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port in output_ports.get(net, []):
                reached.append(("port", port, parity))
            for instance, pin in self.loads.get(net, []):
                cell = instance.cell
                if SCAN_FLOP.match(cell) and pin == "SI":
                    reached.append(("flop", instance, parity))
                elif BUFFER.match(cell) and pin == "A":
                    stack.append((self.net_of(instance, "Y"), parity))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((self.net_of(instance, "Y"), parity ^ 1))
        return reached

    def backward(self, net, through_gates):
        """The port or cell output behind a net, through buffers, inverters and clock gates."""
        input_ports = self.port_nets("input")
        for _ in range(1000):
            if net is None:
                return ("open", None)
            if net in input_ports:
                return ("port", input_ports[net][0])
            if net not in self.driver:
                return ("open", net)
            instance, pin = self.driver[net]
            cell = instance.cell
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.net_of(instance, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.net_of(instance, "CLK")
            else:
                return ("cell", instance)
        fail(f"loop of buffers behind {net}")


# ============================================================================
# Chains
# ============================================================================

def trace_chains(design, count):
    output_ports = {net: [port for port in ports if port.startswith("scan_out[")]
                    for net, ports in design.port_nets("output").items()}
    input_ports = design.port_nets("input")
    port_net = {port: net for net, ports in input_ports.items() for port in ports}
    chains = []
    owner = {}
    for chain in range(count):
        start = f"scan_in[{chain}]"
        if start not in port_net:
            fail(f"chain {chain}: no port {start}")
        net = port_net[start]
        parity = 0
        flops = []
        where = start
        while True:
            reached = design.forward(net, output_ports)
            if not reached:
                fail(f"chain {chain}: ends at {where} without reaching scan_out[{chain}]")
            if len(reached) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in reached[:4])
                fail(f"chain {chain}: forks after {where} into {names}")
            kind, target, step_parity = reached[0]
            parity ^= step_parity
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    fail(f"chain {chain}: reaches {target} instead of scan_out[{chain}]")
                break
            if target.name in owner:
                fail(f"chain {chain}: {target.name} is already in chain {owner[target.name]}")
            owner[target.name] = chain
            flops.append(target)
            output_pin = "QN" if "QN" in target.pins else "Q"
            if output_pin == "QN":
                parity ^= 1
            net = design.net_of(target, output_pin)
            where = target.name
        chains.append({"flops": flops, "parity": parity})
    return chains, owner


def clock_domain(design, flop):
    kind, source = design.backward(design.net_of(flop, "CLK"), through_gates=True)
    if kind == "port":
        return source
    if kind == "cell":
        return f"cell {source.cell} {source.name}"
    return "no clock"


def reset_synchronizers(design):
    """Flops whose data comes from a reset port, and the flops that they feed."""
    flops = [instance for instance in design.netlist.instances.values() if FLOP.match(instance.cell)]
    first = {}
    for flop in flops:
        kind, source = design.backward(design.net_of(flop, "D"), through_gates=False)
        if kind == "port" and source in RESET_PORTS:
            first[flop.name] = source
    second = {}
    for flop in flops:
        kind, source = design.backward(design.net_of(flop, "D"), through_gates=False)
        if kind == "cell" and source.name in first:
            second[flop.name] = first[source.name]
    return first, second


# ============================================================================
# Simulation
# ============================================================================

# The cell models carry no delays, so every cell of the clock tree is one
# zero-time event, and a flip-flop whose clock passes more tree cells than
# its neighbour's could take the neighbour's new output on the same edge. In
# silicon the clock-to-output delay and the hold check of sign-off's shift
# mode decide that, not the number of cells. The simulated copy therefore
# puts each flip-flop's output net behind CLOCK_TO_OUTPUT ps, more than any
# zero-time chain of events, so that every flip-flop samples its scan input
# before any output of that edge changes. The simulation judges the chains'
# order, length, inversions and clock gates; the shift's hold is sign-off's.
CLOCK_TO_OUTPUT = 1
FLOP_INSTANCE = re.compile(r"^(\s*)((?:DFF|SDF)\w*)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
OUTPUT_PIN = re.compile(r"\.(QN|Q)\(\s*([^()]*?)\s*\)")


def with_output_delays(text, netlist, top):
    """The netlist text with each flip-flop's output net driven through a delay."""
    if "scan_shift_q" in text:
        fail("simulated copy: the netlist already has names that start with scan_shift_q")
    pieces = []
    declarations = []
    unconnected = 0
    position = 0
    for match in FLOP_INSTANCE.finditer(text):
        name = match.group(3).strip()
        if name.startswith("\\"):
            name = name[1:]
        body = match.group(4)
        outputs = OUTPUT_PIN.findall(body)
        if len(outputs) != 1:
            fail(f"simulated copy: {name} has {len(outputs)} output connections")
        pin, net = outputs[0]
        if not net:
            unconnected += 1
            continue
        inner = f"scan_shift_q{len(declarations)}"
        declarations.append((f"  wire {inner};", f"  assign #{CLOCK_TO_OUTPUT} {net} = {inner};"))
        start = match.start(4)
        pieces.append(text[position:start])
        pieces.append(OUTPUT_PIN.sub(f".{pin}({inner})", body, count=1))
        position = match.end(4)
    pieces.append(text[position:])
    flops = sum(1 for instance in netlist.instances.values() if FLOP.match(instance.cell))
    if len(declarations) + unconnected != flops:
        fail(f"simulated copy: found {len(declarations) + unconnected} of {flops} flip-flops")
    edited = "".join(pieces)
    # The new nets are declared ahead of the instances that use them.
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", edited)
    header = edited.find(");", module.end()) if module else -1
    end = re.compile(r"\bendmodule\b").search(edited, header) if header >= 0 else None
    if end is None:
        fail(f"simulated copy: no module {top} with a port list and endmodule")
    wires = "\n".join(wire for wire, _ in declarations)
    assigns = "\n".join(assign for _, assign in declarations)
    return (edited[:header + 2] + "\n" + wires + "\n" + edited[header + 2:end.start()]
            + assigns + "\n" + edited[end.start():])


def escaped(name):
    return "\\" + name + " "


def write_include(path, chains, gates):
    longest = max(len(chain["flops"]) for chain in chains)
    lines = [
        "// scan_shift_chains.svh  generated by scripts/scan_shift_sim.py from the traced netlist",
        f"localparam int CHAINS  = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        f"localparam int GATES   = {len(gates)};",
        "",
        "int         chain_length [CHAINS];",
        "logic       chain_parity [CHAINS];",
        f"wire [{max(len(gates), 1) - 1}:0] gate_enable;",
        "",
        "task automatic load_chains;",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"  chain_length[{index}] = {len(chain['flops'])};")
        lines.append(f"  chain_parity[{index}] = 1'b{chain['parity']};")
    lines.append("endtask")
    lines.append("")
    if not gates:
        lines.append("assign gate_enable = 1'b0;")
    for index, gate in enumerate(gates):
        lines.append(f"assign gate_enable[{index}] = dut.{escaped(gate.name)}.ENA;")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, timeout, what):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        fail(f"{what}: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{what}: no result after {timeout} s (log {log})")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        fail(f"{what} exited with status {result.returncode} (log {log}):\n  " + "\n  ".join(lines[-15:]))
    return lines


def netlist_from_odb(odb, work, timeout):
    if not os.path.isfile(odb):
        fail(f"no placed database {odb}")
    netlist = os.path.join(work, "nsp_place.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\n")
        handle.write(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, "write_netlist.log"),
        timeout, "openroad write_verilog")
    if not os.path.isfile(netlist):
        fail(f"openroad wrote no netlist from {odb}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", default=os.path.join(FLOW_RESULTS, "3_place.odb"))
    source.add_argument("--netlist", help="gate netlist to use instead of the database")
    parser.add_argument("--work", default="build/verif/scan")
    parser.add_argument("--top", default="nsp")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--netlist-only", action="store_true", help="write the netlist from the database and stop")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # ---- Netlist -------------------------------------------------------------
    netlist_path = arguments.netlist or netlist_from_odb(os.path.abspath(arguments.odb), work, 600)
    if not os.path.isfile(netlist_path):
        fail(f"no netlist {netlist_path}")
    print(f"netlist  {netlist_path}")
    if arguments.netlist_only:
        sys.exit(0)

    # The platform ships models of the R cells only, and the L and SL cells
    # share their function, so the simulated copy takes the R names.
    with open(netlist_path) as handle:
        text = handle.read()
    text = re.sub(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", text)

    model_directory = os.path.join(arguments.flow_home, "platforms/asap7/verilog/stdcell")
    models = [os.path.join(model_directory, name) for name in MODEL_FILES]
    models.append(os.path.join(ROOT, "rtl/model/fakeram7_64x256.sv"))
    for model in models:
        if not os.path.isfile(model):
            fail(f"no cell model {model}")

    netlist = Netlist(text, arguments.top)
    design = Design(netlist, read_models(models))
    print(f"cells    {len(netlist.instances)}")

    # ---- Chains and domains --------------------------------------------------
    chains, owner = trace_chains(design, arguments.chains)
    first, second = reset_synchronizers(design)

    problems = []
    print("")
    print("chain  length  domain    inversions")
    for index, chain in enumerate(chains):
        domains = sorted({clock_domain(design, flop) for flop in chain["flops"]})
        print(f"{index:5d}  {len(chain['flops']):6d}  {','.join(domains):8s}  {'odd' if chain['parity'] else 'even'}")
        expected = "reg_clk" if index == arguments.chains - 1 else "clk"
        if not chain["flops"]:
            problems.append(f"chain {index} holds no flip-flop")
        elif len(domains) != 1:
            problems.append(f"chain {index} mixes clock domains {', '.join(domains)}")
        elif domains[0] != expected:
            problems.append(f"chain {index} is clocked by {domains[0]}, not {expected}")
    print("")

    for port, domain in RESET_PORTS.items():
        stages = [name for name, source in first.items() if source == port]
        stages += [name for name, source in second.items() if source == port]
        print(f"reset synchronizer of {port}: {', '.join(stages) or 'none found'}")
        if len(stages) != 2:
            problems.append(f"{port}: expected two synchronizer stages, found {len(stages)}")
        for name in stages:
            if name in owner:
                problems.append(f"synchronizer stage {name} is in chain {owner[name]}")
            flop_domain = clock_domain(design, netlist.instances[name])
            if flop_domain != domain:
                problems.append(f"synchronizer stage {name} is clocked by {flop_domain}, not {domain}")

    synchronizers = set(first) | set(second)
    for instance in netlist.instances.values():
        if not FLOP.match(instance.cell) or instance.name in synchronizers:
            continue
        if not SCAN_FLOP.match(instance.cell):
            problems.append(f"{instance.name} ({instance.cell}) is not a scan flip-flop")
        elif instance.name not in owner:
            problems.append(f"scan flip-flop {instance.name} is in no chain")

    gates = sorted((instance for instance in netlist.instances.values() if CLOCK_GATE.match(instance.cell)),
                   key=lambda instance: instance.name)
    print(f"scan flip-flops in chains {len(owner)}, clock gates {len(gates)}")

    if problems:
        for problem in problems[:40]:
            print(f"FAIL {problem}")
        if len(problems) > 40:
            print(f"FAIL ... {len(problems) - 40} more")
        fail("the traced chains break the scan rules")
    print("no chain mixes clk and reg_clk flip-flops, and none holds a reset synchronizer stage")

    # ---- Shift simulation ----------------------------------------------------
    simulated = os.path.join(work, "nsp_shift.v")
    delayed = with_output_delays(text, netlist, arguments.top)
    with open(simulated, "w") as handle:
        handle.write("`timescale 1ps/1ps\n" + delayed)
    print(f"flip-flop outputs behind {CLOCK_TO_OUTPUT} ps in the simulated copy: "
          f"{sum(1 for instance in netlist.instances.values() if FLOP.match(instance.cell))}")
    version = run(["iverilog", "-V"], os.path.join(work, "iverilog_version.log"), 60, "iverilog -V")
    print(version[0] if version else "iverilog gave no version")
    include_directory = os.path.join(work, "include")
    os.makedirs(include_directory, exist_ok=True)
    write_include(os.path.join(include_directory, "scan_shift_chains.svh"), chains, gates)
    binary = os.path.join(work, "scan_shift_tb.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", "-I", include_directory,
                       "tests/scan_shift_tb.sv", simulated] + models
    run(compile_command, os.path.join(work, "compile.log"), 1800, "iverilog")
    simulation_log = os.path.join(work, "simulation.log")
    lines = run(["vvp", "-n", binary], simulation_log, arguments.timeout, "vvp")
    results = {}
    never_zero = []
    verdicts = []
    gate_summary = None
    for line in lines:
        match = re.match(r"^CHAIN (\d+) length (\d+) measured (-?\d+) mismatches (\d+) first (-?\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            continue
        match = re.match(r"^GATE (\d+) enable never 0$", line)
        if match:
            never_zero.append(gates[int(match.group(1))].name)
            continue
        match = re.match(r"^GATES (\d+) enable 0 in (\d+)$", line)
        if match:
            gate_summary = (int(match.group(1)), int(match.group(2)))
            continue
        if line.startswith("SCAN "):
            verdicts.append(line)

    if sorted(results) != list(range(arguments.chains)):
        fail(f"the simulation reported chains {sorted(results)}, not 0 to {arguments.chains - 1}")
    if gate_summary is None or gate_summary[0] != len(gates):
        fail("the simulation gave no clock-gate summary")
    if len(verdicts) != 1:
        fail(f"the simulation gave {len(verdicts)} verdict lines")

    print("")
    print("chain  length  measured  mismatches  first")
    broken = []
    for index in range(arguments.chains):
        length, measured, mismatches, first_error = results[index]
        print(f"{index:5d}  {length:6d}  {measured:8d}  {mismatches:10d}  {first_error:5d}")
        if length != len(chains[index]["flops"]):
            broken.append(f"chain {index}: the bench used length {length}")
        if measured != length:
            broken.append(f"chain {index}: the walking one left after {measured} shifts, not {length}")
        if mismatches:
            broken.append(f"chain {index}: {mismatches} wrong bits, the first at shift {first_error}")
    print("")
    print(f"clock gates with enable 0 during the shift: {gate_summary[1]} of {gate_summary[0]}")
    for name in never_zero:
        print(f"note: enable of {name} was never 0 during the shift")

    if broken:
        for problem in broken:
            print(f"FAIL {problem}")
        fail("patterns did not pass the chains")
    if verdicts[0] != "SCAN PASS":
        fail(f"the bench reported {verdicts[0]}")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")
