#!/usr/bin/env python3
"""Match tile: operation list, modulo schedule, register allocation and schedule ROM."""

import argparse
import heapq
import math
import random
import sys
from pathlib import Path

LANE_RANGE = range(6, 11)
OPERATION_COUNT = 141
OUTPUT_FILE = Path("rtl/tile/tile_schedule_pkg.sv")

# Cycles from an issue to the cycle in which the value can be read
LANE_RESULT = 4
RECIP_RESULT = 8
RECIP_SINGULAR = 2

# A lane reads the addend c two cycles after the factors; the addend can also be the
# lane's own result of the operation issued one cycle before
ADDEND_READ = 2

# The top needs 8 cycles from a release to a full input register again. A release
# in phase II - 10 or earlier has the next pair waiting in phase II - 1, so it
# starts at the next slot boundary.
RELEASE_LEAD = 10

T1 = {"A": 1638, "B": -1638}
T3 = {"A": 819, "B": -819}
CONSTANTS = [T1["A"], T1["B"], T3["A"], T3["B"], 1]
CONSTANT_NAME = {value: "#%d" % index for index, value in enumerate(CONSTANTS)}

# Source numbering shared with tile_schedule_pkg
MAX_LANES = 10
SOURCE_INPUT = 0
SOURCE_CONSTANT = 40
SOURCE_LANE = 45
SOURCE_RECIP = SOURCE_LANE + MAX_LANES
SOURCE_REGISTER = SOURCE_RECIP + 1
MAX_PORTS = 3 * MAX_LANES + 7


def port_recip(lanes):
    return 3 * lanes


def port_out(lanes):
    return 3 * lanes + 1

INPUT_NAMES = (["a%d" % i for i in range(5)] + ["cA%d" % k for k in range(15)]
               + ["b%d" % i for i in range(5)] + ["cB%d" % k for k in range(15)])
INPUT_INDEX = {name: index for index, name in enumerate(INPUT_NAMES)}


# Arithmetic of the specification

def rnd(x, s):
    if s == 0:
        return x
    half = 1 << (s - 1)
    return (x + half) >> s if x >= 0 else -((-x + half) >> s)


def sat20(v):
    return max(-524288, min(524287, v))


