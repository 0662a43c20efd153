# ----------------------------------------------------------------------------
# schedule.py  cycle-exact pass schedule and latency
# ----------------------------------------------------------------------------
"""Cycle-exact placement of the passes of doc/spec.rst section 6.

Cycle 0 is the cycle after ``start``. Each pass takes the earliest start that
keeps the lanes, the memory ports, the scalar unit, the scalar bus and every
data dependency legal. Scalar registers are allocated by hand below and
checked for hazards.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scalar  # noqa: E402

READ_LATENCY = 3          # request to word at the wrapper output
RESULT_LATENCY = 4        # operand cycle to result usable as operand
ACC_LATENCY = 3           # operand cycle to accumulator readable by the scalar unit
START_OFFSET = 2          # acceptance edge to engine cycle 0
PORT_OFFSET = 1           # beat presented to the output streamer to the port
MEMORIES = ("cbuf", "hbuf", "vbuf", "pbuf", "ubuf")

# nsp_scalar command set
OPERATIONS = {"convert": 0, "add": 1, "sub": 2, "mul": 3, "rsqrt": 4, "recip": 5, "pick": 6, "scale": 7,
              "max": 8, "fixed": 9, "exponent": 10, "iadd": 11, "ilimit": 12}
SCALAR_NAMES = {"convert": "to_float", "add": "add", "sub": "sub", "mul": "mul", "rsqrt": "rsqrt", "recip": "recip",
                "pick": "pick", "scale": "scale", "max": "maximum", "fixed": "to_fixed", "exponent": "exponent",
                "iadd": "integer_add", "ilimit": "integer_limit"}
LATENCY = {name: scalar.LATENCY[model_name] for name, model_name in SCALAR_NAMES.items()}
FLAG_NEGATE = 1
FLAG_ALIGNED = 2
FLAG_ZERO = 2
FLAG_MINIMUM = 1
FLAG_INTEGER = 4
FLAG_TEST = 8
SHIFT_TWICE = 1 << 2
SHIFT_FOUR = 2 << 2
SHIFT_HALF = 3 << 2
PIVOT_FLOOR_LOG2 = 8
CAP_RATIO_LOG2 = 5
SPAN_DROP_LOG2 = 9
SPAN_BUS = "S1"           # destination of a fixed command that loads the span unit's bus
SPAN_KINDS = {"PIVOT": 0, "CHOL": 1, "COEF": 2, "SQUARE": 3, "SCALE": 4, "DIAG": 5, "ROW": 6}
CONSTANTS = {"zero": "F0", "one": "F1", "root2": "F2", "lambda": "F3", "izero": "I0"}


class Infeasible(Exception):
    pass


# ----------------------------------------------------------------------------
# Engine state and placement
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self, lanes):
        self.lanes = lanes
        self.slots = math.ceil(8 / lanes)
        self.last_op = -1
        self.last_lane_read = -1
        self.port = {memory: {} for memory in MEMORIES}
        self.last_write = {}
        self.last_read = {}
        self.gram_ready = {}
        self.values = {}
        self.passes = []
        self.events = []
        self.beats = []
        self.commands = []
        self.command_busy = {}
        self.registers = {}
        self.bus_needs = []
        self.reserved = set()
        self.trial = False
        self.span_busy = {}
        self.span = Span()
        self.gram_writes = []

    # ------------------------------------------------------------------
    # Lane geometry
    # ------------------------------------------------------------------

    def place_of(self, element):
        return element % self.lanes, element // self.lanes

    def active_slots(self, elements):
        return sorted({element // self.lanes for element in elements})

    def source_acc(self, element, accumulator=None):
        lane, slot = self.place_of(element)
        return lane * (self.slots + 1) + (slot if accumulator is None else accumulator)

    def source_v(self, lane):
        return lane * (self.slots + 1) + self.slots

    # ------------------------------------------------------------------
    # Scalar unit
    # ------------------------------------------------------------------

    def command(self, name, operation, destination=None, first=None, second=None, third=None,
                source=0, immediate=0, flags=0, earliest=0, exact=False, reads_lanes=False, after=()):
        """Issue one nsp_scalar command at the first free cycle after its inputs.

        first, second and third name values (or constants); destination is a
        register such as "F7" or "I3". exact marks a capture of a stage-2
        register, valid in one cycle only; reads_lanes marks a read of an
        accumulator, which the next pass must not overwrite before.
        """
        operands = [first, second, third]
        ready = earliest
        for operand in list(operands) + list(after):
            if operand is not None and operand not in CONSTANTS:
                ready = max(ready, self.values[operand])
        span = name.startswith("S.")
        busy = self.span_busy if span and self.trial else self.command_busy
        cycle = ready
        while cycle in busy or (span and cycle in self.reserved):
            if exact:
                raise RuntimeError(f"capture {name} missed its cycle {cycle}")
            cycle += 1
        busy[cycle] = name
        if reads_lanes:
            self.last_lane_read = max(self.last_lane_read, cycle)
        fields = {"operation": operation, "destination": destination, "source": source,
                  "immediate": immediate, "flags": flags, "operands": operands}
        self.commands.append((cycle, name, fields))
        if operation == "fixed":
            self.values[name] = cycle
        else:
            self.values[name] = cycle + LATENCY[operation]
            self.registers[name] = destination
        return cycle

    def register_of(self, operand):
        if operand is None:
            return None
        if operand in CONSTANTS:
            return CONSTANTS[operand]
        return self.registers[operand]

    def check_commands(self):
        """Every operand is the value it names in the register at issue time."""
        writes = {}
        for cycle, name, fields in self.commands:
            if fields["operation"] != "fixed":
                visible = cycle + LATENCY[fields["operation"]]
                writes.setdefault(fields["destination"], []).append((visible, cycle, name))
        for register in writes:
            writes[register].sort()
        for cycle, name, fields in self.commands:
            for operand in fields["operands"]:
                if operand is None or operand in CONSTANTS:
                    continue
                register = self.registers[operand]
                current = None
                for visible, issued, value in writes[register]:
                    if visible <= cycle:
                        current = value
                assert current == operand, f"{name} at {cycle} reads {register}: {current}, not {operand}"
        for register, entries in writes.items():
            for (visible_a, issued_a, name_a), (visible_b, issued_b, name_b) in zip(entries, entries[1:]):
                assert issued_a < issued_b or visible_a < visible_b, f"{register}: {name_a} and {name_b} cross"

    def check_bus(self):
        """Every op that takes the scalar bus sees the value it names."""
        loads = sorted((cycle, name) for cycle, name, fields in self.commands
                       if fields["operation"] == "fixed" and fields["destination"] != SPAN_BUS)
        for first, last, value in self.bus_needs:
            for cycle in range(first, last + 1):
                current = None
                for issued, name in loads:
                    if issued <= cycle:
                        current = name
                assert current == value, f"bus at {cycle} is {current}, not {value}"

    def encoded(self):
        rows = []
        for cycle, name, fields in sorted(self.commands, key=lambda item: item[0]):
            def index(operand):
                register = self.register_of(operand)
                return 0 if register is None else int(register[1:])
            destination = fields["destination"]
            rows.append((cycle, OPERATIONS[fields["operation"]], 0 if destination is None else int(destination[1:]),
                         index(fields["operands"][0]), index(fields["operands"][1]),
                         index(fields["operands"][2]), fields["source"], fields["immediate"] & 0x3FF,
                         fields["flags"], name))
        return rows

    # ------------------------------------------------------------------
    # Placement of a pass
    # ------------------------------------------------------------------

    def check(self, plan):
        if plan["ops"] and min(plan["ops"]) <= self.last_op:
            raise Infeasible("lanes")
        if plan["ops"] and min(plan["ops"]) + 2 < self.last_lane_read:
            raise Infeasible("accumulator still to be read")
        if plan["ops"] and len(set(plan["ops"])) != len(plan["ops"]):
            raise Infeasible("two ops of one pass in a cycle")
        seen = set()
        for cycle, memory, address, kind in plan["access"]:
            if cycle in self.port[memory] or (memory, cycle) in seen:
                raise Infeasible(f"port {memory}")
            seen.add((memory, cycle))
            if kind == "read" and cycle <= self.last_write.get((memory, address), -10):
                raise Infeasible(f"read before write {memory}[{address}]")
            if kind == "write" and cycle <= self.last_read.get((memory, address), -10):
                raise Infeasible(f"write before read {memory}[{address}]")
        for cycle, entry in plan["gram_reads"]:
            if cycle < self.gram_ready.get(entry, -10):
                raise Infeasible(f"gram {entry}")
        for cycle, name in plan["needs"]:
            if name not in self.values or cycle < self.values[name]:
                raise Infeasible(f"value {name}")

    def commit(self, name, plan):
        for cycle, memory, address, kind in plan["access"]:
            self.port[memory][cycle] = name
            if kind == "write":
                self.last_write[(memory, address)] = max(self.last_write.get((memory, address), -10), cycle)
            else:
                self.last_read[(memory, address)] = max(self.last_read.get((memory, address), -10), cycle)
            self.events.append((cycle, kind, memory, address, name))
        for cycle, entry in plan["gram_writes"]:
            self.gram_ready[entry] = cycle
            self.gram_writes.append((cycle, entry))
        for value, cycle in plan["provides"].items():
            self.values[value] = cycle
        first = min(plan["ops"])
        self.last_op = max(plan["ops"])
        self.beats.extend(plan["beats"])
        self.passes.append((name, first, self.last_op, len(plan["ops"]), plan.get("start", first)))
        for cycle in plan["ops"]:
            self.events.append((cycle, "op", name))
        if plan.get("bus"):
            self.bus_needs.append((first, self.last_op, plan["bus"]))

    def place(self, name, generator, earliest=0):
        start = max(earliest, self.last_op - 2)
        for _ in range(4000):
            try:
                plan = generator(start)
                self.check(plan)
            except Infeasible:
                start += 1
                continue
            self.commit(name, plan)
            return plan
        raise RuntimeError(f"no placement for {name}")


def new_plan():
    return {"ops": [], "access": [], "gram_reads": [], "gram_writes": [], "needs": [], "provides": {},
            "beats": []}


# ----------------------------------------------------------------------------
# Span unit
# ----------------------------------------------------------------------------

class Span:
    """Op stream of the span unit: one op a cycle, in program order.

    Entries of the span scratch are (row, column) with row >= column. An op
    reads its E and B entries and its M16 addend in its operand cycle, and a
    write-back is readable RESULT_LATENCY cycles after the op.
    """

    def __init__(self):
        self.ops = []
        self.last = -1
        self.ready = {}
        self.acc_free = [0, 0]
        self.acc_last = [-1, -1]
        self.gram_reads = []
        self.bus_ops = []
        self.gram_written = 0

    def op(self, engine, name, kind, first=False, last=False, e=None, b=None, m=None, write=None,
           accumulator=0, earliest=0, bus=None):
        cycle = max(self.last + 1, earliest)
        for entry in (e, b):
            if entry is not None:
                cycle = max(cycle, self.ready.get(entry, 0))
        if m is not None:
            cycle = max(cycle, engine.gram_ready.get(m, 10 ** 9))
        if first:
            # a new sum must not overwrite the accumulator before the scalar unit read it
            cycle = max(cycle, self.acc_free[accumulator] - 2)
        if bus is not None:
            cycle = max(cycle, engine.values[bus])
        self.ops.append((cycle, kind, first, last, e, b, m, write, name))
        self.last = cycle
        self.acc_last[accumulator] = cycle
        if write is not None:
            self.ready[write] = cycle + RESULT_LATENCY
        if m is not None:
            self.gram_reads.append((cycle, m))
        if bus is not None:
            self.bus_ops.append((cycle, bus))
        return cycle

    def encoded(self):
        rows = []
        for cycle, kind, first, last, e, b, m, write, name in self.ops:
            def pair(entry):
                return (0, 0) if entry is None else entry
            rows.append((cycle, SPAN_KINDS[kind], int(first), int(last), int(b is not None), *pair(e), *pair(b),
                         *pair(write), *pair(m), name))
        return rows

    def check(self, engine):
        """Each M16 read comes before phase C overwrites the entry, and each bus op sees its own load."""
        for cycle, entry in self.gram_reads:
            for written, written_entry in engine.gram_writes[self.gram_written:]:
                if written_entry == entry:
                    assert cycle < written - RESULT_LATENCY + 3, \
                        f"span read of M16 {entry} at {cycle} after its overwrite at {written}"
        loads = sorted((cycle, name) for cycle, name, fields in engine.commands
                       if fields["operation"] == "fixed" and fields["destination"] == SPAN_BUS)
        for cycle, value in self.bus_ops:
            current = None
            for issued, name in loads:
                if issued <= cycle:
                    current = name
            assert current == value, f"span bus at {cycle} is {current}, not {value}"


def span_chain(engine):
    """Span decisions of section 7.4, as model/nsp_model.py span_decisions.

    Column j forms the pivot of M16 without lambda, the coefficients of user
    j on the earlier users and their squares, and from both the threshold
    f'_j in F8+j. F16 holds the cap, F17 the pivot and its root, F18 the
    allowance and margin, F19 the cap margin. A zero cap keeps every user
    that is present.
    """
    span = engine.span
    span.gram_written = len(engine.gram_writes)
    source_pivot = engine.lanes * (engine.slots + 1)
    source_squares = source_pivot + 1
    for j in range(8):
        earlier = list(range(j))

        # pivot row
        steps = earlier or [None]
        for index, k in enumerate(steps):
            span.op(engine, f"S.{j}.pivot", "PIVOT", first=index == 0, last=index == len(steps) - 1,
                    e=None if k is None else (j, k), b=None if k is None else (j, k),
                    m=(j, j) if index == 0 else None)
        pivot_read = span.last + ACC_LATENCY
        span.acc_free[0] = pivot_read
        engine.values[f"S.{j}.acc"] = pivot_read
        engine.command(f"S.{j}.p", "convert", "F17", source=source_pivot, immediate=-16,
                       after=[f"S.{j}.acc"] + ([f"S.{j - 1}.fixed"] if j else []))
        span.acc_free[0] = max(span.acc_free[0], engine.values[f"S.{j}.p"] - LATENCY["convert"])

        # numerators of column j
        for i in range(j + 1, 8):
            for index, k in enumerate(steps):
                span.op(engine, f"S.{j}.chol", "CHOL", first=index == 0, last=index == len(steps) - 1,
                        e=None if k is None else (j, k), b=None if k is None else (i, k),
                        m=(i, j) if index == 0 else None, write=(i, j) if index == len(steps) - 1 else None)

        # coefficients of user j and their squares
        for column in earlier:
            terms = list(range(column, j))
            for index, i in enumerate(terms):
                span.op(engine, f"S.{j}.coef", "COEF", first=index == 0, last=index == len(terms) - 1,
                        e=(j, i), b=(i, column), write=(j, column) if index == len(terms) - 1 else None)
        for column in earlier:
            span.op(engine, f"S.{j}.square", "SQUARE", first=column == 0, last=column == j - 1, b=(j, column),
                    accumulator=1)

        # decision
        if earlier:
            engine.values[f"S.{j}.sq"] = span.last + ACC_LATENCY
            engine.command(f"S.{j}.q", "convert", "F18", source=source_squares, immediate=-15,
                           after=[f"S.{j}.sq"])
            span.acc_free[1] = engine.values[f"S.{j}.q"] - LATENCY["convert"]
            engine.command(f"S.{j}.a", "add", "F18", f"S.{j}.q", "one")
            engine.command(f"S.{j}.b", "max", "F18", f"S.{j}.a", f"G.floor.{j}")
        else:
            engine.command(f"S.{j}.b", "max", "F18", "one", f"G.floor.{j}")
        engine.command(f"S.{j}.m", "sub", "F18", f"S.{j}.p", f"S.{j}.b")
        engine.command(f"S.{j}.c", "sub", "F19", f"S.{j}.p", "G.cap")
        engine.command(f"S.{j}.z", "pick", "F19", f"S.{j}.c", f"G.floor.{j}", "G.cap")
        engine.command(f"S.{j}.k", "pick", "F19", f"S.{j}.z", f"S.{j}.m", f"S.{j}.z")
        engine.command(f"S.{j}.d", "scale", f"F{8 + j}", f"G.floor.{j}", "izero", immediate=SPAN_DROP_LOG2,
                       after=[f"S.{j}.b", f"S.{j}.z"])
        engine.command(f"S.{j}.t", "pick", f"F{8 + j}", "zero", f"S.{j}.d", f"S.{j}.k")
        if j == 7:
            break

        # column j of L16 and row j of T16
        engine.command(f"S.{j}.r", "rsqrt", "F17", f"S.{j}.p", after=[f"S.{j}.m", f"S.{j}.c"])
        engine.command(f"S.{j}.fixed", "fixed", SPAN_BUS, f"S.{j}.r", third=f"S.{j}.m", flags=FLAG_ZERO,
                       after=[f"S.{j}.k"])
        for i in range(j + 1, 8):
            span.op(engine, f"S.{j}.scale", "SCALE", b=(i, j), write=(i, j), bus=f"S.{j}.fixed")
        span.op(engine, f"S.{j}.diag", "DIAG", write=(j, j), bus=f"S.{j}.fixed")
        for column in earlier:
            span.op(engine, f"S.{j}.row", "ROW", b=(j, column), write=(j, column), bus=f"S.{j}.fixed")


# ----------------------------------------------------------------------------
# Row passes
# ----------------------------------------------------------------------------

def capture_request(write_ops, stride, read_residues):
    """Write request one cycle after a capture inside every O window, off the reads."""
    low = max(op + RESULT_LATENCY for op in write_ops)
    high = min(op + stride + RESULT_LATENCY - 1 for op in write_ops)
    for capture in range(low, high + 1):
        if (capture + 1) % stride not in read_residues:
            return capture + 1
    raise Infeasible("no write slot")


def row_pass(engine, start, rows, stride, reads, op_positions, write=None, feedback=None, needs=None,
             provides_last=None, beats=False, bus=None):
    """A pass over rows, stride cycles a row, reads and ops at fixed offsets.

    reads: (memory, address function, offset) issued in every row.
    op_positions: positions (0 .. stride-1) of the ops of the row itself.
    write: (memory, address function, positions whose O registers form the word).
    feedback: (positions, delay) of ops on the O registers of row j, issued
    in row j + delay.
    """
    plan = new_plan()
    plan["start"] = start
    plan["bus"] = bus
    residues = {memory: set() for memory in MEMORIES}
    for memory, address, offset in reads:
        residues[memory].add((start + offset) % stride)
    for index, row in enumerate(rows):
        base = start + index * stride
        for memory, address, offset in reads:
            plan["access"].append((base + offset, memory, address(row), "read"))
        operand = base + READ_LATENCY
        plan["ops"].extend(operand + position for position in op_positions)
        if write is not None:
            memory, address, positions = write
            request = capture_request([operand + position for position in positions], stride, residues[memory])
            plan["access"].append((request, memory, address(row), "write"))
        if beats:
            plan["beats"].extend(operand + position + RESULT_LATENCY for position in op_positions)
    if feedback is not None:
        positions, delay = feedback
        for index in range(len(rows)):
            operand = start + (index + delay) * stride + READ_LATENCY
            plan["ops"].extend(operand + position for position in positions)
    if needs:
        for offset, name in needs:
            plan["needs"].append((start + offset, name))
    plan["last"] = max(plan["ops"])
    if provides_last:
        for name, latency in provides_last.items():
            plan["provides"][name] = plan["last"] + latency
    return plan


def step_pass(engine, name, step_slots, step_reads, needs=None, gram_writes=None, provides=None, bus=None,
              earliest=None):
    """Consecutive SIMD steps with no memory traffic; step s uses step_slots[s] slots.

    step_reads[s] lists the Gram entries that step s reads, gram_writes[s]
    those it writes (readable RESULT_LATENCY after its last op).
    """
    def generate(start):
        plan = new_plan()
        plan["start"] = start - READ_LATENCY
        plan["bus"] = bus
        cycle = start
        for index, slots in enumerate(step_slots):
            ops = [cycle + position for position in range(len(slots))]
            plan["ops"].extend(ops)
            for entry in step_reads[index]:
                plan["gram_reads"].append((ops[0], entry))
            if gram_writes and gram_writes[index]:
                for entry in gram_writes[index]:
                    plan["gram_writes"].append((ops[-1] + RESULT_LATENCY, entry))
            cycle += len(slots)
        if needs:
            for value in needs:
                plan["needs"].append((start, value))
        plan["last"] = max(plan["ops"])
        if provides:
            for value, latency in provides.items():
                plan["provides"][value] = plan["last"] + latency
        return plan
    return engine.place(name, generate, earliest=engine.last_op + 1 if earliest is None else earliest)


# ----------------------------------------------------------------------------
# Scalar programs
# ----------------------------------------------------------------------------

def pivot_capture(engine, k, cycle, lane):
    engine.command(f"R2.{k}", "convert", "F5", source=engine.source_v(lane), immediate=1, earliest=cycle,
                   exact=True)
    engine.command(f"RR2.{k}", "recip", "F6", f"R2.{k}")


def reflector_chain(engine, k, source, after=()):
    """Section 7.2: d on the bus, then g kept in F9 for the pivot row."""
    if k:
        engine.command(f"F.{k}", "convert", "F4", source=source, immediate=1, reads_lanes=True,
                       earliest=engine.values[f"norm.{k}"])
    engine.command(f"P.{k}", "mul", "F7", f"F.{k}", f"R2.{k}", after=after)
    engine.command(f"Q.{k}", "rsqrt", "F8", f"P.{k}")
    engine.command(f"q.{k}", "mul", "F9", f"P.{k}", f"Q.{k}")
    engine.command(f"V.{k}", "add", "F10", f"F.{k}", f"q.{k}")
    engine.command(f"D.{k}", "rsqrt", "F11", f"V.{k}")
    engine.command(f"d.{k}", "fixed", None, f"D.{k}")
    engine.command(f"W.{k}", "add", "F14", f"R2.{k}", f"q.{k}")
    engine.command(f"Z.{k}", "mul", "F15", f"W.{k}", f"RR2.{k}")
    engine.command(f"G.{k}", "mul", "F7", f"D.{k}", f"Z.{k}")
    engine.command(f"K.{k}", "pick", "F8", "root2", "zero", f"D.{k}")
    engine.command(f"g.{k}", "pick", "F9", f"G.{k}", f"K.{k}", f"R2.{k}")


# ----------------------------------------------------------------------------
# The subband schedule
# ----------------------------------------------------------------------------

def schedule(lanes=4):
    """The schedule, with the span unit's commands kept off the cycles of every other command.

    A trial places the span commands beside the others without taking their
    cycles, and the final placement reserves the cycles that the trial gave
    the other commands.
    """
    trial = place_all(lanes, trial=True)
    reserved = {cycle for cycle, name, _ in trial.commands if not name.startswith("S.")}
    engine = place_all(lanes, reserved=reserved)
    placed = {name: cycle for cycle, name, _ in engine.commands if not name.startswith("S.")}
    for cycle, name, _ in trial.commands:
        if not name.startswith("S."):
            assert placed[name] == cycle, f"{name} moved from {cycle} to {placed[name]}"
    return engine


def place_all(lanes, trial=False, reserved=()):
    engine = Engine(lanes)
    engine.trial = trial
    engine.reserved = set(reserved)
    slots = engine.slots
    full = list(range(slots))

    def word(row):
        return row

    # phase N
    plan = engine.place("N1", lambda start: row_pass(engine, start, list(range(64)), slots,
                                                      [("cbuf", word, 0)], full))
    pivot_capture(engine, 0, min(plan["ops"]) + ACC_LATENCY, 0)
    engine.values["norm.0"] = plan["last"] + ACC_LATENCY
    engine.command("F.0", "convert", "F4", source=engine.source_acc(0), immediate=1, reads_lanes=True,
                   earliest=engine.values["norm.0"])
    block_exponent(engine, "sA", "I1", "norm.0", ["F7", "F8", "F10", "F11", "F12", "F13", "F14", "F15"], "F9")
    reflector_chain(engine, 0, engine.source_acc(0), after=["sA.neg"])

    plan = engine.place("N2", lambda start: row_pass(engine, start, list(range(64)), slots,
                                                      [("hbuf", word, 0)], full))
    engine.values["N2.acc"] = plan["last"] + ACC_LATENCY
    block_exponent(engine, "sC", "I2", "N2.acc", ["F7", "F8", "F10", "F11", "F12", "F13", "F14", "F15"], "F6")

    # phase Q
    for k in range(8):
        order = list(range(8, 64)) + [row for row in range(8) if row != k] + [k]

        def build(start, k=k, order=order):
            plan = row_pass(engine, start, order, 1, [("cbuf", word, 0)], [0],
                            needs=[(READ_LATENCY, f"d.{k}")])
            ops = plan["ops"]
            for word_index in range(8):
                last = max(ops[index] for index, row in enumerate(order) if row // 8 == word_index)
                plan["access"].append((last + RESULT_LATENCY + 1, "vbuf", 8 * k + word_index, "write"))
            plan["needs"].append((ops[-1], f"g.{k}"))
            return plan

        plan = engine.place(f"Q{k}.REF", build)
        pivot_cycle = max(plan["ops"])
        engine.bus_needs.append((plan["ops"][0], pivot_cycle - 1, f"d.{k}"))
        engine.command(f"g.{k}.fixed", "fixed", None, f"g.{k}", third=f"R2.{k}", flags=FLAG_TEST,
                       earliest=pivot_cycle, exact=True)
        engine.bus_needs.append((pivot_cycle, pivot_cycle, f"g.{k}.fixed"))
        if k == 7:
            break

        columns = list(range(k + 1, 8))
        dot_slots = engine.active_slots(columns)
        order = list(range(8, 64)) + list(range(k, 8))
        if k == 0:
            engine.command("sA.fixed", "fixed", None, second="sA.neg", flags=FLAG_INTEGER,
                           earliest=pivot_cycle + 1)
        plan = engine.place(f"Q{k}.DOT", lambda start, k=k, order=order, dot_slots=dot_slots: row_pass(
            engine, start, order, len(dot_slots),
            [("cbuf", word, 0), ("vbuf", lambda row, k=k: 8 * k + row // 8, 0)],
            list(range(len(dot_slots))), provides_last={f"t.Q{k}": RESULT_LATENCY},
            needs=[(READ_LATENCY, "sA.fixed")] if k == 0 else None,
            bus="sA.fixed" if k == 0 else None))

        update_slots = engine.active_slots(columns)
        stride = max(2, len(update_slots) + 1)
        column_position = update_slots.index((k + 1) // lanes)
        square = len(update_slots)
        delay = feedback_delay(stride, column_position, square)
        rows = list(range(k + 1, 64))
        plan = engine.place(f"Q{k}.UPD", lambda start, k=k, rows=rows, stride=stride, delay=delay,
                            update_slots=update_slots, square=square: row_pass(
            engine, start, rows, stride,
            [("cbuf", word, 0), ("vbuf", lambda row, k=k: 8 * k + row // 8, 0)],
            list(range(len(update_slots))),
            write=("cbuf", word, list(range(len(update_slots)))),
            feedback=([square], delay),
            needs=[(READ_LATENCY, f"t.Q{k}")],
            bus="sA.fixed" if k == 0 else None))
        if k == 0:
            engine.bus_needs[-1] = (plan["ops"][0], plan["start"] + READ_LATENCY + (len(rows) - 1) * stride + 1,
                                    "sA.fixed")
        first_square = plan["start"] + delay * stride + READ_LATENCY + square
        pivot_capture(engine, k + 1, first_square + ACC_LATENCY, (k + 1) % lanes)
        engine.values[f"norm.{k + 1}"] = plan["last"] + ACC_LATENCY
        reflector_chain(engine, k + 1, engine.source_acc(k + 1, 0))

    # phase P
    engine.command("sC.fixed", "fixed", None, second="sC.neg", flags=FLAG_INTEGER, earliest=engine.last_op + 1)
    engine.place("P.DOT", lambda start: row_pass(
        engine, start, list(range(64)), slots, [("hbuf", word, 0), ("vbuf", lambda row: row // 8, 0)], full,
        needs=[(READ_LATENCY, "sC.fixed")], provides_last={"t.P0": RESULT_LATENCY}, bus="sC.fixed"))
    for k in range(8):
        rows = list(range(k, 64))
        source = "hbuf" if k == 0 else "pbuf"
        if k < 7:
            engine.place(f"P{k}", lambda start, k=k, rows=rows, source=source: row_pass(
                engine, start, rows, 2 * slots,
                [(source, word, 0), ("vbuf", lambda row, k=k: 8 * k + row // 8, 0),
                 ("vbuf", lambda row, k=k: 8 * (k + 1) + max(row - 1, 0) // 8, slots)],
                full, write=("pbuf", word, full), feedback=(list(range(slots, 2 * slots)), 1),
                needs=[(READ_LATENCY, f"t.P{k}")], provides_last={f"t.P{k + 1}": RESULT_LATENCY},
                bus="sC.fixed" if k == 0 else None))
        else:
            engine.place("P7", lambda start, rows=rows: row_pass(
                engine, start, rows, max(2, slots), [("pbuf", word, 0), ("vbuf", lambda row: 56 + row // 8, 0)],
                full, write=("pbuf", word, full), needs=[(READ_LATENCY, "t.P7")]))

    # phase G
    plan = engine.place("G.D", lambda start: row_pass(engine, start, list(range(8, 64)), slots,
                                                       [("pbuf", word, 0)], full))
    engine.values["G.D.acc"] = plan["last"] + ACC_LATENCY
    diagonal = diagonal_into(engine, "G", "G.D.acc")
    largest = diagonal[-1][1]
    engine.command("G.m2sC", "iadd", "I7", "izero", "sC.neg", flags=SHIFT_TWICE, after=[largest])
    engine.command("G.lambda_s", "scale", "F4", "lambda", "G.m2sC")
    engine.command("G.total", "add", "F5", largest, "G.lambda_s")
    engine.command("G.E", "exponent", "I7", "G.total", immediate=-126, flags=FLAG_ZERO)
    engine.command("G.E14", "iadd", "I7", "G.E", "izero", immediate=-14)
    engine.command("G.g", "ilimit", "I7", "G.E14", immediate=0)
    engine.command("G.neg", "iadd", "I3", "izero", "G.g", flags=FLAG_NEGATE)
    engine.command("G.lambda_g", "scale", "F4", "G.lambda_s", "G.neg")
    engine.command("g.fixed", "fixed", None, second="G.neg", flags=FLAG_INTEGER, earliest=engine.last_op + 1)

    # floors and cap of section 7.4, the floors in the registers of r_v
    for v, (converted, _) in enumerate(diagonal):
        engine.command(f"G.floor.{v}", "scale", f"F{8 + v}", converted, "G.neg", immediate=-PIVOT_FLOOR_LOG2,
                       after=["g.fixed"])
    largest = "G.floor.0"
    for v in range(1, 8):
        engine.command(f"G.fmax.{v}", "max", "F16", largest, f"G.floor.{v}")
        largest = f"G.fmax.{v}"
    engine.command("G.cap.m", "scale", "F16", largest, "izero", immediate=PIVOT_FLOOR_LOG2 - CAP_RATIO_LOG2)
    engine.command("G.cap.l", "scale", "F7", "G.lambda_g", "izero", immediate=-CAP_RATIO_LOG2)
    engine.command("G.cap.s", "sub", "F7", "G.lambda_g", "G.cap.l")
    engine.command("G.cap", "sub", "F16", "G.cap.m", "G.cap.s")
    step_pass(engine, "G.F", [[engine.place_of(v)[1]] for v in range(8)], [[]] * 8, needs=["g.fixed"],
              gram_writes=[[(v, v)] for v in range(8)], bus="g.fixed")
    for u in range(7):
        active = engine.active_slots(list(range(u + 1, 8)))
        plan = engine.place(f"G.{u}", lambda start, active=active: row_pass(
            engine, start, list(range(8, 64)), len(active), [("pbuf", word, 0)], list(range(len(active))),
            bus="g.fixed"))
        for v in range(u + 1, 8):
            engine.gram_ready[(v, u)] = plan["last"] + RESULT_LATENCY
    span_chain(engine)

    # phase C
    cholesky(engine)

    # phase W
    engine.command("W.neg", "iadd", "I7", "izero", "w.limit", flags=FLAG_NEGATE)
    engine.command("w.fixed", "fixed", None, second="W.neg", flags=FLAG_INTEGER, earliest=engine.last_op + 1)
    engine.place("W", lambda start: row_pass(
        engine, start, list(range(8, 64)), 8 * slots, [("pbuf", word, 0)], list(range(8 * slots)),
        write=("ubuf", word, list(range(7 * slots, 8 * slots))),
        needs=[(READ_LATENCY, "w.fixed"), (READ_LATENCY, "Bprime")], bus="w.fixed"))

    # phase M
    engine.place("M.DOT", lambda start: row_pass(
        engine, start, list(range(8, 64)), slots, [("ubuf", word, 0), ("vbuf", lambda row: 56 + row // 8, 0)],
        full, provides_last={"t.M7": RESULT_LATENCY}))
    for k in range(7, 0, -1):
        rows = list(range(k, 64))
        engine.place(f"M{k}", lambda start, k=k, rows=rows: row_pass(
            engine, start, rows, 2 * slots,
            [("ubuf", word, 0), ("vbuf", lambda row, k=k: 8 * k + row // 8, 0),
             ("vbuf", lambda row, k=k: 8 * (k - 1) + max(row - 1, k - 1) // 8, slots)],
            full, write=("ubuf", word, full), feedback=(list(range(slots, 2 * slots)), 1),
            needs=[(READ_LATENCY, f"t.M{k}")], provides_last={f"t.M{k - 1}": RESULT_LATENCY}))
    engine.place("M0", lambda start: row_pass(
        engine, start, list(range(64)), max(2, slots), [("ubuf", word, 0), ("vbuf", lambda row: row // 8, 0)],
        full, needs=[(READ_LATENCY, "t.M0")], beats=True))
    if not trial:
        engine.check_commands()
        engine.check_bus()
        engine.span.check(engine)
    return engine


def block_exponent(engine, prefix, target, ready, registers, largest_register):
    """sA or sC from the eight column norms of phase N; target holds the negated value.

    The accumulators are converted first, so that the next pass can start,
    and compared afterwards.
    """
    engine.values[f"{prefix}.ready"] = engine.values[ready]
    names = []
    for element in range(8):
        engine.command(f"{prefix}.x{element}", "convert", registers[element], source=engine.source_acc(element),
                       reads_lanes=True, after=[names[-1]] if names else [f"{prefix}.ready"])
        names.append(f"{prefix}.x{element}")
    largest = max_chain(engine, f"{prefix}.max", names, largest_register)
    engine.command(f"{prefix}.E", "exponent", "I7", largest, immediate=-126, flags=FLAG_ZERO)
    engine.command(f"{prefix}.E27", "iadd", "I7", f"{prefix}.E", "izero", immediate=-27)
    engine.command(f"{prefix}.half", "iadd", "I7", "izero", f"{prefix}.E27", flags=SHIFT_HALF)
    engine.command(f"{prefix}.low", "ilimit", "I7", f"{prefix}.half", immediate=-13)
    engine.command(f"{prefix}.high", "ilimit", "I7", f"{prefix}.low", immediate=5, flags=FLAG_MINIMUM)
    engine.command(f"{prefix}.neg", "iadd", target, "izero", f"{prefix}.high", flags=FLAG_NEGATE)


def diagonal_into(engine, prefix, ready):
    """Converts accumulator v into F8+v and keeps the running maximum in F6.

    Returns (converted, running maximum) for every v.
    """
    engine.values[f"{prefix}.ready"] = engine.values[ready]
    previous = None
    names = []
    for element in range(8):
        converted = f"{prefix}.x{element}"
        engine.command(converted, "convert", f"F{8 + element}", source=engine.source_acc(element),
                       reads_lanes=True, after=[previous] if previous else [f"{prefix}.ready"])
        if previous is None:
            previous = converted
        else:
            engine.command(f"{prefix}.m{element}", "max", "F6", previous, converted)
            previous = f"{prefix}.m{element}"
        names.append((converted, previous))
    return names


def feedback_delay(stride, column_position, square_position):
    """Rows between an update and the square of its result."""
    for delay in range(1, 8):
        issue = delay * stride + square_position
        if column_position + RESULT_LATENCY <= issue <= column_position + stride + RESULT_LATENCY - 1:
            return delay
    raise RuntimeError("no square slot")


# ----------------------------------------------------------------------------
# Phase C
# ----------------------------------------------------------------------------

def slots_of(engine, indices):
    return engine.active_slots(indices) or [0]


def accumulators_into(engine, prefix, ready, first_register=8):
    """Converts the accumulator of every index v into F8..F15."""
    engine.values[f"{prefix}.ready"] = engine.values[ready]
    names = []
    for v in range(8):
        engine.command(f"{prefix}.x{v}", "convert", f"F{first_register + v}", source=engine.source_acc(v),
                       reads_lanes=True, after=[names[-1]] if names else [f"{prefix}.ready"])
        names.append(f"{prefix}.x{v}")
    return names


def add_chain(engine, prefix, names, destination):
    previous = names[0]
    for index, name in enumerate(names[1:], start=1):
        engine.command(f"{prefix}.a{index}", "add", destination, previous, name)
        previous = f"{prefix}.a{index}"
    return previous


def max_chain(engine, prefix, names, destination):
    previous = names[0]
    for index, name in enumerate(names[1:], start=1):
        engine.command(f"{prefix}.m{index}", "max", destination, previous, name)
        previous = f"{prefix}.m{index}"
    return previous


def cholesky(engine):
    users = list(range(8))
    lanes = engine.lanes
    for j in users:
        rows = list(range(j, 8))
        active = slots_of(engine, rows)
        reads = [[(row, j) for row in rows]] + [[(j, k)] + [(row, k) for row in rows] for k in range(j)]
        plan = step_pass(engine, f"C.{j}", [active] * (j + 1), reads)
        engine.values[f"pivot.{j}"] = plan["last"] + ACC_LATENCY
        engine.command(f"p.{j}", "convert", "F5", source=engine.source_acc(j), immediate=-16, reads_lanes=True,
                       earliest=engine.values[f"pivot.{j}"])
        engine.command(f"pl.{j}", "add", "F5", f"p.{j}", "G.lambda_g")
        engine.command(f"pm.{j}", "sub", "F7", f"p.{j}", f"S.{j}.t")
        engine.command(f"rs.{j}", "rsqrt", "F5", f"pl.{j}")
        below = list(range(j + 1, 8))
        if below:
            engine.command(f"r.{j}.fixed", "fixed", None, f"rs.{j}", third=f"pm.{j}", flags=FLAG_ZERO)
        engine.command(f"r.{j}", "pick", f"F{8 + j}", f"rs.{j}", "zero", f"pm.{j}")
        if below:
            step_pass(engine, f"C.{j}.L", [slots_of(engine, below)], [[]], needs=[f"r.{j}.fixed"],
                      gram_writes=[[(row, j) for row in below]], bus=f"r.{j}.fixed")

    largest = max_chain(engine, "rmax", [f"r.{j}" for j in users], "F6")
    engine.command("eT", "exponent", "I4", largest, immediate=139, flags=FLAG_NEGATE | FLAG_ZERO)
    for i in users:
        engine.command(f"t.{i}", "scale", "F7", f"r.{i}", "eT", earliest=engine.last_op)
        engine.command(f"t.{i}.fixed", "fixed", None, f"t.{i}", earliest=engine.last_op + 1)
        step_pass(engine, f"C.T{i}", [[engine.place_of(i)[1]]], [[]], needs=[f"t.{i}.fixed"],
                  gram_writes=[[(i, i)]], bus=f"t.{i}.fixed")

    for i in range(1, 8):
        columns = list(range(i))
        active = slots_of(engine, columns)
        engine.command(f"ri.{i}.fixed", "fixed", None, f"r.{i}", earliest=engine.last_op + 1)
        reads = [[(i, k)] + [(k, j) for j in columns if j <= k] for k in range(i)]
        step_pass(engine, f"C.R{i}", [active] * i, reads, needs=[f"ri.{i}.fixed"],
                  provides={f"num.{i}": RESULT_LATENCY}, bus=f"ri.{i}.fixed")
        step_pass(engine, f"C.R{i}.T", [active], [[]], needs=[f"num.{i}"],
                  gram_writes=[[(i, j) for j in columns]], bus=f"ri.{i}.fixed")

    plan = step_pass(engine, "C.BD", [slots_of(engine, users)] * 8,
                     [[(k, v) for v in users if v <= k] for k in users])
    engine.values["BD.acc"] = plan["last"] + ACC_LATENCY
    names = accumulators_into(engine, "BD", "BD.acc")
    largest = max_chain(engine, "BD.max", names, "F5")
    trace = add_chain(engine, "trace", names, "F6")
    engine.command("sB.E", "exponent", "I7", largest, immediate=-126, flags=FLAG_ZERO)
    engine.command("sB.E14", "iadd", "I7", "sB.E", "izero", immediate=-14)
    engine.command("sB", "ilimit", "I5", "sB.E14", immediate=0)
    engine.command("sB.neg", "iadd", "I6", "izero", "sB", flags=FLAG_NEGATE)
    engine.command("sB.fixed", "fixed", None, second="sB.neg", flags=FLAG_INTEGER, earliest=engine.last_op + 1)
    for u in users:
        rows = list(range(u, 8))
        active = slots_of(engine, rows)
        reads = [[(k, u)] + [(k, v) for v in rows if v <= k] for k in range(u, 8)]
        step_pass(engine, f"C.B{u}", [active] * (8 - u), reads, needs=["sB.fixed"],
                  gram_writes=[[]] * (7 - u) + [[(v, u) for v in rows]], bus="sB.fixed")

    plan = step_pass(engine, "C.SL", [slots_of(engine, users)] * 8,
                     [[(v, u) for v in users if v >= u] for u in users])
    engine.values["SL.acc"] = plan["last"] + ACC_LATENCY
    names = accumulators_into(engine, "SL", "SL.acc")
    lower = add_chain(engine, "lower", names, "F7")
    plan = step_pass(engine, "C.SD", [[engine.place_of(v)[1]] for v in users], [[(v, v)] for v in users])
    engine.values["SD.acc"] = plan["last"] + ACC_LATENCY
    engine.values["SD.after"] = max(engine.values[lower], engine.values["SD.acc"])
    names = accumulators_into(engine, "SD", "SD.after")
    diagonal = add_chain(engine, "diag", names, "F5")

    engine.command("twice", "scale", "F7", lower, "izero", immediate=1)
    engine.command("sq", "sub", "F7", "twice", diagonal)
    engine.command("m2eT", "iadd", "I7", "izero", "eT", flags=FLAG_NEGATE | SHIFT_TWICE, after=["sq"])
    engine.command("trb", "scale", "F6", trace, "m2eT")
    engine.command("m4eT", "iadd", "I7", "izero", "eT", flags=FLAG_NEGATE | SHIFT_FOUR, after=["trb"])
    engine.command("sqexp", "iadd", "I7", "m4eT", "sB", flags=SHIFT_TWICE)
    engine.command("sqb", "scale", "F7", "sq", "sqexp")
    engine.command("lsq", "mul", "F7", "G.lambda_g", "sqb")
    engine.command("nu", "sub", "F6", "trb", "lsq")
    engine.command("gpos", "iadd", "I6", "izero", "G.neg", flags=FLAG_NEGATE, after=["sB.fixed"])
    engine.command("yexp", "iadd", "I6", "gpos", "sqexp", flags=FLAG_NEGATE)
    engine.command("y", "scale", "F6", "nu", "yexp")
    engine.command("ry", "rsqrt", "F8", "y")
    engine.command("k0", "scale", "F8", "ry", "izero", immediate=15)
    engine.command("w.E", "exponent", "I6", "k0", immediate=126, flags=FLAG_NEGATE | FLAG_ZERO)
    engine.command("w.limit", "ilimit", "I6", "w.E", immediate=0)
    engine.command("kappa", "scale", "F9", "k0", "w.limit")
    engine.command("kappa.fixed", "fixed", None, "kappa", earliest=engine.last_op + 1)
    steps, reads, writes = [], [], []
    for u in users:
        rows = list(range(u, 8))
        steps.append(slots_of(engine, rows))
        reads.append([(v, u) for v in rows])
        writes.append([(v, u) for v in rows])
    plan = step_pass(engine, "C.K", steps, reads, needs=["kappa.fixed"], gram_writes=writes,
                     provides={"Bprime": RESULT_LATENCY}, bus="kappa.fixed")
    for row in range(8):
        cycle = plan["start"] + 1 + row
        assert cycle not in engine.port["ubuf"]
        engine.port["ubuf"][cycle] = "C.Z"
        engine.last_write[("ubuf", row)] = cycle
        engine.events.append((cycle, "write", "ubuf", row, "C.Z"))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

PHASES = (("N", "column norms"), ("Q", "QR of A"), ("P", "projection"), ("G", "Gram matrix"),
          ("C", "Cholesky, inverse, scale"), ("W", "weights"), ("M", "map-back"))


def summary(engine):
    first_beat = min(engine.beats)
    last_beat = max(engine.beats)
    phases = {}
    for name, first, last, count, _ in engine.passes:
        key = name[0]
        low, high, ops = phases.get(key, (first, last, 0))
        phases[key] = (min(low, first), max(high, last), ops + count)
    return {"latency": first_beat + START_OFFSET + PORT_OFFSET, "first_beat": first_beat,
            "last_beat": last_beat, "busy": last_beat + 1, "phases": phases}


# ----------------------------------------------------------------------------
# Tables of nsp_sequencer
# ----------------------------------------------------------------------------

PASS_KINDS = {"NORM": 0, "REF": 1, "QDOT": 2, "QUPD": 3, "VDOT": 4, "FUSED": 5, "LAST": 6, "GRAM": 7,
              "FLUSH": 8, "CHOL": 9, "CHOLL": 10, "TDIAG": 11, "TROW": 12, "TSCALE": 13, "BDIAG": 14,
              "BCOL": 15, "SQL": 16, "SQD": 17, "KAPPA": 18, "WEIGHTS": 19}


def pass_code(name):
    """(kind, parameter, variant) of a pass name; variant 1 marks map-back or hbuf."""
    if name in ("N1", "N2", "G.D"):
        return "NORM", 0, {"N1": 0, "N2": 1, "G.D": 2}[name]
    if name[0] == "Q":
        k = int(name[1])
        return {"REF": "REF", "DOT": "QDOT", "UPD": "QUPD"}[name.split(".")[1]], k, 0
    if name in ("P.DOT", "M.DOT"):
        return "VDOT", 0, int(name[0] == "M")
    if name[0] in "PM" and name[1:].isdigit():
        k = int(name[1:])
        if (name[0] == "P" and k == 7) or (name[0] == "M" and k == 0):
            return "LAST", k, int(name[0] == "M")
        return "FUSED", k, int(name[0] == "M")
    if name == "G.F":
        return "FLUSH", 0, 0
    if name.startswith("G."):
        return "GRAM", int(name[2]), 0
    if name == "W":
        return "WEIGHTS", 0, 0
    table = {"C.BD": ("BDIAG", 0), "C.SL": ("SQL", 0), "C.SD": ("SQD", 0), "C.K": ("KAPPA", 0)}
    if name in table:
        return table[name][0], table[name][1], 0
    if name.endswith(".L"):
        return "CHOLL", int(name[2]), 0
    if name.startswith("C.T"):
        return "TDIAG", int(name[3]), 0
    if name.startswith("C.R") and name.endswith(".T"):
        return "TSCALE", int(name[3]), 0
    if name.startswith("C.R"):
        return "TROW", int(name[3]), 0
    if name.startswith("C.B"):
        return "BCOL", int(name[3]), 0
    return "CHOL", int(name[2]), 0


def rtl_tables(engine):
    lines = ["  // pass table: start cycle, kind, parameter, variant (model/schedule.py --rtl)"]
    lines.append("  function automatic logic [23:0] pass_entry(input logic [6:0] index);")
    lines.append("    case (index)")
    for index, (name, first, last, count, start) in enumerate(engine.passes):
        kind, parameter, variant = pass_code(name)
        lines.append(f"      7'd{index:<3d}: pass_entry = {{14'd{start}, 5'd{PASS_KINDS[kind]}, "
                     f"3'd{parameter}, 2'd{variant}}};  // {name}")
    lines.append("      default: pass_entry = {14'h3fff, 10'd0};")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // scalar command table: cycle, operation, destination, first, second, third,")
    lines.append("  // source, immediate, flags (model/schedule.py --rtl)")
    lines.append("  function automatic logic [56:0] command_entry(input logic [8:0] index);")
    lines.append("    case (index)")
    for index, row in enumerate(engine.encoded()):
        cycle, operation, destination, first, second, third, source, immediate, flags, name = row
        lines.append(f"      9'd{index:<3d}: command_entry = {{14'd{cycle}, 4'd{operation}, 5'd{destination}, "
                     f"5'd{first}, 5'd{second}, 5'd{third}, 5'd{source}, 10'd{immediate}, 4'd{flags}}};"
                     f"  // {name}")
    lines.append("      default: command_entry = {14'h3fff, 43'd0};")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // span unit op table: cycle, kind, first, last, product, E entry, B entry,")
    lines.append("  // write entry, M16 entry (model/schedule.py --rtl)")
    lines.append("  function automatic logic [43:0] span_entry(input logic [8:0] index);")
    lines.append("    case (index)")
    for index, row in enumerate(engine.span.encoded()):
        cycle, kind, first, last, product, e_row, e_column, b_row, b_column, w_row, w_column, m_row, m_column, \
            name = row
        lines.append(f"      9'd{index:<3d}: span_entry = {{14'd{cycle}, 3'd{kind}, 1'd{first}, 1'd{last}, "
                     f"1'd{product}, 3'd{e_row}, 3'd{e_column}, 3'd{b_row}, 3'd{b_column}, 3'd{w_row}, "
                     f"3'd{w_column}, 3'd{m_row}, 3'd{m_column}}};  // {name}")
    lines.append("      default: span_entry = {14'h3fff, 30'd0};")
    lines.append("    endcase")
    lines.append("  endfunction")
    return "\n".join(lines) + "\n"


BEGIN_MARK = "  // schedule tables begin\n"
END_MARK = "  // schedule tables end\n"


def replace_tables(text, tables):
    head, rest = text.split(BEGIN_MARK)
    _, tail = rest.split(END_MARK)
    return head + BEGIN_MARK + tables + END_MARK + tail


def update_rtl(path, tables):
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(replace_tables(text, tables))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[3, 4, 5, 6])
    parser.add_argument("--events", help="write the event list of the first lane count")
    parser.add_argument("--commands", help="write the scalar command list of the first lane count")
    parser.add_argument("--passes", action="store_true", help="print every pass of the first lane count")
    parser.add_argument("--rtl", help="write the sequencer tables of the first lane count to this file")
    parser.add_argument("--update-rtl", help="replace the tables in this sequencer source")
    arguments = parser.parse_args()
    results = {}
    for lanes in arguments.lanes:
        engine = schedule(lanes)
        results[lanes] = (engine, summary(engine))
    print("phase cycles (last op of the previous phase to last op of this one)")
    print("phase                        " + "".join(f"{'L=' + str(lanes):>9s}" for lanes in results))
    previous_end = {lanes: -1 for lanes in results}
    for key, title in PHASES:
        line = f"{key}  {title:25s}"
        for lanes, (engine, info) in results.items():
            line += f"{info['phases'][key][1] - previous_end[lanes]:9d}"
            previous_end[lanes] = info["phases"][key][1]
        print(line)
    for label, field in (("first weight beat (engine)", "first_beat"), ("engine busy cycles", "busy"),
                         ("latency L", "latency")):
        print(f"   {label:26s}" + "".join(f"{info[field]:9d}" for _, info in results.values()))
    engine = results[arguments.lanes[0]][0]
    if arguments.passes:
        for name, first, last, count, start in engine.passes:
            print(f"{name:10s} start {start:6d} first {first:6d} last {last:6d} ops {count:5d}")
    if arguments.events:
        with open(arguments.events, "w") as handle:
            handle.write(f"# generated by model/schedule.py --lanes {arguments.lanes[0]}\n")
            for event in sorted(engine.events, key=lambda item: item[0]):
                handle.write(" ".join(str(part) for part in event) + "\n")
    if arguments.rtl:
        with open(arguments.rtl, "w") as handle:
            handle.write(rtl_tables(engine))
    if arguments.update_rtl:
        update_rtl(arguments.update_rtl, rtl_tables(engine))
    if arguments.commands:
        with open(arguments.commands, "w") as handle:
            handle.write(f"# generated by model/schedule.py --lanes {arguments.lanes[0]}: "
                         "cycle operation destination first second third source immediate flags name\n")
            for row in engine.encoded():
                handle.write(" ".join(str(part) for part in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