SEED = [(2 * 8388608 + (129 + 2 * n)) // (2 * (129 + 2 * n)) for n in range(64)]


def recip(d):
    singular = d <= 32
    if singular:
        d = 33
    p = d.bit_length() - 1
    m = (d << 15) >> p
    x0 = SEED[(m >> 9) & 63]
    t = m * x0
    e = rnd((1 << 32) - t, 16)
    x1 = rnd(x0 * e, 15)
    inv = rnd(x1, p - 8) if p >= 8 else min(x1 << (8 - p), 524287)
    return inv, singular


def lane_op(subtract, c, x1, x2, s):
    product = rnd(x1 * x2, s)
    return sat20(c - product if subtract else c + product)


def cov_index(i, j):
    i, j = min(i, j), max(i, j)
    return 5 * i - i * (i - 1) // 2 + (j - i)


# Operation list

class Operation:
    def __init__(self, name, subtract, c, x1, x2, shift):
        self.name = name
        self.subtract = subtract
        self.c = c
        self.x1 = x1
        self.x2 = x2
        self.shift = shift

    def operands(self):
        return [("c", self.c), ("x1", self.x1), ("x2", self.x2)]


class Program:
    def __init__(self):
        self.operations = []
        self.recips = []
        self.pivots = []
        self.chi = None
        self.params = []
        self.producer = {name: ("input", index) for name, index in INPUT_INDEX.items()}

    def op(self, name, subtract, c, x1, x2, shift=12):
        if isinstance(x2, int):
            x2 = CONSTANT_NAME[x2]
        operation = Operation(name, subtract, c, x1, x2, shift)
        self.operations.append(operation)
        self.producer[name] = ("op", operation)
        return name

    def recip(self, name, pivot):
        self.recips.append((name, pivot))
        self.pivots.append(pivot)
        self.producer[name] = ("recip", len(self.recips) - 1)
        return name


def build_program():
    program = Program()
    op = program.op

    transported = {}
    for side in "AB":
        def cin(i, j, side=side):
            return "c%s%d" % (side, cov_index(i, j))
        g = {}
        for j in range(0, 5):
            g[0, j] = op("G%s0%d" % (side, j), False, cin(0, j), cin(2, j), T1[side])
        for j in range(1, 5):
            g[1, j] = op("G%s1%d" % (side, j), False, cin(1, j), cin(3, j), T1[side])
        for j in range(2, 5):
            g[2, j] = op("G%s2%d" % (side, j), False, cin(2, j), cin(4, j), T3[side])
        cp = {}
        cp[0, 0] = op("C%s00" % side, False, g[0, 0], g[0, 2], T1[side])
        cp[0, 1] = op("C%s01" % side, False, g[0, 1], g[0, 3], T1[side])
        cp[1, 1] = op("C%s11" % side, False, g[1, 1], g[1, 3], T1[side])
        for i in range(3):
            cp[i, 2] = op("C%s%d2" % (side, i), False, g[i, 2], g[i, 4], T3[side])
        for i in range(3):
            for j in (3, 4):
                cp[i, j] = g[i, j]
        cp[3, 3] = cin(3, 3)
        cp[3, 4] = cin(3, 4)
        cp[4, 4] = cin(4, 4)
        transported[side] = cp

    def ca(i, j):
        return transported["A"][min(i, j), max(i, j)]

    total = {}
    for i in range(5):
        for j in range(i, 5):
            total[i, j] = op("S%d%d" % (i, j), False, transported["A"][i, j],
                             transported["B"][i, j], 1, 0)
    residual = [op("r%d" % i, True, "a%d" % i, "b%d" % i, 1, 0) for i in range(5)]

    def s(i, j):
        return total[min(i, j), max(i, j)]

    w = {}
    lower = {}
    inv = []
    for j in range(5):
        d = s(j, j)
        for k in range(j):
            d = op("D%d_%d" % (j, k), True, d, w[j, k], lower[j, k])
        inv.append(program.recip("inv%d" % j, d))
        for i in range(j + 1, 5):
            value = s(j, i)
            for k in range(j):
                value = op("W%d%d_%d" % (i, j, k), True, value, w[i, k], lower[j, k])
            w[i, j] = value
            lower[i, j] = op("L%d%d" % (i, j), False, None, value, inv[j])

    z = [residual[0]]
    for i in range(1, 5):
        value = residual[i]
        for k in range(i):
            value = op("z%d_%d" % (i, k), True, value, lower[i, k], z[k])
        z.append(value)
    u = [op("u%d" % i, False, None, z[i], inv[i]) for i in range(5)]
    chi = None
    for i in range(5):
        chi = op("chi%d" % i, False, chi, u[i], z[i])
    program.chi = chi

    y = [None] * 5
    y[4] = u[4]
    for i in range(3, -1, -1):
        value = u[i]
        for k in range(i + 1, 5):
            value = op("y%d_%d" % (i, k), True, value, lower[k, i], y[k])
        y[i] = value
    for i in range(5):
        value = "a%d" % i
        for j in range(5):
            value = op("x%d_%d" % (i, j), True, value, ca(i, j), y[j])
        program.params.append(value)

    assert len(program.operations) == OPERATION_COUNT
    return program


# Pairs and the plain evaluation

def sext16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def pair_fields(pair):
    fields = list(pair["a"]) + [sext16(c) for c in pair["cA"]]
    fields += list(pair["b"]) + [sext16(c) for c in pair["cB"]]
    return fields


def evaluate(program, pair, gate):
    values = dict(zip(INPUT_NAMES, pair_fields(pair)))
    for index, value in enumerate(CONSTANTS):
        values["#%d" % index] = value
    singular = False
    recip_of = {pivot: name for name, pivot in program.recips}
    for operation in program.operations:
        c = values[operation.c] if operation.c else 0
        values[operation.name] = lane_op(operation.subtract, c, values[operation.x1],
                                         values[operation.x2], operation.shift)
        if operation.name in recip_of:
            inv, flag = recip(values[operation.name])
            values[recip_of[operation.name]] = inv
            singular |= flag
    for name, pivot in program.recips:
        if name not in values:
            inv, flag = recip(values[pivot])
            values[name] = inv
            singular |= flag
    chi = values[program.chi]
    assert chi >= 0
    chi16 = 65535 if singular else min(chi, 65535)
    params = [values[name] for name in program.params]
    return {"ia": pair["ia"], "ib": pair["ib"], "chi16": chi16,
            "under": int(chi16 < gate), "x": params, "chi": chi, "singular": singular}


def random_pair(rng, kind):
    def params(scale):
        return [rng.randint(-scale, scale - 1) for _ in range(5)]

    def covariance(diag_low, diag_high, off):
        values = []
        for i in range(5):
            for j in range(i, 5):
                values.append(rng.randint(diag_low, diag_high) if i == j
                              else rng.randint(-off, off))
        return [v & 0xFFFF for v in values]

    if kind == "typical":
        pair = {"a": params(4000), "b": params(4000),
                "cA": covariance(200, 4000, 300), "cB": covariance(200, 4000, 300)}
    elif kind == "close":
        a = params(200000)
        pair = {"a": a, "b": [v + rng.randint(-300, 300) for v in a],
                "cA": covariance(300, 6000, 400), "cB": covariance(300, 6000, 400)}
    elif kind == "wide":
        pair = {"a": params(524288), "b": params(524288),
                "cA": [rng.randint(0, 0xFFFF) for _ in range(15)],
                "cB": [rng.randint(0, 0xFFFF) for _ in range(15)]}
    elif kind == "extreme":
        edge = [-524288, 524287, 0, -1, 1]
        cov_edge = [0x7FFF, 0x8000, 0, 0xFFFF, 1]
        pair = {"a": [rng.choice(edge) for _ in range(5)], "b": [rng.choice(edge) for _ in range(5)],
                "cA": [rng.choice(cov_edge) for _ in range(15)],
                "cB": [rng.choice(cov_edge) for _ in range(15)]}
    elif kind == "saturated":
        pair = {"a": params(524288), "b": params(524288),
                "cA": covariance(20000, 32767, 32767), "cB": covariance(20000, 32767, 32767)}
    elif kind == "zero":
        pair = {"a": params(1000), "b": params(1000), "cA": [0] * 15, "cB": [0] * 15}
    else:
        pair = {"a": params(100000), "b": params(100000),
                "cA": covariance(33, 3000, 60), "cB": covariance(0, 40, 20)}
    pair["ia"] = rng.randint(0, 255)
    pair["ib"] = rng.randint(0, 255)
    return pair


PAIR_KINDS = ["close", "typical", "close", "wide", "close", "extreme", "saturated", "close", "zero",
              "small"]


def review_pair():
    # Two positive-definite blocks whose 16-bit sum saturates into a negative pivot
    covariance_a = [0] * 15
    covariance_b = [0] * 15
    for k, value in ((cov_index(0, 0), 32000), (cov_index(0, 1), 20000), (cov_index(1, 1), 14000)):
        covariance_a[k] = value
    for k, value in ((cov_index(0, 0), 32000), (cov_index(0, 1), 10000), (cov_index(1, 1), 4000)):
        covariance_b[k] = value
    for i in range(2, 5):
        covariance_a[cov_index(i, i)] = 1000
        covariance_b[cov_index(i, i)] = 1000
    return {"a": [10, 20, 30, 40, 50], "b": [0] * 5, "cA": covariance_a, "cB": covariance_b,
            "ia": 1, "ib": 2}


# Modulo schedule

class Schedule:
    def __init__(self, lanes):
        self.lanes = lanes
        self.ii = math.ceil(OPERATION_COUNT / lanes)
        self.release_limit = self.ii - RELEASE_LEAD
        self.release_phase = None
        self.time = {}
        self.lane = {}
        self.recip_time = {}
        self.out_time = None


def available(program, schedule, value):
    kind, item = program.producer[value]
    if kind == "input":
        return 0
    if kind == "op":
        return schedule.time[value] + LANE_RESULT
    return schedule.recip_time[value] + RECIP_RESULT


def is_constant(value):
    return value is not None and value.startswith("#")


def produced(program, value):
    return value is not None and not is_constant(value) and program.producer[value][0] != "input"


def reads_pair(program, operation):
    """True for an operation whose operands all come from the pair or are constants."""
    return all(value is None or is_constant(value) or program.producer[value][0] == "input"
               for _, value in operation.operands())


def release_phase(program, schedule):
    """The last cycle up to the release limit in which an operation reads a pair field. Later
    reads of pair fields take copies that the store loads in this cycle."""
    cycles = [0]
    for operation in program.operations:
        t = schedule.time[operation.name]
        for slot, value in operation.operands():
            if value is not None and not is_constant(value) and program.producer[value][0] == "input":
                cycle = t + ADDEND_READ if slot == "c" else t
                if cycle <= schedule.release_limit:
                    cycles.append(cycle)
    return max(cycles)


def compute_heights(program):
    uses = {}
    for operation in program.operations:
        for slot, value in operation.operands():
            if produced(program, value):
                uses.setdefault(value, []).append((operation.name, slot))
    for name, pivot in program.recips:
        uses.setdefault(pivot, []).append((name, "recip"))
    outputs = set(program.params) | {program.chi}
    height = {}

    def visit(name):
        if name in height:
            return height[name]
        best = LANE_RESULT if name in outputs else 0
        recip_made = program.producer[name][0] == "recip"
        step_x = RECIP_RESULT if recip_made else LANE_RESULT
        step_c = RECIP_RESULT - ADDEND_READ if recip_made else 1
        for consumer, slot in uses.get(name, []):
            step = step_c if slot == "c" else step_x
            best = max(best, step + visit(consumer))
        height[name] = best
        return best

    for operation in program.operations:
        visit(operation.name)
    for name, _ in program.recips:
        visit(name)
    return height


def make_schedule(program, lanes, rng, in_place, budget=20000):
    """Iterative modulo scheduling: each node goes to its earliest cycle, and a node of
    higher priority may take the slot of a lower one, which is then placed again. With
    in_place, the operations on pair fields only must read them before the release limit;
    otherwise those reading later take copies from the store."""
    schedule = Schedule(lanes)
    ii = schedule.ii
    height = compute_heights(program)
    nodes = {operation.name: operation for operation in program.operations}
    recip_pivot = dict(program.recips)
    predecessors = {}
    successors = {}
    for name, operation in nodes.items():
        predecessors[name] = [(slot, v) for slot, v in operation.operands() if produced(program, v)]
    for name, pivot in program.recips:
        predecessors[name] = [("recip", pivot)]
    for name, edges in predecessors.items():
        for _, value in edges:
            successors.setdefault(value, []).append(name)

    # Priority by slack against the critical path, then by the earliest start
    asap = {}

    def visit(name):
        if name not in asap:
            best = 0
            for slot, value in predecessors[name]:
                recip_made = program.producer[value][0] == "recip"
                if slot == "c":
                    step = RECIP_RESULT - ADDEND_READ if recip_made else 1
                else:
                    step = RECIP_RESULT if recip_made else LANE_RESULT
                best = max(best, visit(value) + step)
            asap[name] = best
        return asap[name]

    for name in predecessors:
        visit(name)
    length = max(asap[name] + height[name] for name in predecessors)
    rank = {name: -(length - asap[name] - height[name]) - asap[name] / 1000 + rng.random() * 0.0009
            for name in predecessors}
    # Operations on pair fields read the input register in place, so they must
    # issue early enough for the register to be released in time
    deadline = {}
    for operation in program.operations:
        if in_place and reads_pair(program, operation):
            addend = operation.c is not None and not is_constant(operation.c)
            deadline[operation.name] = schedule.release_limit - (ADDEND_READ if addend else 0)

    lane_owner = {}
    recip_owner = {}
    time = schedule.time
    lane_of = schedule.lane
    recip_time = schedule.recip_time

    def placed(name):
        return name in time or name in recip_time

    def start_of(name):
        return time[name] if name in time else recip_time[name]

    def satisfied(name, t, lane):
        for slot, value in predecessors[name]:
            if not placed(value):
                continue
            tp = start_of(value)
            if program.producer[value][0] == "recip":
                need = tp + (RECIP_RESULT - ADDEND_READ if slot == "c" else RECIP_RESULT)
                if t < need:
                    return False
            elif slot == "c":
                if not (t >= tp + LANE_RESULT - ADDEND_READ or (t == tp + 1 and lane == lane_of[value])):
                    return False
            elif t < tp + LANE_RESULT:
                return False
        return True

    def earliest(name):
        best = 0
        for slot, value in predecessors[name]:
            if not placed(value):
                continue
            tp = start_of(value)
            if program.producer[value][0] == "recip":
                best = max(best, tp + (RECIP_RESULT - ADDEND_READ if slot == "c" else RECIP_RESULT))
            elif slot == "c":
                best = max(best, tp + 1)
            else:
                best = max(best, tp + LANE_RESULT)
        return best

    def remove(name):
        if name in time:
            del lane_owner[time[name] % ii, lane_of[name]]
            del time[name]
            del lane_of[name]
        else:
            del recip_owner[recip_time[name] % ii]
            del recip_time[name]

    queue = [(-rank[name], name) for name in predecessors]
    heapq.heapify(queue)
    while queue:
        budget -= 1
        if budget < 0:
            raise Fault("no modulo schedule found for LANES %d" % lanes)
        _, name = heapq.heappop(queue)
        if placed(name):
            continue
        t = earliest(name)
        evicted = []
        while True:
            if name in recip_pivot:
                occupant = recip_owner.get(t % ii)
                if occupant is None or rank[occupant] < rank[name]:
                    if occupant is not None:
                        remove(occupant)
                        evicted.append(occupant)
                    recip_owner[t % ii] = name
                    recip_time[name] = t
                    break
            else:
                lanes_ok = [l for l in range(lanes) if satisfied(name, t, l)]
                free = [l for l in lanes_ok if (t % ii, l) not in lane_owner]
                if free:
                    ahead = [l for l in free if ((t + 1) % ii, l) not in lane_owner]
                    lane = rng.choice(ahead or free)
                else:
                    # An operation with a deadline is never pushed out by one without, and
                    # at its deadline it takes the latest slot held by one without
                    weaker = [l for l in lanes_ok if rank[lane_owner[t % ii, l]] < rank[name]
                              and (name in deadline or lane_owner[t % ii, l] not in deadline)]
                    if not weaker and t == deadline.get(name):
                        for latest in range(t, earliest(name) - 1, -1):
                            weaker = [l for l in range(lanes) if satisfied(name, latest, l)
                                      and lane_owner.get((latest % ii, l), name) not in deadline]
                            if weaker:
                                t = latest
                                break
                        else:
                            raise Fault("LANES %d: no slot for %s before the input register is "
                                        "released" % (lanes, name))
                    lane = min(weaker, key=lambda l: rank[lane_owner[t % ii, l]]) if weaker else None
                    if lane is not None:
                        occupant = lane_owner[t % ii, lane]
                        remove(occupant)
                        evicted.append(occupant)
                if lane is not None:
                    lane_owner[t % ii, lane] = name
                    time[name] = t
                    lane_of[name] = lane
                    break
            t += 1
        for successor in successors.get(name, []):
            if placed(successor):
                lane = lane_of.get(successor)
                if not satisfied(successor, start_of(successor), lane):
                    remove(successor)
                    evicted.append(successor)
        for other in evicted:
            heapq.heappush(queue, (-rank[other], other))
    schedule.out_time = max(available(program, schedule, v) for v in program.params + [program.chi])
    return schedule


# Register allocation

class Read:
    def __init__(self, value, cycle, port):
        self.value = value
        self.cycle = cycle
        self.port = port
        self.source = None


class Machine:
    """Everything the RTL takes from the generated package, plus what the check needs."""


def collect_reads(program, schedule):
    reads = []
    for operation in program.operations:
        t = schedule.time[operation.name]
        lane = schedule.lane[operation.name]
        for slot, offset in (("x1", 0), ("x2", 1)):
            reads.append(Read(getattr(operation, slot), t, 3 * lane + offset))
        if operation.c is not None:
            producer = program.producer[operation.c]
            forward = (producer[0] == "op" and schedule.time[operation.c] == t - 1
                       and schedule.lane[operation.c] == lane)
            if not forward:
                reads.append(Read(operation.c, t + ADDEND_READ, 3 * lane + 2))
    for name, pivot in program.recips:
        reads.append(Read(pivot, schedule.recip_time[name], port_recip(schedule.lanes)))
    for index, value in enumerate([program.chi] + program.params):
        reads.append(Read(value, schedule.out_time, port_out(schedule.lanes) + index))
    return reads


def value_timing(program, schedule, value):
    """Cycle in which a value appears at its producer, first cycle it can be in a register, source id."""
    kind, item = program.producer[value]
    if kind == "op":
        lane = schedule.lane[value]
        seen = schedule.time[value] + LANE_RESULT
        return seen, seen + 1, SOURCE_LANE + lane
    if kind == "recip":
        seen = schedule.recip_time[value] + RECIP_RESULT
        return seen, seen + 1, SOURCE_RECIP
    return None, schedule.release_phase + 1, SOURCE_INPUT + item


def pack(intervals, ii):
    """Places (value, first, last) intervals on register chains; returns chains and bases."""
    chains = []
    base = {}
    for value, first, last in intervals:
        best = None
        for index, chain in enumerate(chains + [{"spans": [], "length": 0}]):
            b = -(first // ii)
            limit = max(chain["length"], 1) + 1
            while b + first // ii <= limit:
                start = b * ii + first
                end = b * ii + last
                if all(end < s or start > e for s, e in chain["spans"]):
                    length = max(chain["length"], end // ii + 1)
                    cost = (length - chain["length"], index, b)
                    if best is None or cost < best[0]:
                        best = (cost, index, b)
                    break
                b += 1
        _, index, b = best
        if index == len(chains):
            chains.append({"spans": [], "length": 0})
        chain = chains[index]
        chain["spans"].append((b * ii + first, b * ii + last))
        chain["length"] = max(chain["length"], (b * ii + last) // ii + 1)
        base[value] = (index, b)
    return chains, base


def allocate(program, schedule):
    ii = schedule.ii
    machine = Machine()
    machine.schedule = schedule
    machine.lanes = schedule.lanes
    machine.ii = ii
    schedule.release_phase = release_phase(program, schedule)
    machine.release_phase = schedule.release_phase
    machine.capture_phase = schedule.out_time % ii
    machine.out_stage = schedule.out_time // ii
    machine.stages = machine.out_stage + 1

    reads = collect_reads(program, schedule)
    stored = {}
    for read in reads:
        value = read.value
        if is_constant(value):
            read.source = SOURCE_CONSTANT + int(value[1:])
            continue
        seen, first, source = value_timing(program, schedule, value)
        if seen is not None and read.cycle == seen:
            read.source = source
        elif seen is None and read.cycle <= schedule.release_phase:
            read.source = source
        else:
            stored.setdefault(value, []).append(read)

    # Chains per producer, so that a register has one producer and at most its predecessor
    groups = {}
    for value, value_reads in stored.items():
        _, first, source = value_timing(program, schedule, value)
        last = max(read.cycle for read in value_reads)
        groups.setdefault(source, []).append((value, first, last))

    registers = []
    placement = {}
    for source in sorted(groups):
        intervals = groups[source]
        best = None
        for order in (lambda v: (v[1], v[2]), lambda v: (-(v[2] - v[1]), v[1])):
            chains, base = pack(sorted(intervals, key=order), ii)
            size = sum(chain["length"] for chain in chains)
            if best is None or size < best[0]:
                best = (size, chains, base)
        _, chains, base = best
        offsets = []
        for chain in chains:
            offsets.append(len(registers))
            for _ in range(chain["length"]):
                registers.append({"source": None, "chained": False, "load": set(), "shift": set()})
        for value, first, last in intervals:
            index, b = base[value]
            placement[value] = (offsets[index], b, first, last, source)

    for value, (offset, b, first, last, source) in placement.items():
        start = b * ii + first
        end = b * ii + last
        register = registers[offset + start // ii]
        register["source"] = source
        register["load"].add((first - 1) % ii)
        for q in range(start // ii + 1, end // ii + 1):
            registers[offset + q]["chained"] = True
            registers[offset + q]["load"].add(ii - 1)
            registers[offset + q]["shift"].add(ii - 1)
        for read in stored[value]:
            read.source = SOURCE_REGISTER + offset + (b * ii + read.cycle) // ii

    machine.registers = registers
    machine.placement = placement
    machine.reads = reads

    # Port source lists and the ROM
    machine.ports = port_out(schedule.lanes) + 6
    machine.port_sources = [[] for _ in range(machine.ports)]
    machine.select = [[None] * machine.ports for _ in range(ii)]
    for read in reads:
        sources = machine.port_sources[read.port]
        if read.source not in sources:
            sources.append(read.source)
        phase = read.cycle % ii
        machine.select[phase][read.port] = sources.index(read.source)
    machine.subtract = [[False] * MAX_LANES for _ in range(ii)]
    machine.round = [[False] * MAX_LANES for _ in range(ii)]
    machine.forward = [[False] * MAX_LANES for _ in range(ii)]
    machine.issue = [[None] * MAX_LANES for _ in range(ii)]
    for operation in program.operations:
        t = schedule.time[operation.name]
        lane = schedule.lane[operation.name]
        phase = t % ii
        machine.issue[phase][lane] = operation.name
        machine.subtract[phase][lane] = operation.subtract
        machine.round[phase][lane] = operation.shift == 12
        c = operation.c
        machine.forward[phase][lane] = bool(
            c is not None and program.producer[c][0] == "op"
            and schedule.time[c] == t - 1 and schedule.lane[c] == lane)
    machine.singular = [None] * ii
    machine.recip_issue = [None] * ii
    for name, _ in program.recips:
        t = schedule.recip_time[name]
        machine.recip_issue[t % ii] = name
        machine.singular[(t + RECIP_SINGULAR) % ii] = (t + RECIP_SINGULAR) // ii

    # Registers that load in the same phases share one clock gate
    machine.groups = []
    machine.register_group = []
    masks = {}
    for index, register in enumerate(registers):
        key = tuple(sorted(register["load"]))
        if key not in masks:
            masks[key] = len(machine.groups)
            machine.groups.append(index)
        machine.register_group.append(masks[key])
    return machine


def best_machine(program, lanes, tries, seed):
    best = None
    failures = []
    for attempt in range(tries):
        rng = random.Random(seed * 1000 + attempt)
        try:
            schedule = make_schedule(program, lanes, rng, attempt % 2 == 0)
        except Fault as fault:
            failures.append(str(fault))
            continue
        machine = allocate(program, schedule)
        score = (len(machine.registers), sum(len(s) for s in machine.port_sources), schedule.out_time)
        if best is None or score < best[0]:
            best = (score, machine)
    if best is None:
        raise Fault("LANES %d: every try failed, the first with: %s" % (lanes, failures[0]))
    return best[1]


# Checks

class Fault(Exception):
    pass


def check_rules(program, machine):
    """Static rules: operand readiness, one operation per lane and cycle, register lifetimes."""
    schedule = machine.schedule
    ii = schedule.ii
    faults = []
    used = {}
    for operation in program.operations:
        key = (schedule.time[operation.name] % ii, schedule.lane[operation.name])
        if key in used:
            faults.append("lane %d runs %s and %s in phase %d"
                          % (key[1], used[key], operation.name, key[0]))
        used[key] = operation.name
    recip_used = {}
    for name, _ in program.recips:
        phase = schedule.recip_time[name] % ii
        if phase in recip_used:
            faults.append("reciprocal runs %s and %s in phase %d" % (recip_used[phase], name, phase))
        recip_used[phase] = name

    def ready(value, cycle):
        if not produced(program, value):
            return True
        return cycle >= available(program, schedule, value)

    for operation in program.operations:
        t = schedule.time[operation.name]
        for value in (operation.x1, operation.x2):
            if not ready(value, t):
                faults.append("%s at cycle %d reads %s before it is ready" % (operation.name, t, value))
        c = operation.c
        if produced(program, c):
            forward = (program.producer[c][0] == "op" and schedule.time[c] == t - 1
                       and schedule.lane[c] == schedule.lane[operation.name])
            if not forward and not ready(c, t + ADDEND_READ):
                faults.append("%s at cycle %d reads %s before it is ready" % (operation.name, t, c))
    for name, pivot in program.recips:
        if not ready(pivot, schedule.recip_time[name]):
            faults.append("%s reads %s before it is ready" % (name, pivot))
    for value in [program.chi] + program.params:
        if not ready(value, schedule.out_time):
            faults.append("result capture reads %s before it is ready" % value)
    # Input register: read only in the pair's first slot up to the release, which
    # comes early enough for the top to refill it before the next slot boundary
    release = machine.release_phase
    uses = [read.cycle for read in machine.reads
            if read.source is not None and SOURCE_INPUT <= read.source < SOURCE_CONSTANT]
    uses += [phase for register in machine.registers
             if register["source"] is not None and SOURCE_INPUT <= register["source"] < SOURCE_CONSTANT
             for phase in register["load"] - register["shift"]]
    if release != max(uses):
        faults.append("release in phase %d, but the input register is last used in cycle %d"
                      % (release, max(uses)))
    if release > ii - RELEASE_LEAD:
        faults.append("input register released in phase %d, later than II - %d = %d"
                      % (release, RELEASE_LEAD, ii - RELEASE_LEAD))
    for read in machine.reads:
        if read.source is not None and SOURCE_INPUT <= read.source < SOURCE_CONSTANT:
            if not 0 <= read.cycle <= release:
                faults.append("%s read from the input register in cycle %d, after its release in "
                              "phase %d" % (read.value, read.cycle, release))
    for index, register in enumerate(machine.registers):
        source = register["source"]
        if source is not None and SOURCE_INPUT <= source < SOURCE_CONSTANT:
            late = sorted(phase for phase in register["load"] - register["shift"] if phase > release)
            if late:
                faults.append("register %d copies an input field in phase %d, after the release"
                              % (index, late[0]))

    # Register lifetimes: spans on one chain never overlap, and every read finds its value
    spans = {}
    for value, (offset, b, first, last, source) in machine.placement.items():
        spans.setdefault(offset, []).append((b * ii + first, b * ii + last, value))
    for offset, chain in spans.items():
        chain.sort()
        for (s1, e1, v1), (s2, e2, v2) in zip(chain, chain[1:]):
            if s2 <= e1:
                faults.append("register chain %d holds %s and %s at once" % (offset, v1, v2))
    for read in machine.reads:
        if read.source is None or read.source < SOURCE_REGISTER:
            continue
        offset, b, first, last, source = machine.placement[read.value]
        if not first <= read.cycle <= last:
            faults.append("%s read at cycle %d outside its register lifetime" % (read.value, read.cycle))
        if read.source - SOURCE_REGISTER != offset + (b * ii + read.cycle) // ii:
            faults.append("%s read from the wrong register" % read.value)
    for index, register in enumerate(machine.registers):
        if register["shift"] - {ii - 1} or register["shift"] - register["load"]:
            faults.append("register %d shifts outside the slot boundary" % index)
        if register["chained"] != bool(register["shift"]):
            faults.append("register %d is chained but never shifts" % index)
        if not register["load"]:
            faults.append("register %d never loads" % index)
    return faults


def simulate(program, machine, pairs, starts, gate):
    """Cycle-level run of the ROM and tables with pairs overlapped; returns results and faults."""
    schedule = machine.schedule
    ii = machine.ii
    lanes = machine.lanes
    faults = []
    zero = (("zero",), 0)
    pair_at = {slot: index for index, slot in enumerate(starts)}
    issue_at = {}
    for operation in program.operations:
        issue_at[schedule.time[operation.name] % ii, schedule.lane[operation.name]] = operation
    recip_at = {schedule.recip_time[name] % ii: (name, pivot) for name, pivot in program.recips}
    offsets = {operation.name: schedule.time[operation.name] for operation in program.operations}

    def owner(cycle, offset):
        start = cycle - offset
        if start % ii:
            return None
        return pair_at.get(start // ii)

    def expect(got, pair, value, where):
        if pair is None:
            return
        if value is None:
            want = ("zero",)
        elif is_constant(value):
            want = ("const", value)
        else:
            want = (pair, value)
        if got[0] != want:
            faults.append("%s: expected %s, found %s" % (where, want, got[0]))

    registers = [(("empty",), 0)] * len(machine.registers)
    lane_seen = [zero] * lanes
    lane_issue = [dict() for _ in range(lanes)]
    lane_c = [dict() for _ in range(lanes)]
    recip_out = {}
    singular_out = {}
    flags = {}
    results = {}
    last = max(starts) * ii + machine.stages * ii + ii
    for cycle in range(last):
        phase = cycle % ii
        slot = cycle // ii
        stage0 = pair_at.get(slot)
        if stage0 is not None and phase < machine.release_phase + 1:
            fields = pair_fields(pairs[stage0])
            inputs = [((stage0, name), fields[i]) for i, name in enumerate(INPUT_NAMES)]
        else:
            inputs = [(("released",), 0)] * len(INPUT_NAMES)
        recip_value = recip_out.get(cycle, (("idle",), 0))

        def source_value(source):
            if source < SOURCE_CONSTANT:
                return inputs[source - SOURCE_INPUT]
            if source < SOURCE_LANE:
                index = source - SOURCE_CONSTANT
                return (("const", "#%d" % index), CONSTANTS[index])
            if source < SOURCE_RECIP:
                return lane_seen[source - SOURCE_LANE]
            if source == SOURCE_RECIP:
                return recip_value
            return registers[source - SOURCE_REGISTER]

        def port(index):
            select = machine.select[phase][index]
            if select is None:
                return zero
            return source_value(machine.port_sources[index][select])

        new_seen = list(lane_seen)
        for lane in range(lanes):
            operation = issue_at.get((phase, lane))
            x1 = port(3 * lane)
            x2 = port(3 * lane + 1)
            control = (machine.subtract[phase][lane], machine.round[phase][lane],
                       machine.forward[phase][lane])
            pair = owner(cycle, offsets[operation.name]) if operation else None
            if operation:
                where = "lane %d cycle %d %s" % (lane, cycle, operation.name)
                expect(x1, pair, operation.x1, where + " x1")
                expect(x2, pair, operation.x2, where + " x2")
            lane_issue[lane][cycle] = (operation, pair, control, x1, x2)
            lane_c[lane][cycle - ADDEND_READ] = port(3 * lane + 2)
            issued = lane_issue[lane].pop(cycle - LANE_RESULT + 1, None)
            if issued is not None:
                operation, pair, (subtract, rounding, forward), x1, x2 = issued
                c = lane_c[lane].pop(cycle - LANE_RESULT + 1)
                if forward:
                    c = lane_seen[lane]
                if operation:
                    expect(c, pair, operation.c, "lane %d cycle %d %s c" % (lane, cycle, operation.name))
                value = lane_op(subtract, c[1], x1[1], x2[1], 12 if rounding else 0)
                tag = (pair, operation.name) if operation and pair is not None else ("garbage",)
                new_seen[lane] = (tag, value)

        d = port(port_recip(lanes))
        if phase in recip_at:
            name, pivot = recip_at[phase]
            pair = owner(cycle, schedule.recip_time[name])
            expect(d, pair, pivot, "reciprocal cycle %d %s" % (cycle, name))
            tag = (pair, name) if pair is not None else ("garbage",)
        else:
            tag = ("garbage",)
        inv, flag = recip(d[1])
        recip_out[cycle + RECIP_RESULT] = (tag, inv)
        singular_out[cycle + RECIP_SINGULAR] = flag
        stage = machine.singular[phase]
        if stage is not None:
            owner_slot = slot - stage
            flags[owner_slot] = flags.get(owner_slot, False) | singular_out.get(cycle, False)

        if phase == machine.capture_phase:
            owner_slot = slot - machine.out_stage
            pair = pair_at.get(owner_slot)
            if pair is not None:
                values = [port(port_out(lanes) + i) for i in range(6)]
                for i, value in enumerate([program.chi] + program.params):
                    expect(values[i], pair, value, "capture cycle %d" % cycle)
                chi = values[0][1]
                singular = flags.get(owner_slot, False)
                chi16 = 65535 if singular else max(0, min(chi, 65535))
                results[pair] = {"ia": pairs[pair]["ia"], "ib": pairs[pair]["ib"], "chi16": chi16,
                                 "under": int(chi16 < gate), "x": [v[1] for v in values[1:]],
                                 "chi": chi, "singular": singular}

        updated = list(registers)
        for index, register in enumerate(machine.registers):
            if phase in register["load"]:
                if register["chained"] and phase == ii - 1:
                    updated[index] = registers[index - 1]
                else:
                    updated[index] = source_value(register["source"])
        registers = updated
        lane_seen = new_seen
        if len(faults) > 20:
            break
    return results, faults


def check_machine(program, machine, seed, pair_count):
    faults = check_rules(program, machine)
    rng = random.Random(seed)
    pairs = [review_pair()] + [random_pair(rng, PAIR_KINDS[i % len(PAIR_KINDS)])
                               for i in range(pair_count - 1)]
    starts = []
    slot = 0
    for _ in pairs:
        starts.append(slot)
        slot += 1 if rng.random() < 0.75 else rng.randint(2, machine.stages + 1)
    gate = 1600
    results, sim_faults = simulate(program, machine, pairs, starts, gate)
    faults += sim_faults
    for index, pair in enumerate(pairs):
        want = evaluate(program, pair, gate)
        got = results.get(index)
        if got is None:
            faults.append("pair %d gave no result" % index)
        elif got != want:
            faults.append("pair %d: result %s, plain evaluation %s" % (index, got, want))
    return faults


def corrupt(program, machine, kind, rng):
    """Breaks one entry of a finished schedule, for seeing the check fail."""
    schedule = machine.schedule
    ii = schedule.ii
    if kind == "rom":
        choices = [(phase, port) for phase in range(ii) for port in range(machine.ports)
                   if machine.select[phase][port] is not None and len(machine.port_sources[port]) > 1]
        phase, port = rng.choice(choices)
        select = machine.select[phase][port]
        machine.select[phase][port] = (select + 1) % len(machine.port_sources[port])
        return machine, "port %d reads source %d instead of %d in phase %d" % (
            port, machine.select[phase][port], select, phase)
    if kind == "release":
        machine.release_phase -= 1
        return machine, "input register released in phase %d" % machine.release_phase
    if kind == "late":
        # An operation on pair fields moved so that it reads the input register one cycle
        # after the release limit, on a lane that is free in its new phase if there is one
        late = ii - RELEASE_LEAD + 1
        schedule.release_limit = late
        used = {(schedule.time[o.name] % ii, schedule.lane[o.name]) for o in program.operations}
        choices = []
        for operation in program.operations:
            if reads_pair(program, operation):
                t = late - ADDEND_READ if operation.c is not None else late
                choices += [(lane in used, operation.name, t, lane) for lane in range(schedule.lanes)]
        choices.sort()
        _, name, t, lane = rng.choice([choice for choice in choices if choice[0] == choices[0][0]])
        schedule.time[name] = t
        schedule.lane[name] = lane
        schedule.out_time = max(available(program, schedule, v)
                                for v in program.params + [program.chi])
        return allocate(program, schedule), "%s reads the pair in cycle %d" % (name, late)
    if kind == "early":
        candidates = []
        for operation in program.operations:
            t = schedule.time[operation.name]
            if any(produced(program, v) and available(program, schedule, v) == t
                   for v in (operation.x1, operation.x2)):
                candidates.append(operation.name)
        name = rng.choice(candidates)
        schedule.time[name] -= 1
        return allocate(program, schedule), "%s issued one cycle early" % name
    if kind == "lane":
        names = [operation.name for operation in program.operations]
        first, second = rng.sample(names, 2)
        schedule.time[second] += (schedule.time[first] - schedule.time[second]) % ii
        schedule.lane[second] = schedule.lane[first]
        schedule.out_time = max(available(program, schedule, v)
                                for v in program.params + [program.chi])
        return allocate(program, schedule), "%s put on the lane and phase of %s" % (second, first)
    # A value of a register chain moved by one slot, onto the span of another value
    spans = {}
    for value, (offset, b, first, last, source) in machine.placement.items():
        spans.setdefault(offset, []).append((b * ii + first, b * ii + last, value))
    choices = []
    for value, (offset, b, first, last, source) in machine.placement.items():
        for step in (-1, 1):
            start = (b + step) * ii + first
            end = (b + step) * ii + last
            length = sum(1 for r in range(offset, len(machine.registers))
                         if r == offset or machine.registers[r]["chained"])
            if start < 0 or end // ii >= length:
                continue
            if any(w != value and not (end < s or start > e) for s, e, w in spans[offset]):
                choices.append((value, step))
    value, step = rng.choice(sorted(choices))
    offset, b, first, last, source = machine.placement[value]
    machine.placement[value] = (offset, b + step, first, last, source)
    register = machine.registers[offset + ((b + step) * ii + first) // ii]
    register["load"].add((first - 1) % ii)
    register["source"] = source
    for q in range(((b + step) * ii + first) // ii + 1, ((b + step) * ii + last) // ii + 1):
        machine.registers[offset + q]["load"].add(ii - 1)
        machine.registers[offset + q]["shift"].add(ii - 1)
    machine.port_sources = [[] for _ in range(machine.ports)]
    machine.select = [[None] * machine.ports for _ in range(ii)]
    for read in machine.reads:
        if read.value == value and read.source is not None and read.source >= SOURCE_REGISTER:
            read.source = SOURCE_REGISTER + offset + ((b + step) * ii + read.cycle) // ii
        sources = machine.port_sources[read.port]
        if read.source not in sources:
            sources.append(read.source)
        machine.select[read.cycle % ii][read.port] = sources.index(read.source)
    return machine, "%s moved onto the register span of another value" % value


# SystemVerilog package

def sv_array(values, width=None):
    if width is None:
        return "'{" + ", ".join(str(v) for v in values) + "}"
    return "'{" + ", ".join("%d'h%x" % (width, v) for v in values) + "}"


def mask(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return value


def write_package(machines, path, command):
    max_ii = max(m.ii for m in machines.values())
    max_registers = max(len(m.registers) for m in machines.values())
    max_groups = max(len(m.groups) for m in machines.values())
    max_sources = max(len(s) for m in machines.values() for s in m.port_sources)
    order = [machines[lanes] for lanes in LANE_RANGE]
    first, last = LANE_RANGE[0], LANE_RANGE[-1]

    def pad(values, length, fill):
        return list(values) + [fill] * (length - len(values))

    def table(kind, name, size, blocks, per_line=24):
        # One flat array, one block of entries for each LANES value
        lines = ["  localparam %s %s [%s] = '{" % (kind, name, size)]
        for index, block in enumerate(blocks):
            lines.append("    // LANES %d" % (first + index))
            for start in range(0, len(block), per_line):
                chunk = ", ".join(str(v) for v in block[start:start + per_line])
                final = index == len(blocks) - 1 and start + per_line >= len(block)
                lines.append("    " + chunk + ("" if final else ","))
        lines.append("  };")
        return lines

    def hexes(values, width):
        return ["%d'h%x" % (width, v) for v in values]

    out = ["// Generated by %s; edit the script, not this file" % command,
           "package tile_schedule_pkg;", ""]
    out += ["  localparam int FIRST_LANES = %d;" % first,
            "  localparam int MAX_LANES = %d;" % MAX_LANES,
            "  localparam int MAX_II = %d;" % max_ii,
            "  localparam int MAX_REGISTERS = %d;" % max_registers,
            "  localparam int MAX_GROUPS = %d;" % max_groups,
            "  localparam int MAX_SOURCES = %d;" % max_sources,
            "  localparam int MAX_PORTS = %d;" % MAX_PORTS,
            "  localparam int INPUTS = %d;" % len(INPUT_NAMES),
            "  localparam int SOURCE_INPUT = %d;" % SOURCE_INPUT,
            "  localparam int SOURCE_CONSTANT = %d;" % SOURCE_CONSTANT,
            "  localparam int SOURCE_LANE = %d;" % SOURCE_LANE,
            "  localparam int SOURCE_RECIP = %d;" % SOURCE_RECIP,
            "  localparam int SOURCE_REGISTER = %d;" % SOURCE_REGISTER,
            "  localparam int CONSTANT_VALUE [%d] = %s;" % (len(CONSTANTS), sv_array(CONSTANTS)),
            "",
            "  // Positions in the flat tables below",
            "  function automatic int at_register(int lanes, int r);",
            "    return (lanes - FIRST_LANES) * MAX_REGISTERS + r;",
            "  endfunction",
            "",
            "  function automatic int at_group(int lanes, int g);",
            "    return (lanes - FIRST_LANES) * MAX_GROUPS + g;",
            "  endfunction",
            "",
            "  function automatic int at_source(int lanes, int p, int k);",
            "    return ((lanes - FIRST_LANES) * MAX_PORTS + p) * MAX_SOURCES + k;",
            "  endfunction",
            "",
            "  function automatic int at_phase(int lanes, int t);",
            "    return (lanes - FIRST_LANES) * MAX_II + t;",
            "  endfunction",
            "",
            "  function automatic int at_select(int lanes, int t, int p);",
            "    return ((lanes - FIRST_LANES) * MAX_II + t) * MAX_PORTS + p;",
            "  endfunction",
            ""]
    out.append("  // Slot timing")
    for name, value in (("II", lambda m: m.ii), ("STAGES", lambda m: m.stages),
                        ("OUT_STAGE", lambda m: m.out_stage),
                        ("CAPTURE_PHASE", lambda m: m.capture_phase),
                        ("RELEASE_PHASE", lambda m: m.release_phase),
                        ("PORTS", lambda m: m.ports),
                        ("REGISTERS", lambda m: len(m.registers)),
                        ("GROUPS", lambda m: len(m.groups))):
        out.append("  localparam int %s [%d:%d] = %s;" % (name, first, last,
                                                         sv_array([value(m) for m in order])))
    out.append("")
    count = len(order)
    out.append("  // Producer of each register, -1 for none")
    out += table("int", "REGISTER_SOURCE", "%d * MAX_REGISTERS" % count, [
        pad([r["source"] if r["source"] is not None else -1 for r in m.registers], max_registers, -1)
        for m in order])
    out.append("  // Registers that load from their predecessor at the slot boundary")
    out += table("logic [MAX_REGISTERS-1:0]", "REGISTER_CHAINED", "%d" % count, [
        hexes([mask([r["chained"] for r in m.registers])], max_registers) for m in order], 1)
    out.append("  // Clock gate of each register")
    out += table("int", "REGISTER_GROUP", "%d * MAX_REGISTERS" % count, [
        pad(m.register_group, max_registers, 0) for m in order])
    out.append("  // Register whose load enables each clock gate")
    out += table("int", "GROUP_LEADER", "%d * MAX_GROUPS" % count, [
        pad(m.groups, max_groups, 0) for m in order])
    out.append("  // Sources of each read port, -1 for none")
    out += table("int", "PORT_SOURCE", "%d * MAX_PORTS * MAX_SOURCES" % count, [
        [v for sources in pad(m.port_sources, MAX_PORTS, []) for v in pad(sources, max_sources, -1)]
        for m in order], max_sources)
    out.append("")

    out.append("  // ROM, one word a phase: controls of the operation each lane issues")
    for name, field in (("ROM_SUBTRACT", "subtract"), ("ROM_ROUND", "round"), ("ROM_FORWARD", "forward")):
        out += table("logic [MAX_LANES-1:0]", name, "%d * MAX_II" % count, [
            hexes(pad([mask(word) for word in getattr(m, field)], max_ii, 0), MAX_LANES) for m in order],
            12)
    out.append("  // ROM: source taken by each read port, -1 for none")
    out += table("int", "ROM_SELECT", "%d * MAX_II * MAX_PORTS" % count, [
        [-1 if v is None else v for word in pad(m.select, max_ii, [])
         for v in pad(word, MAX_PORTS, None)] for m in order], MAX_PORTS)
    out.append("  // ROM: registers that load; a chained register loads from its predecessor")
    out.append("  // in the last phase, and from its producer in any other")
    out += table("logic [MAX_REGISTERS-1:0]", "ROM_LOAD", "%d * MAX_II" % count, [
        hexes(pad([mask([phase in r["load"] for r in m.registers]) for phase in range(m.ii)],
                  max_ii, 0), max_registers) for m in order], 1)
    out.append("  // ROM: stage whose singular flag takes the reciprocal's, -1 for none")
    out += table("int", "ROM_SINGULAR", "%d * MAX_II" % count, [
        pad([-1 if v is None else v for v in m.singular], max_ii, -1) for m in order])
    out += ["", "endpackage"]
    path.write_text("\n".join(out) + "\n")


# Vectors for a quick bench of the RTL

def write_vectors(program, path, count, seed, gate):
    rng = random.Random(seed)
    pairs = [review_pair()] + [random_pair(rng, PAIR_KINDS[i % len(PAIR_KINDS)])
                               for i in range(count - 1)]
    lines = []
    for pair in pairs:
        result = evaluate(program, pair, gate)
        for side in "AB":
            params = pair["a"] if side == "A" else pair["b"]
            cov = pair["c" + side]
            index = pair["i" + side.lower()]
            word = 0
            for i, p in enumerate(params):
                word |= (p & 0xFFFFF) << (20 * i)
            for k, c in enumerate(cov):
                word |= (c & 0xFFFF) << (100 + 16 * k)
            word |= index << 340
            lines.append("%087x" % word)
        beat0 = (result["ia"] | result["ib"] << 8 | result["chi16"] << 16 | result["under"] << 32
                 | (result["x"][0] & 0xFFFFF) << 33 | (result["x"][1] & 0xFFFFF) << 53)
        beat1 = ((result["x"][2] & 0xFFFFF) | (result["x"][3] & 0xFFFFF) << 20
                 | (result["x"][4] & 0xFFFFF) << 40)
        lines.append("%087x" % beat0)
        lines.append("%087x" % beat1)
    path.write_text("\n".join(lines) + "\n")
    singular = sum(evaluate(program, p, gate)["singular"] for p in pairs)
    under = sum(evaluate(program, p, gate)["under"] for p in pairs)
    return len(pairs), singular, under


def describe(machine):
    registers = machine.registers
    chained = sum(r["chained"] for r in registers)
    both = sum(1 for r in registers if r["chained"] and r["source"] is not None
               and (r["load"] - r["shift"]))
    sources = [len(s) for s in machine.port_sources]
    return ("LANES %2d  II %2d  latency %3d  stages %d  release phase %2d  registers %3d (chained %d,"
            " two inputs %d)  gates %d  port inputs %d (max %d)"
            % (machine.lanes, machine.ii, machine.schedule.out_time + 1, machine.stages,
               machine.release_phase, len(registers), chained, both, len(machine.groups),
               sum(sources), max(sources)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="check the schedule of every LANES")
    parser.add_argument("--write", action="store_true", help="write %s" % OUTPUT_FILE)
    parser.add_argument("--lanes", type=int, choices=list(LANE_RANGE), help="one LANES value only")
    parser.add_argument("--corrupt", choices=["rom", "early", "lane", "register", "release", "late"],
                        help="break one entry before the check, which must then fail")
    parser.add_argument("--pairs", type=int, default=40, help="pairs simulated for each LANES")
    parser.add_argument("--tries", type=int, default=120, help="schedules tried for each LANES")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", type=Path, help="write pair and result vectors to this file")
    parser.add_argument("--count", type=int, default=200, help="pairs in the vector file")
    args = parser.parse_args()

    program = build_program()
    lane_values = [args.lanes] if args.lanes else list(LANE_RANGE)
    machines = {}
    failed = False
    for lanes in lane_values:
        machine = best_machine(program, lanes, args.tries, args.seed)
        note = ""
        if args.corrupt:
            machine, note = corrupt(program, machine, args.corrupt, random.Random(args.seed + lanes))
            note = "  [corrupted: %s]" % note
        machines[lanes] = machine
        print(describe(machine) + note)
        if args.check:
            faults = check_machine(program, machine, args.seed + lanes, args.pairs)
            for fault in faults[:10]:
                print("  FAULT " + fault)
            if faults:
                print("  LANES %d: %d faults" % (lanes, len(faults)))
                failed = True
            else:
                print("  LANES %d: %d pairs overlapped, all bit-exact" % (lanes, args.pairs))
    if args.write:
        if args.corrupt or args.lanes:
            sys.exit("--write needs every LANES and no --corrupt")
        write_package(machines, OUTPUT_FILE, "scripts/tile_schedule.py --write")
        print("wrote %s" % OUTPUT_FILE)
    if args.vectors:
        count, singular, under = write_vectors(program, args.vectors, args.count, args.seed, 1600)
        print("wrote %d pairs (%d singular, %d under the gate) to %s" % (count, singular, under, args.vectors))
    if args.check:
        print("CHECK FAIL" if failed else "CHECK PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
