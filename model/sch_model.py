#!/usr/bin/env python3
"""Slot-exact reference model of Lucuma-SCH at its pins, and the generator of the bench cases."""

import argparse
import math
import os
import random
import re
import sys
from collections import defaultdict

PORTS = 48
PHASES = 4
FRAME_SLOTS = 2048
FRAME_CYCLES = FRAME_SLOTS * PHASES
SWEEP_CYCLES = 400 * PHASES
DEPTH_RESET = 32
DEPTH_MASK = 0x3F
COUNTER_MIN = -128
CREDIT_MAX = 32767
CREDIT_MIN = -32768
REVISIONS = ("base", "eco")
ID_VALUE = 0x5C48
CONFIG_HEADER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "sch_config.vh")


def configured_classes():
    """URGENCY_CLASSES as the RTL is configured."""
    with open(CONFIG_HEADER) as f:
        found = re.search(r"`define\s+SCH_URGENCY_CLASSES\s+(\d+)", f.read())
    if not found:
        raise SystemExit("no SCH_URGENCY_CLASSES in %s" % CONFIG_HEADER)
    return int(found.group(1))


CLASSES = configured_classes()

# bench clocks (ring posedge q at RING_EDGE_NS + q * RING_NS)
CLK_NS = 1.25
RING_NS = 10.0
RING_EDGE_NS = 2.2

# pin-level latencies of the specification, in clk cycles
VISIBLE_DELAY = 3
RESULT_DELAY = 6
RELEASE_DELAY = 2
RING_RELEASE_DELAY = 2
OUTPUT_DELAY = 12
ROOM_DELAY = 3
RETURN_DELAY = 1
ROOM_CAP = 7

# bounds that the bench enforces or allows for
RING_OP_MAX = 48          # ring cycles from first request byte to last reply byte
RESET_FIRST = 2           # the first cycle in reset is the second after the pin falls, and the
                          # reset takes effect at the rising edge that ends it
RESET_APART_NS = 40       # least spacing of two resets that are not a power-up
CLASS_FROM = [8, 14]      # a grant of iteration 1 or 2 changes the class from c0 + 8 or c0 + 14
CREDIT_LAG = 10           # credit read may still see the value before a grant
ERROR_LAG = 8             # an error bit is set within this many cycles

REG_ID = 0x0000
REG_DEPTH = 0x0001
REG_ERROR = 0x0002
REG_FRAME = 0x0003
REG_RESERVATION = 0x4000
REG_CREDIT = 0x8000


class Ambiguous(Exception):
    """A case whose outcome depends on a choice the specification leaves open.

    Where the specification leaves a choice to the design (the order of the frame
    sweep, when a ring access lands), we carry every allowed outcome and refuse to
    write a case that depends on it."""


def urgency(credit, classes=CLASSES):
    if credit <= 0:
        return 0
    msb = credit.bit_length() - 1
    return 1 + (msb * (classes - 1)) // 15


def saturate(value):
    return max(CREDIT_MIN, min(CREDIT_MAX, value))


def ring_cycle_to_clk(q):
    """Bench clk cycle counter at the ring negedge that drives ring cycle q."""
    t = RING_EDGE_NS + q * RING_NS - RING_NS / 2
    return int(t / CLK_NS + 0.5)


def clk_cycle_at(t):
    """Bench clk cycle in which time t (ns) falls. Cycle k ends at the rising edge at 0.625 + 1.25k."""
    k = math.ceil((t - CLK_NS / 2) / CLK_NS)
    if abs(CLK_NS / 2 + k * CLK_NS - t) < 0.05:
        raise AssertionError("pin change at %.3f ns meets a clk edge" % t)
    return k


def ring_cycle_at(t):
    """Bench ring cycle in which time t (ns) falls."""
    q = math.ceil((t - RING_EDGE_NS) / RING_NS)
    if abs(RING_EDGE_NS + q * RING_NS - t) < 0.05:
        raise AssertionError("pin change at %.3f ns meets a ring_clk edge" % t)
    return q


def first_ring_cycle(clk_cycle):
    q = max(1, int((clk_cycle * CLK_NS) / RING_NS) - 2)
    while ring_cycle_to_clk(q) < clk_cycle:
        q += 1
    return q


# ---------------------------------------------------------------------------
# test plan

class RingOp:
    # flag bits, shared with the bench
    REPLY = 0x01
    PASS = 0x02
    NOWAIT = 0x04
    RANGE = 0x08
    DROP = 0x10
    LATENCY1 = 0x20
    RESET_OP = 0x40
    ON_REPLY = 0x80

    def __init__(self, not_before, kind, addr=0, wdata=0, raw=None, note=""):
        self.not_before = not_before
        self.kind = kind              # read, write, pass, ring_reset
        self.addr = addr & 0xFFFF
        self.wdata = wdata & 0xFFFF
        self.raw = raw
        self.note = note
        self.nowait = False
        self.drop = False
        self.latency1 = False
        self.mid_reset = 0            # ring reset after this many bytes
        self.reset_length = 0         # ring cycles
        self.on_reply = False
        self.expect_error = None      # None: from the model
        self.expect_value = None      # override of the data check (lo, hi)
        self.start_lo = self.start_hi = self.end_hi = 0
        self.header = 0
        self.mode_range = True
        self.either = False
        self.lo = self.hi = 0


class Plan:
    def __init__(self, name, title, seed=1):
        self.name = name
        self.title = title
        self.seed = seed
        self.rng = random.Random(seed)
        self.updates = defaultdict(list)    # cycle -> [(ingress, raw7)]
        self.returns = defaultdict(list)    # cycle -> [egress]
        self.ring = []
        self.resets = []                    # (cycle, kind, length); kind 1 clk, 2 ring, 3 both
        self.pairs = []                     # ResetPair
        self.marks = []                     # (cycle, code, a, b)
        self.barriers = []                  # cycles by which every ring op has replied
        self.end = 0
        self.return_policy = None           # callable(sim, cycle, config) for closed-loop returns
        self.returns_from = 0
        self.returns_off = 0
        self.power_up(40)

    def power_up(self, length):
        self.resets.append((0, 3, length))
        self.release = length + RELEASE_DELAY

    # stimulus -----------------------------------------------------------
    def update(self, cycle, ingress, output, valid=1):
        raw = (valid << 6) | (output & 0x3F)
        if any(i == ingress for i, _ in self.updates[cycle]):
            raise AssertionError("two updates of ingress %d in cycle %d" % (ingress, cycle))
        self.updates[cycle].append((ingress, raw))

    def clear_updates(self, first, last):
        for cycle in range(first, last + 1):
            self.updates.pop(cycle, None)

    def credit_return(self, cycle, egress):
        # one pulse carries one return, so a second return in a cycle moves on
        while egress in self.returns[cycle]:
            cycle += 1
        self.returns[cycle].append(egress)

    def reset(self, cycle, kind, length):
        self.resets.append((cycle, kind, length))
        if kind & 1:
            return cycle + length + RELEASE_DELAY
        return None

    def reset_pair(self, cycle, ring_first, first_ps, gap_ps, second_ps):
        pair = ResetPair(cycle, ring_first, first_ps, gap_ps, second_ps)
        self.pairs.append(pair)
        return pair

    def mark(self, cycle, code, a=0, b=0):
        self.marks.append((cycle, code, a, b))

    def ring_op(self, op):
        self.ring.append(op)
        return op

    def read(self, not_before, addr, note=""):
        return self.ring_op(RingOp(not_before, "read", addr, 0, note=note))

    def write(self, not_before, addr, data, note=""):
        return self.ring_op(RingOp(not_before, "write", addr, data, note=note))

    def passthrough(self, not_before, packet, note=""):
        op = RingOp(not_before, "pass", raw=list(packet), note=note)
        return self.ring_op(op)

    def ring_reset(self, not_before, length, on_reply=False):
        op = RingOp(not_before, "ring_reset")
        op.reset_length = length
        op.on_reply = on_reply
        return self.ring_op(op)

    def barrier(self, cycle):
        self.barriers.append(cycle)

    def slot_cycle(self, slot, phase=0, release=None):
        base = self.release if release is None else release
        return base + slot * PHASES + phase


class ResetPair:
    """rst_n and ring_rst_n one after the other, timed in ps from the negedge of cycle.

    The bench drives the first pin low at that negedge for first_ps, and the other pin low
    gap_ps after the first rises, for second_ps."""

    def __init__(self, cycle, ring_first, first_ps, gap_ps, second_ps):
        self.cycle = cycle
        self.ring_first = ring_first
        self.first_ps = first_ps
        self.gap_ps = gap_ps
        self.second_ps = second_ps
        start = cycle * CLK_NS
        edges = [start, start + first_ps / 1000.0]
        edges += [edges[1] + gap_ps / 1000.0, edges[1] + (gap_ps + second_ps) / 1000.0]
        clk_edges, ring_edges = (edges[2:], edges[:2]) if ring_first else (edges[:2], edges[2:])
        self.clk_fall = clk_cycle_at(clk_edges[0])
        self.clk_length = clk_cycle_at(clk_edges[1]) - self.clk_fall
        self.clk_release = self.clk_fall + self.clk_length + RELEASE_DELAY
        ring_fall = ring_cycle_at(ring_edges[0])
        ring_release = ring_cycle_at(ring_edges[1]) + RING_RELEASE_DELAY + 1
        # clk cycles in which the ring master must be idle
        self.ring_window = (ring_cycle_to_clk(ring_fall) - 4, ring_cycle_to_clk(ring_release) + 8)


# ---------------------------------------------------------------------------
# ring timing and register map

def decode(addr, write):
    """(register, pair, error) for an access."""
    if addr == REG_ID:
        return "id", None, write
    if addr == REG_DEPTH:
        return "depth", None, False
    if addr == REG_ERROR:
        return "error", None, False
    if addr == REG_FRAME:
        return "frame", None, write
    if REG_RESERVATION <= addr < REG_RESERVATION + 0x4000:
        i, o = (addr >> 6) & 0xFF, addr & 0x3F
        if i < PORTS and o < PORTS:
            return "reservation", (i, o), False
        return None, None, True
    if REG_CREDIT <= addr < REG_CREDIT + 0x4000:
        i, o = (addr >> 6) & 0xFF, addr & 0x3F
        if i < PORTS and o < PORTS:
            return "credit", (i, o), write
        return None, None, True
    return None, None, True


def schedule_ring(plan):
    """Bounds, in clk cycles, of the start and end of every ring op."""
    busy_until = 0
    barriers = sorted(plan.barriers)
    for op in plan.ring:
        q = first_ring_cycle(op.not_before)
        op.start_lo = ring_cycle_to_clk(q)
        start = max(op.not_before, busy_until)
        q_hi = first_ring_cycle(start)
        op.start_hi = ring_cycle_to_clk(q_hi)
        if op.kind == "ring_reset":
            span = op.reset_length + RING_RELEASE_DELAY + 1
            if op.on_reply:
                span += RING_OP_MAX
            op.end_hi = ring_cycle_to_clk(q_hi + span)
        elif op.kind == "pass":
            op.end_hi = ring_cycle_to_clk(q_hi + 6 + 8)
        else:
            op.end_hi = ring_cycle_to_clk(q_hi + RING_OP_MAX)
        for b in barriers:
            if op.not_before < b:
                op.end_hi = min(op.end_hi, b)
                op.start_hi = min(op.start_hi, b)
        if op.nowait or op.kind == "pass":
            busy_until = ring_cycle_to_clk(q_hi + 6)
        else:
            busy_until = op.end_hi + 8
        for b in barriers:
            if op.not_before < b and busy_until > b:
                busy_until = b


class Write:
    def __init__(self, target, value, start, end, epoch, index, waited):
        self.target = target
        self.value = value
        self.start = start
        self.end = end
        self.epoch = epoch
        self.index = index
        self.waited = waited          # the bench waits for its reply before the next access
        self.maybe = False            # a ring reset drops its reply, so it may or may not land


def value_options(writes, initial, a, b, before=None):
    """Values a register can hold at some time in [a, b].

    The writes are in ring order, so they land in that order, each at an unknown
    time within its window.  A read waits for its reply before the next access
    starts, so writes after it in ring order (index >= before) cannot reach it."""
    if before is not None:
        writes = [w for w in writes if w.index < before]
        settled = []
        for w in writes:
            if w.waited:
                copy = Write(w.target, w.value, min(w.start, a - 1), min(w.end, a - 1), w.epoch, w.index, True)
                copy.maybe = w.maybe
                w = copy
            settled.append(w)
        writes = settled
    done = -1
    for k, w in enumerate(writes):
        if w.end < a:
            done = k
    opts = {initial}
    for w in writes[:done + 1]:
        opts = opts | {w.value} if w.maybe else {w.value}
    for w in writes[done + 1:]:
        if w.start <= b:
            opts.add(w.value)
    return opts


# ---------------------------------------------------------------------------
# the model

class Sim:
    def __init__(self, plan, classes=CLASSES, revision="base"):
        self.plan = plan
        self.classes = classes
        self.revision = revision
        schedule_ring(plan)
        self.end = plan.end
        self.expected = []            # per cycle: (cfg tuple or None, slot 0/1/None, dontcare)
        self.accepted = {}            # (cycle, ingress) -> True/False
        self.error_events = []        # (bit, kind, start, end)
        self.frame_starts = defaultdict(list)
        self.grant_log = []           # (xbar cycle, egress, ingress)
        self.update_log = []          # (cycle, ingress, output) accepted
        self.reservation_writes = defaultdict(list)
        self.depth_writes = []
        self.counter = [DEPTH_RESET] * PORTS
        self.counter_history = {}
        self.depth = DEPTH_RESET
        self.depth_steps = {}         # cycle -> (new depth, change of every counter)
        self.depth_windows = []       # (start, end, change): cycles in which a depth write may land
        self.held = None              # (last cycle, configuration) kept on the pins through a clk reset
        self.watchers = defaultdict(list)   # cycle -> ops to sample
        self.read_values = {}
        self.config = tuple([None] * PORTS)
        self._clk_resets()
        self._collect_writes()
        self._depth_steps()
        self._clear_scheduling(None)

    # reset bookkeeping --------------------------------------------------
    def _clk_resets(self):
        self.clk_resets = []
        for cycle, kind, length in self.plan.resets:
            if kind & 1:
                rise = cycle + length
                self.clk_resets.append((cycle, rise + RELEASE_DELAY))
        for pair in self.plan.pairs:
            self.clk_resets.append((pair.clk_fall, pair.clk_release))
            for op in self.plan.ring:
                if op.start_lo <= pair.ring_window[1] and op.end_hi >= pair.ring_window[0]:
                    raise AssertionError("ring op at %d meets the resets at %d" % (op.not_before, pair.cycle))
        self.clk_resets.sort()

    def reset_of(self, x):
        for fall, release in self.clk_resets:
            if fall + RESET_FIRST <= x < release:
                return fall, release
        return None

    def epoch_of(self, x):
        epoch = 0
        for k, (fall, release) in enumerate(self.clk_resets):
            if x >= fall + RESET_FIRST:
                epoch = k
        return epoch

    def in_reset(self, x):
        return self.reset_of(x) is not None

    def near_reset_entry(self, x):
        for fall, release in self.clk_resets[1:]:
            if fall - 2 <= x <= fall + RESET_FIRST:
                return True
        return False

    def _collect_writes(self):
        for index, op in enumerate(self.plan.ring):
            op.index = index
        for op in self.plan.ring:
            if op.kind != "write":
                continue
            reg, pair, err = decode(op.addr, True)
            window = (op.start_lo, op.end_hi)
            for fall, release in self.clk_resets[1:]:
                if window[0] <= release and window[1] >= fall:
                    if op.expect_error is None:
                        raise Ambiguous("ring write at %d overlaps the clk reset at %d" % (op.not_before, fall))
            if op.expect_error or (self.in_reset(op.start_lo + 40) and self.in_reset(op.end_hi)):
                continue
            epoch = self.epoch_of(op.start_lo)
            if reg == "reservation" and not err:
                write = Write(pair, op.wdata & 0xFFF, window[0], window[1], epoch, op.index, not op.nowait)
                write.maybe = op.drop
                self.reservation_writes[pair].append(write)
            if reg == "depth":
                value = op.wdata & DEPTH_MASK
                if value == 0:
                    value = 1
                self.depth_writes.append(Write("depth", value, window[0], window[1], epoch, op.index, not op.nowait))

    def _depth_steps(self):
        # The model moves the counters at the first cycle in which the write can land and
        # refuses any room decision that the true cycle could change.
        depth = DEPTH_RESET
        for w in sorted(self.depth_writes, key=lambda w: w.index):
            if w.start in self.depth_steps:
                raise Ambiguous("two EGRESS_DEPTH writes may start at %d" % w.start)
            self.depth_steps[w.start] = (w.value, w.value - depth)
            self.depth_windows.append((w.start, w.end, w.value - depth))
            depth = w.value

    def counter_options(self, counter, seen):
        """Counter values at the end of cycle seen for each number of depth writes landed by then.

        The writes land in ring order, so the ones that may still be missing are a tail of
        those whose window has opened."""
        opened = [w for w in self.depth_windows if w[0] <= seen]
        landed = sum(1 for w in opened if w[1] <= seen)
        return {counter - sum(change for _, _, change in opened[k:]) for k in range(landed, len(opened) + 1)}

    def reservation_options(self, pair, a, b, before=None):
        epoch = self.epoch_of(a)
        writes = [w for w in self.reservation_writes.get(pair, []) if w.epoch == epoch]
        return value_options(writes, 0, a, b, before)

    def _clear_scheduling(self, release):
        self.release = release
        self.cells = [dict() for _ in range(PORTS)]
        self.true_cells = [defaultdict(int) for _ in range(PORTS)]
        self.recent = [[] for _ in range(PORTS)]
        self.nomination_pointer = [0] * PORTS
        self.grant_pointer = [0] * PORTS
        self.pending_visible = defaultdict(list)
        self.pending_known = defaultdict(list)
        self.nominations1 = {}
        self.nominations2 = {}
        self.matchings = {}
        self.uncharged = [[] for _ in range(PORTS)]
        self.credit = {}
        self.class_pending = defaultdict(list)
        self.credit_lag = defaultdict(list)
        self.sweep = None
        self.last_accepted = [None] * PORTS
        self.arb1_mask = {}
        self.kept_mask = set()
        self.kept_unsure = set()

    # credit state -------------------------------------------------------
    def swept(self, credit, reservation):
        """Credit that the sweep writes back. The credit-cap revision clamps it at twice the
        reservation, which also lowers a credit banked under a larger reservation."""
        if self.revision == "eco":
            return min(saturate(credit + reservation), 2 * reservation)
        return saturate(credit + reservation)

    def _closure(self, state, options):
        out = set(state)
        for v, pending in state:
            if pending:
                for r in options:
                    out.add((self.swept(v, r), 0))
        return frozenset(out)

    def credit_state(self, pair):
        state = self.credit.get(pair, frozenset([(0, 0)]))
        if self.sweep is not None and pair in self.sweep[2]:
            state = self._closure(state, self.sweep[2][pair])
        return state

    def class_options(self, pair, x):
        """Classes the nominators see in cycle x, which follow each grant from CLASS_FROM."""
        pending = self.class_pending.get(pair)
        while pending and pending[0][0] <= x:
            pending.pop(0)
        if pending:
            state = pending[0][1]
            if self.sweep is not None and pair in self.sweep[2]:
                state = self._closure(state, self.sweep[2][pair])
        else:
            state = self.credit_state(pair)
        return {urgency(v, self.classes) for v, p in state}

    def credit_values(self, pair, x):
        opts = {v for v, p in self.credit_state(pair)}
        lag = self.credit_lag.get(pair)
        if lag:
            keep = [(u, v) for u, v in lag if u >= x]
            self.credit_lag[pair] = keep
            opts.update(v for u, v in keep)
        return opts

    def charge_credit(self, pair, x, c0):
        state = self.credit_state(pair)
        old_values = {v for v, p in state}
        visible = c0 + CLASS_FROM[0 if x - c0 < 6 else 1]
        self.class_pending[pair].append((visible, self.credit.get(pair, frozenset([(0, 0)]))))
        state = frozenset((max(CREDIT_MIN, v - 1), p) for v, p in state)
        if self.sweep is not None and pair in self.sweep[2]:
            state = self._closure(state, self.sweep[2][pair])
        self.credit[pair] = state
        for v in old_values:
            self.credit_lag[pair].append((x + CREDIT_LAG, v))

    def open_sweep(self, x):
        window = {}
        pairs = set(self.credit.keys())
        epoch = self.epoch_of(x)
        for pair, writes in self.reservation_writes.items():
            if any(w.epoch == epoch for w in writes):
                pairs.add(pair)
        for pair in pairs:
            opts = self.reservation_options(pair, x, x + SWEEP_CYCLES - 1)
            state = self.credit.get(pair, frozenset([(0, 0)]))
            if opts != {0} or any(self.swept(v, 0) != v for v, p in state):
                window[pair] = opts
                self.credit[pair] = frozenset((v, 1) for v, p in state)
        self.sweep = (x, x + SWEEP_CYCLES, window)

    def close_sweep(self, x):
        window = self.sweep[2]
        for pair, opts in window.items():
            state = self._closure(self.credit[pair], opts)
            done = frozenset((v, 0) for v, p in state if not p)
            for v, p in state:
                if p:
                    self.credit_lag[pair].append((x + CREDIT_LAG, v))
            self.credit[pair] = done
            pending = self.class_pending.get(pair, [])
            for k, (u, old) in enumerate(pending):
                old = self._closure(old, opts)
                pending[k] = (u, frozenset((v, 0) for v, p in old if not p))
        self.sweep = None

    # matching -----------------------------------------------------------
    def backlog(self, i, o, x, count):
        waiting = 0
        for cycle, out in self.recent[i]:
            if out == o and x - 5 <= cycle <= x - 1:
                waiting += 1
        return count - waiting

    def choose(self, candidates, pointer):
        """candidates: list of (port, class). Highest class, then first at or after pointer."""
        best = max(c for p, c in candidates)
        ports = [p for p, c in candidates if c == best]
        return min(ports, key=lambda p: (p - pointer) % PORTS), best

    def decide(self, items, pointer, what):
        """items: list of (port, class options). Returns (port, classes) or raises Ambiguous."""
        fixed = all(len(opts) == 1 for p, opts in items)
        if fixed:
            port, cls = self.choose([(p, next(iter(opts))) for p, opts in items], pointer)
            return port, {cls}
        uncertain = [k for k, (p, opts) in enumerate(items) if len(opts) > 1]
        if len(uncertain) > 6:
            raise Ambiguous("%s: too many uncertain classes" % what)
        results = set()
        combos = [[]]
        for k in uncertain:
            combos = [c + [v] for c in combos for v in sorted(items[k][1])]
        for combo in combos:
            chosen = dict(zip(uncertain, combo))
            cand = []
            for k, (p, opts) in enumerate(items):
                cand.append((p, chosen[k] if k in chosen else next(iter(opts))))
            results.add(self.choose(cand, pointer))
        ports = {p for p, c in results}
        if len(ports) > 1:
            raise Ambiguous("%s: outcome depends on a class in transition (%s)" % (what, sorted(results)))
        return ports.pop(), {c for p, c in results}

    def nominate(self, i, x, exclude, unsure=()):
        items = []
        for o, count in self.cells[i].items():
            if self.backlog(i, o, x, count) <= 0:
                continue
            if o in unsure:
                raise Ambiguous("mask bit of egress %d at %d depends on when EGRESS_DEPTH is written" % (o, x))
            if exclude and o in exclude:
                continue
            items.append((o, self.class_options((i, o), x)))
        if not items:
            return None
        return self.decide(items, self.nomination_pointer[i], "nomination of ingress %d at cycle %d" % (i, x))

    def room(self, e, x):
        seen = x - ROOM_DELAY
        counter = self.counter_history.get(seen, self.counter)[e]
        self.uncharged[e] = [c for c in self.uncharged[e] if c > x]
        room = max(0, min(counter, ROOM_CAP)) - len(self.uncharged[e])
        unsure = any((max(0, min(other, ROOM_CAP)) > len(self.uncharged[e])) != (room > 0)
                     for other in self.counter_options(counter, seen))
        return room, unsure

    def arbitrate(self, e, requests, x, c0, room):
        if not requests:
            return None
        room, unsure = room
        if unsure:
            raise Ambiguous("room of egress %d at %d depends on when EGRESS_DEPTH is written" % (e, x))
        if room <= 0:
            return None
        i, _ = self.decide(requests, self.grant_pointer[e], "arbitration of egress %d at cycle %d" % (e, x))
        self.grant_pointer[e] = (i + 1) % PORTS
        self.uncharged[e].append(c0 + OUTPUT_DELAY + ROOM_DELAY)
        if self.true_cells[i][e] <= 0:
            raise AssertionError("model granted pair (%d, %d) without a cell at %d" % (i, e, x))
        self.true_cells[i][e] -= 1
        self.charge_credit((i, e), x, c0)
        return i

    def step_nom1(self, x, slot):
        noms = {}
        for i in range(PORTS):
            result = self.nominate(i, x, self.kept_mask, self.kept_unsure)
            if result is None:
                continue
            o, classes = result
            noms[i] = (o, classes)
            self.recent[i] = [r for r in self.recent[i] if r[0] >= x - 5] + [(x, o)]
            self.pending_known[x + RESULT_DELAY].append((i, o, slot, 1))
        self.nominations1[slot] = noms

    def step_arb1(self, x, slot):
        c0 = x - 3
        noms = self.nominations1.get(slot, {})
        requests = defaultdict(list)
        for i, (o, classes) in noms.items():
            requests[o].append((i, classes))
        grants = {}
        mask = set()
        unsure = set()
        for e in range(PORTS):
            room = self.room(e, x)
            i = self.arbitrate(e, sorted(requests.get(e, [])), x, c0, room)
            if i is not None:
                grants[e] = i
            if i is not None or room[0] <= 0:
                mask.add(e)
            if i is None and room[1]:
                unsure.add(e)
        self.matchings[slot] = {1: grants, 2: {}}
        self.arb1_mask[slot] = (mask, unsure)

    def step_nom2(self, x, slot):
        first = self.matchings.get(slot, {1: {}})[1]
        granted_ingress = set(first.values())
        mask, unsure = self.arb1_mask.pop(slot, (set(), set()))
        noms = {}
        for i in range(PORTS):
            if i in granted_ingress:
                continue
            result = self.nominate(i, x, mask, unsure)
            if result is None:
                continue
            o, classes = result
            noms[i] = (o, classes)
            self.recent[i] = [r for r in self.recent[i] if r[0] >= x - 5] + [(x, o)]
            self.pending_known[x + RESULT_DELAY].append((i, o, slot, 2))
        self.nominations2[slot] = noms

    def step_arb2(self, x, slot):
        c0 = x - 9
        if slot not in self.matchings:
            return
        first = self.matchings[slot][1]
        noms = self.nominations2.get(slot, {})
        requests = defaultdict(list)
        for i, (o, classes) in noms.items():
            requests[o].append((i, classes))
        grants = {}
        mask = set()
        unsure = set()
        for e in range(PORTS):
            room = self.room(e, x)
            if room[0] <= 0:
                mask.add(e)
            if room[1]:
                unsure.add(e)
            if e in first:
                continue
            i = self.arbitrate(e, sorted(requests.get(e, [])), x, c0, room)
            if i is not None:
                grants[e] = i
        self.matchings[slot][2] = grants
        self.kept_mask = mask
        self.kept_unsure = unsure

    def results_known(self, x):
        for i, o, slot, iteration in self.pending_known.pop(x, []):
            grants = self.matchings.get(slot, {}).get(iteration, {})
            if grants.get(o) == i:
                self.cells[i][o] -= 1
                if self.cells[i][o] == 0:
                    del self.cells[i][o]
                self.nomination_pointer[i] = (o + 1) % PORTS

    # inputs -------------------------------------------------------------
    def take_updates(self, x):
        for i, raw in self.plan.updates.get(x, []):
            valid = (raw >> 6) & 1
            o = raw & 0x3F
            if not valid:
                continue
            if self.near_reset_entry(x):
                raise Ambiguous("update at %d too close to a reset entry" % x)
            if self.in_reset(x) or self.release is None or x < self.release:
                self.accepted[(x, i)] = False
                continue
            last = self.last_accepted[i]
            if o >= PORTS:
                self.accepted[(x, i)] = False
                self.error_events.append((2, "set", x, x + ERROR_LAG))
                continue
            if last is not None and x - last < 4:
                self.accepted[(x, i)] = False
                self.error_events.append((3, "set", x, x + ERROR_LAG))
                continue
            self.accepted[(x, i)] = True
            self.last_accepted[i] = x
            self.true_cells[i][o] += 1
            self.pending_visible[x + VISIBLE_DELAY].append((i, o))
            self.update_log.append((x, i, o))

    def counters_end(self, x, leaving):
        # counters and depth move together, so a return saturates alike before and after the write
        if x in self.depth_steps:
            self.depth, change = self.depth_steps[x]
            self.counter = [c + change for c in self.counter]
        for e in range(PORTS):
            if leaving is not None and leaving[e] is not None:
                self.counter[e] = max(COUNTER_MIN, self.counter[e] - 1)
        for e in self.plan.returns.get(x - RETURN_DELAY, []):
            if self.counter[e] + 1 > self.depth:
                self.counter[e] = self.depth
                self.error_events.append((1, "set", x - 1, x + ERROR_LAG))
            else:
                self.counter[e] += 1
        if any(c > 127 for c in self.counter):
            raise AssertionError("model counter above 127 at %d" % x)
        self.counter_history[x] = list(self.counter)
        self.counter_history.pop(x - 8, None)

    # main loop ----------------------------------------------------------
    def run(self):
        resets = {fall: release for fall, release in self.clk_resets}
        releases = {release: fall for fall, release in self.clk_resets}
        for x in range(self.end + 1):
            # the reset clears the scheduling state at the edge that ends its first cycle
            if x - RESET_FIRST - 1 in resets:
                first = x - 1
                self.held = None
                if first > RESET_FIRST and self.release is not None and first >= self.release:
                    phase = (first - self.release) % PHASES
                    if phase < PHASES - 1 and any(c is not None for c in self.config):
                        self.held = (first + PHASES - 1 - phase, self.config)
                self._clear_scheduling(None)
                self.config = tuple([None] * PORTS)
            if x in releases:
                self.release = x
            leaving = None
            slot_pulse = 0
            if self.release is not None and x >= self.release:
                r = self.release
                phase = (x - r) % PHASES
                slot = (x - r) // PHASES
                for i, o in self.pending_visible.pop(x, []):
                    self.cells[i][o] = self.cells[i].get(o, 0) + 1
                self.results_known(x)
                if self.sweep is not None and x >= self.sweep[1]:
                    self.close_sweep(x)
                if phase == 0:
                    if slot % FRAME_SLOTS == 0:
                        self.frame_starts[self.epoch_of(x)].append(x)
                        if slot > 0:
                            self.open_sweep(x)
                    self.step_nom1(x, slot)
                    slot_pulse = 1 if slot > 0 else 0
                    if slot < 3:
                        self.config = tuple([None] * PORTS)
                    else:
                        m = slot - 3
                        grants = self.matchings.pop(m, {1: {}, 2: {}})
                        cfg = [None] * PORTS
                        for it in (1, 2):
                            for e, i in grants[it].items():
                                cfg[e] = i
                        self.config = tuple(cfg)
                        leaving = self.config
                        for e, i in enumerate(cfg):
                            if i is not None:
                                self.grant_log.append((x, e, i))
                        self.nominations1.pop(m, None)
                        self.nominations2.pop(m, None)
                        if self.plan.return_policy is not None:
                            self.plan.return_policy(self, x, self.config)
                elif phase == 1:
                    if slot >= 2:
                        self.step_arb2(x, slot - 2)
                elif phase == 2:
                    if slot >= 1:
                        self.step_nom2(x, slot - 1)
                elif phase == 3:
                    self.step_arb1(x, slot)
            self.take_updates(x)
            self.counters_end(x, leaving)
            for op in self.watchers.pop(x, []):
                self.read_values.setdefault(op, set()).update(self.credit_values(op.pair, x))
            # expected outputs of cycle x
            if x <= RESET_FIRST:
                self.expected.append((None, None, True))
            elif x < RESET_FIRST + PHASES:
                # power-up: the phase of the start-up state is unknown, so xbar_cfg may keep its
                # value to the end of that slot
                self.expected.append((None, 0, True))
            elif self.held is not None and x <= self.held[0]:
                self.expected.append((self.held[1], 0, False))
            elif self.release is None or x < self.release:
                self.expected.append((tuple([None] * PORTS), 0, False))
            else:
                self.expected.append((self.config, slot_pulse, False))

    def prepare_watchers(self):
        for op in self.plan.ring:
            if op.kind == "read":
                reg, pair, err = decode(op.addr, False)
                if reg == "credit" and not err:
                    op.pair = pair
                    for x in range(op.start_lo + 40, op.end_hi + 1):
                        self.watchers[x].append(op)

    # ring expectations --------------------------------------------------
    def bit_options(self, bit, rs, re, before=None):
        events = [(s, e, 1) for b, k, s, e in self.error_events if b == bit and k == "set"]
        for op in self.plan.ring:
            if before is not None and op.index >= before:
                continue
            if op.kind == "write" and decode(op.addr, True)[0] == "error" and (op.wdata >> bit) & 1:
                if before is not None and not op.nowait:
                    events.append((min(op.start_lo, rs - 1), min(op.end_hi, rs - 1), 0))
                else:
                    events.append((op.start_lo, op.end_hi, 0))
        for fall, release in self.clk_resets[1:]:
            events.append((fall, fall + RESET_FIRST + 1, 0))
        events = [ev for ev in events if ev[0] <= re]
        opts = set()
        certain_before = [ev for ev in events if ev[1] < rs]
        if not certain_before:
            opts.add(0)
        for ev in events:
            superseded = any(o2[0] > ev[1] and o2[1] < rs for o2 in events if o2 is not ev)
            if not superseded:
                opts.add(ev[2])
        return opts

    def frame_options(self, rs, re):
        epoch = self.epoch_of(rs)
        if epoch != self.epoch_of(re):
            raise Ambiguous("FRAME read across a reset")
        starts = self.frame_starts.get(epoch, [])
        lo = sum(1 for s in starts if s <= rs) - 1
        hi = sum(1 for s in starts if s <= re + 1) - 1
        return set(range(max(lo, 0), hi + 1))

    def expect_ring(self):
        for op in self.plan.ring:
            if op.kind in ("pass", "ring_reset"):
                continue
            write = op.kind == "write"
            reg, pair, err = decode(op.addr, write)
            window = (op.start_lo + 40, op.end_hi)
            inside = self.in_reset(window[0]) and self.in_reset(window[1])
            partly = any(window[0] <= rel and window[1] > fall for fall, rel in self.clk_resets[1:])
            if op.expect_error is not None:
                err = op.expect_error
            elif inside:
                err = True
            elif partly:
                raise Ambiguous("ring access at %d meets a clk reset" % op.not_before)
            op.header = 0x80 | (0x40 if write else 0) | (0x20 if err else 0)
            op.mode_range = True
            if err or write:
                op.lo = op.hi = 0
                op.mode_range = False
                op.lo, op.hi = 0, 0xFFFF
                continue
            rs, re = window
            before = None if op.nowait else op.index
            if op.expect_value is not None:
                op.lo, op.hi = op.expect_value
                continue
            if reg == "id":
                opts = {ID_VALUE}
            elif reg == "depth":
                opts = value_options(self.depth_writes, DEPTH_RESET, rs, re, before)
            elif reg == "frame":
                opts = self.frame_options(rs, re)
            elif reg == "reservation":
                opts = self.reservation_options(pair, rs, re, before)
            elif reg == "credit":
                opts = self.read_values.get(op, set())
                if not opts:
                    raise AssertionError("credit read without samples")
            elif reg == "error":
                value = 0
                mask = 0
                for bit in range(16):
                    b = self.bit_options(bit, rs, re, before) if bit < 4 else {0}
                    if len(b) == 1:
                        mask |= 1 << bit
                        value |= b.pop() << bit
                op.mode_range = False
                op.lo, op.hi = value, mask
                continue
            else:
                raise AssertionError(reg)
            op.lo, op.hi = min(opts), max(opts)
            op.either = len(opts) == 2 and op.hi - op.lo > 1


# ---------------------------------------------------------------------------
# case files

def hexline(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % (bits // 4))


def compress_streams(events):
    """events: {port: [(cycle, payload, accepted)]} -> [(start, port, payload, count, interval, accepted)]"""
    records = []
    for port, evs in events.items():
        evs.sort()
        k = 0
        while k < len(evs):
            start, payload, acc = evs[k]
            count = 1
            interval = 0
            j = k + 1
            while j < len(evs) and count < 0xFFFF:
                c, p, a = evs[j]
                gap = c - evs[j - 1][0]
                if p != payload or a != acc or gap > 255 or gap < 1:
                    break
                if count == 1:
                    interval = gap
                elif gap != interval:
                    break
                count += 1
                j += 1
            records.append((start, port, payload, count, interval or 1, acc))
            k = j
    records.sort()
    return records


def case_stem(name, revision):
    """Case files of the credit-cap revision carry its name, so that both sets live side by side."""
    return name if revision == "base" else "%s-%s" % (name, revision)


def write_cases(sim, outdir, command):
    plan = sim.plan
    stem = case_stem(plan.name, sim.revision)
    header = "// %s: %s\n// generated by: python3 model/sch_model.py %s\n" % (stem, plan.title, command)
    # stimulus: [95:72] cycle, [71:68] kind, payload below
    ups = defaultdict(list)
    for cycle, lst in plan.updates.items():
        for i, raw in lst:
            ups[i].append((cycle, raw, 1 if sim.accepted.get((cycle, i)) else 0))
    rets = defaultdict(list)
    for cycle, lst in plan.returns.items():
        for e in lst:
            rets[e].append((cycle, 0, 1))
    lines = []
    for start, i, raw, count, interval, acc in compress_streams(ups):
        word = (start << 72) | (1 << 68) | (i << 62) | (raw << 55) | (count << 39) | (interval << 31) | (acc << 30)
        lines.append((start, 1, word))
    for start, e, _, count, interval, _ in compress_streams(rets):
        word = (start << 72) | (2 << 68) | (e << 62) | (count << 39) | (interval << 31)
        lines.append((start, 2, word))
    for cycle, kind, length in plan.resets:
        if cycle == 0:
            # the bench holds both resets from time 0 and applies this record in cycle 1
            cycle, length = 1, length - 1
        word = (cycle << 72) | (3 << 68) | (kind << 66) | (length << 39)
        lines.append((cycle, 3, word))
    for pair in plan.pairs:
        order = 1 if pair.ring_first else 2
        word = (pair.cycle << 72) | (5 << 68) | (order << 66) | (pair.first_ps << 48) | (pair.gap_ps << 30) \
            | (pair.second_ps << 12)
        lines.append((pair.cycle, 5, word))
    for cycle, code, a, b in plan.marks:
        word = (cycle << 72) | (4 << 68) | (code << 60) | ((a & 0xFFFFFF) << 36) | ((b & 0xFFFFFF) << 12)
        lines.append((cycle, 4, word))
    for b in plan.barriers:
        word = (b << 72) | (4 << 68) | (6 << 60)
        lines.append((b, 4, word))
    soft_end = min(plan.end, max(t for t, _, _ in lines) + 64)
    for cycle, lst in plan.returns.items():
        soft_end = min(plan.end, max(soft_end, cycle + 64))
    lines.append((plan.end, 15, (plan.end << 72) | (15 << 68) | (soft_end << 36)))
    lines.sort(key=lambda t: (t[0], t[1]))
    with open(os.path.join(outdir, stem + ".stim.hex"), "w") as f:
        f.write(header)
        f.write("// cycle(24) kind(4) payload(68): 1 update stream, 2 return stream, 3 reset, 4 mark, 5 reset pair, "
                "f end\n")
        for _, _, word in lines:
            f.write(hexline(word, 96) + "\n")
    # ring: [127:104] not before, [103:96] flags, [95:56] bytes, [55:40] lo, [39:24] hi, [23:16] header, [15:0] param
    with open(os.path.join(outdir, stem + ".ring.hex"), "w") as f:
        f.write(header)
        f.write("// not_before(24) flags(8) bytes(40) lo(16) hi(16) header(8) param(16)\n")
        for index, op in enumerate(plan.ring):
            flags = 0
            param = 0
            if op.kind == "ring_reset":
                flags = RingOp.RESET_OP | (RingOp.ON_REPLY if op.on_reply else 0)
                param = op.reset_length & 0xFFF
                packet = op.raw if op.raw is not None else [0] * 5
            elif op.kind == "pass":
                flags = RingOp.PASS | (RingOp.LATENCY1 if op.latency1 else 0)
                packet = op.raw
            else:
                write = op.kind == "write"
                packet = [0x40 if write else 0x00, op.addr >> 8, op.addr & 0xFF, op.wdata >> 8, op.wdata & 0xFF]
                if op.raw is not None:
                    packet = op.raw
                flags = RingOp.DROP if op.drop else RingOp.REPLY
                if op.mode_range:
                    flags |= RingOp.RANGE
                if op.either:
                    param |= 1
            if op.nowait:
                flags |= RingOp.NOWAIT
            if op.mid_reset:
                param = (op.mid_reset << 12) | (op.reset_length & 0xFFF)
            body = 0
            for byte in packet:
                body = (body << 8) | (byte & 0xFF)
            word = (op.not_before << 104) | (flags << 96) | (body << 56) | ((op.lo & 0xFFFF) << 40) \
                | ((op.hi & 0xFFFF) << 24) | (op.header << 16) | param
            label = op.kind if op.kind in ("pass", "ring_reset") else "%s %04x" % (op.kind, op.addr)
            if op.note:
                label += ", " + op.note
            f.write("%s // %d: %s\n" % (hexline(word, 128), index, label))
        f.write(hexline((0xFFFFFF << 104) | (0xFF << 96), 128) + "\n")
    # expected crossbar: [383:360] start, [359:358] slot mode, [357] don't care, [335:0] config
    records = []
    current = None
    for x, (cfg, slot, dc) in enumerate(sim.expected):
        if dc:
            key = ("dc", slot)
        else:
            key = (cfg,)
        if current is not None and current[1] == key:
            mode = current[2]
            pulses = (x - current[0]) % PHASES == 0
            ok = False
            if mode == 3:
                ok = True
            elif mode == 0:
                ok = slot == 0
            elif mode == 1:
                ok = (slot == 1) if pulses else (slot == 0)
            elif mode == 2:
                ok = (slot is None) if pulses else (slot == 0)
            if ok:
                continue
        if dc and slot is None:
            mode = 3
        elif slot == 1:
            mode = 1
        elif slot is None:
            mode = 2
        else:
            mode = 0
        current = (x, key, mode, cfg, dc)
        records.append(current)
    with open(os.path.join(outdir, stem + ".xbar.hex"), "w") as f:
        f.write(header)
        f.write("// start(24) slot_mode(2) dont_care(1) pad(21) xbar_cfg(336)\n")
        for start, key, mode, cfg, dc in records:
            value = 0
            if not dc:
                for e in range(PORTS):
                    if cfg[e] is not None:
                        value |= ((0x40 | cfg[e]) << (7 * e))
            word = (start << 360) | (mode << 358) | ((1 if dc else 0) << 357) | value
            f.write(hexline(word, 384) + "\n")
        f.write(hexline((0xFFFFFF << 360), 384) + "\n")
    return len(lines), len(plan.ring), len(records)


# ---------------------------------------------------------------------------
# cases

def permutation(rng):
    perm = list(range(PORTS))
    while True:
        rng.shuffle(perm)
        if all(perm[i] != perm[(i + 1) % PORTS] for i in range(PORTS)):
            return perm


def case_latency():
    plan = Plan("latency", "one update in each phase on an idle scheduler")
    probes = [(1, 0, 5), (0, 9, 20), (3, 23, 40), (2, 47, 0), (1, 30, 31), (2, 12, 45)]
    slot = 20
    for phase, i, o in probes:
        t = plan.slot_cycle(slot, phase)
        plan.update(t, i, o)
        plan.mark(t, 4, i, o)
        slot += 12
    plan.mark(plan.slot_cycle(slot), 7)
    plan.end = plan.slot_cycle(slot + 4)
    return plan


def workload_returns(delay):
    def policy(sim, x, cfg):
        if not sim.plan.returns_from <= x < sim.plan.returns_off:
            return
        for e in range(PORTS):
            if cfg[e] is not None:
                sim.plan.credit_return(x + delay, e)
    return policy


def case_workload():
    plan = Plan("workload", "permutation at full reservation with best-effort traffic", seed=7)
    rng = plan.rng
    perm = permutation(rng)
    r = plan.release
    for i in range(PORTS):
        plan.mark(r, 3, i, perm[i])

    # fill every egress counter with best-effort cells of the neighbouring ingress
    for k in range(DEPTH_RESET):
        for i in range(PORTS):
            plan.update(plan.slot_cycle(2 + k, i % PHASES), i, perm[(i + 1) % PORTS])

    # reservations for the permutation, all in place before the sweep of frame 1
    for i in range(PORTS):
        plan.write(r + 10, REG_RESERVATION + 64 * i + perm[i], FRAME_SLOTS, "reservation %d" % i)
    plan.barrier(r + FRAME_CYCLES - 400)

    # the permutation pairs fill up while no egress has room; the window starts after
    # the sweep of frame 1 and spans the sweep of frame 2, which must find credit left
    grants_start = FRAME_SLOTS + 680
    window_start = grants_start + 8
    window_end = window_start + FRAME_SLOTS
    last_slot = window_end + 48
    be_plan = {}
    for i in range(PORTS):
        s = window_start - 40
        while s < window_end:
            if rng.random() < 0.10 / 6:
                length = rng.randint(3, 9)
                out = rng.choice([o for o in range(PORTS) if o != perm[i]])
                for k in range(length):
                    be_plan[(i, s + k)] = out
                s += length + 1
            else:
                s += 1
    for i in range(PORTS):
        for s in range(48, last_slot):
            x = plan.slot_cycle(s, i % PHASES)
            if (i, s) in be_plan:
                plan.update(x, i, be_plan[(i, s)])
            else:
                plan.update(x, i, perm[i])

    # credits after the sweep of frame 1, read while nothing is granted
    t = plan.slot_cycle(FRAME_SLOTS + 404)
    for i in range(0, PORTS, 6):
        plan.read(t, REG_CREDIT + 64 * i + perm[i], "credit after sweep 1")
    plan.read(t, REG_FRAME)

    # room comes back and the egress buffers drain at line rate
    g0 = plan.slot_cycle(grants_start, 1)
    for k in range(DEPTH_RESET):
        for e in range(PORTS):
            plan.credit_return(g0 + 2 * k, e)
    plan.returns_from = g0
    plan.returns_off = plan.slot_cycle(window_end)
    plan.return_policy = workload_returns(9)
    plan.mark(plan.slot_cycle(window_start), 1)
    plan.mark(plan.slot_cycle(window_end), 2)

    # the sweep of frame 2 is done within 400 slots at line rate
    t = plan.slot_cycle(2 * FRAME_SLOTS + 404)
    for i in range(3, PORTS, 12):
        plan.read(t, REG_CREDIT + 64 * i + perm[i], "credit at line rate after sweep 2")

    # credits after the sweep of frame 2, with grants stopped
    t = plan.slot_cycle(window_end + 60)
    for i in range(0, PORTS, 4):
        plan.read(t, REG_CREDIT + 64 * i + perm[i], "credit after sweep 2")
    for i in range(0, PORTS, 24):
        plan.read(t, REG_CREDIT + 64 * i + perm[(i + 1) % PORTS], "best-effort credit")
    plan.read(t, REG_ERROR)
    plan.read(t, REG_FRAME)
    plan.end_after_ring = True
    plan.perm = perm
    plan.window = (window_start, window_end)
    return plan


def fill_egress(plan, egress, ingress, slot, count=DEPTH_RESET):
    """Send count cells from one ingress to one egress, one a slot, so that its counter runs down."""
    for k in range(count):
        plan.update(plan.slot_cycle(slot + k, 1), ingress, egress)
    return slot + count


def return_burst(plan, cycle, egresses, count=1, step=2):
    for k in range(count):
        for e in egresses:
            plan.credit_return(cycle + step * k, e)
    return cycle + step * count


def delayed_returns(delay_lo, delay_hi, seed, start=0, stop=10 ** 9):
    """Each egress buffer sends a cell on after its own fixed delay."""
    rng = random.Random(seed)
    delays = [rng.randint(delay_lo, delay_hi) for _ in range(PORTS)]

    def policy(sim, x, cfg):
        if not start <= x < stop:
            return
        for e in range(PORTS):
            if cfg[e] is not None:
                sim.plan.credit_return(x + delays[e], e)
    return policy


def case_backlog():
    plan = Plan("backlog", "cell counts at line rate, saturated counts and update errors", seed=11)
    rng = plan.rng
    rules = []
    plan.return_policy = returns_by_rule(rules)

    # two cells drained by two overlapped matchings, and no third grant
    plan.update(plan.slot_cycle(10, 0), 1, 2)
    plan.update(plan.slot_cycle(11, 0), 1, 2)

    # one cell granted, then a new update 9, 10 and 11 cycles after the matching started
    for n, (i, o) in enumerate([(3, 4), (5, 6), (7, 8)]):
        s = 30 + 20 * n
        plan.update(plan.slot_cycle(s, 1), i, o)
        c0 = plan.slot_cycle(s + 1, 0)
        plan.update(c0 + 9 + n, i, o)
    # the same with the first cell taken by the second iteration
    for n, (i, o) in enumerate([(13, 14), (15, 16), (17, 18)]):
        s = 100 + 20 * n
        plan.update(plan.slot_cycle(s, 3), i, o)
        c0 = plan.slot_cycle(s, 0) - 2
        plan.update(c0 + 15 + 9 + n, i, o)

    # counts past the saturation of the backlog flops, drained against other ingresses
    s = 200
    for k in range(20):
        plan.update(plan.slot_cycle(s + k, 2), 9, 10)
    for k in range(12):
        for src in (11, 12, 19):
            plan.update(plan.slot_cycle(s + 2 + k, k % 4), src, 10)
    for k in range(9):
        plan.update(plan.slot_cycle(s + 40 + k, 0), 20, 21)
    for k in range(6):
        plan.update(plan.slot_cycle(s + 49 + 2 * k, 3), 20, 21)
        plan.update(plan.slot_cycle(s + 49 + 2 * k, 1), 22, 21)
    for k in range(8):
        plan.update(plan.slot_cycle(s + 43 + k, 1), 23, 21)

    # random arrivals on a block of eight ingress and eight egress
    s = 320
    last = {}
    for k in range(4 * 300):
        x = plan.slot_cycle(s) + k
        for i in range(24, 32):
            if last.get(i, -10) <= x - 4 and rng.random() < 0.22:
                plan.update(x, i, rng.choice(range(24, 32)))
                last[i] = x

    # one cell at a time on every ingress, to outputs counting up and then down, so that each
    # nominator and arbiter finds a single candidate at every position on both sides of its pointer
    s = 640
    for k in range(PORTS):
        for i in range(PORTS):
            plan.update(plan.slot_cycle(s + k, i % PHASES), i, (i + k) % PORTS)
            plan.update(plan.slot_cycle(s + PORTS + 8 + k, i % PHASES), i, (i - k) % PORTS)

    # every pair saturated behind blocked egresses, then drained in round-robin order
    s += 2 * PORTS + 24
    rules.append((None, 6, 20, 5, 0, plan.slot_cycle(s)))
    for i in range(PORTS):
        fill_egress(plan, (i - 1) % PORTS, i, s)
    s += DEPTH_RESET + 8
    for j in range(PORTS):
        for i in range(PORTS):
            for k in range(8):
                plan.update(plan.slot_cycle(s + 8 * j + k, i % PHASES), i, (i + j) % PORTS)
    s += 8 * PORTS + 4
    return_burst(plan, plan.slot_cycle(s), range(PORTS), 8, 1)
    rules.append((None, 6, 20, 5, plan.slot_cycle(s), 10 ** 9))

    # update errors: three updates too close, one for an output past 47
    s += 8 * PORTS
    t = plan.slot_cycle(s, 1)
    for d in range(5):
        plan.update(t + d, 30, 33)
    plan.update(t + 40, 31, 50)
    plan.update(t + 80, 31, 34)
    plan.update(t + 81, 32, 35)
    plan.update(t + 82, 32, 36)
    plan.read(t + 200, REG_ERROR)
    plan.write(t + 300, REG_ERROR, 0x8)
    plan.read(t + 400, REG_ERROR)
    plan.write(t + 500, REG_ERROR, 0xF)
    plan.read(t + 600, REG_ERROR)
    plan.end = t + 900
    plan.end_after_ring = True
    return plan


def case_room():
    plan = Plan("room", "egress room, credit returns, excess returns and EGRESS_DEPTH", seed=13)
    r = plan.release

    # one cell of room under overlapped matchings
    s = fill_egress(plan, 5, 0, 10, DEPTH_RESET - 1)
    for src in range(1, 9):
        plan.update(plan.slot_cycle(s + 10, 1), src, 5)
        plan.update(plan.slot_cycle(s + 11, 2), src, 5)
    t = return_burst(plan, plan.slot_cycle(s + 60, 0), [5])
    t = return_burst(plan, t + 200, [5], 3, 9)
    t = return_burst(plan, t + 200, [5], 20, 3)

    # an excess return, then exactly 32 cells of room
    t = return_burst(plan, t + 100, [7])
    plan.read(t + 100, REG_ERROR)
    plan.write(t + 400, REG_ERROR, 0x2)
    plan.read(t + 800, REG_ERROR)
    s = (t + 1000 - r) // PHASES
    s = fill_egress(plan, 7, 9, s, DEPTH_RESET + 2)
    t = return_burst(plan, plan.slot_cycle(s + 40), [7], 2, 5)

    # a return in the cycle in which a grant leaves, with the counter at the depth
    s += 60
    plan.update(plan.slot_cycle(s, 1), 10, 11)
    leave = plan.slot_cycle(s + 4, 0)
    plan.credit_return(leave, 11)
    plan.read(leave + 200, REG_ERROR)

    # EGRESS_DEPTH above and below the reset value
    t = leave + 600
    plan.write(t, REG_DEPTH, 34)
    plan.read(t + 400, REG_DEPTH)
    plan.mark(t + 400, 9, 34)
    t = return_burst(plan, t + 800, [13], 2, 7)
    plan.read(t + 200, REG_ERROR)
    t = return_burst(plan, t + 600, [13], 1)
    plan.read(t + 200, REG_ERROR)
    plan.write(t + 500, REG_ERROR, 0xF)
    s = (t + 900 - r) // PHASES
    s = fill_egress(plan, 13, 14, s, 36)
    t = return_burst(plan, plan.slot_cycle(s + 30), [13], 2, 5)
    plan.write(t + 400, REG_DEPTH, 0)
    plan.read(t + 800, REG_DEPTH)
    plan.write(t + 1200, REG_DEPTH, 32)
    plan.read(t + 1600, REG_DEPTH)
    plan.mark(t + 2000, 9, 32)

    # a return in cycle t reaches the arbitration of t + 4 and no earlier one: egresses 20 and 21
    # have no room and a cell waiting, and get one return in phase 3 and in phase 2
    s = (t + 2000 - r) // PHASES
    fill_egress(plan, 20, 22, s)
    fill_egress(plan, 21, 23, s)
    s += DEPTH_RESET + 8
    plan.update(plan.slot_cycle(s, 1), 24, 20)
    plan.update(plan.slot_cycle(s, 1), 25, 21)
    plan.credit_return(plan.slot_cycle(s + 10, 3), 20)
    plan.credit_return(plan.slot_cycle(s + 20, 2), 21)

    # an excess return on one full egress at a time sets ERROR bit 1
    t = plan.slot_cycle(s + 40)
    for e in (14, 33, 47):
        plan.credit_return(t, e)
        plan.read(t + 20, REG_ERROR)
        plan.write(t + 20, REG_ERROR, 0x2)
        t += 1000
    plan.read(t, REG_ERROR)
    plan.end = t
    plan.end_after_ring = True
    return plan


def returns_by_rule(rules):
    """Closed-loop returns. rules: (egresses or None for all, delay_lo, delay_hi, seed, start, stop);
    the first rule that covers an egress and the cycle decides its delay."""
    prepared = []

    # the rules are read at the first configuration, so that a case can add them after this call
    def policy(sim, x, cfg):
        if not prepared:
            for egresses, delay_lo, delay_hi, seed, start, stop in rules:
                rng = random.Random(seed)
                delays = [rng.randint(delay_lo, delay_hi) for _ in range(PORTS)]
                prepared.append((None if egresses is None else set(egresses), delays, start, stop))
        for e in range(PORTS):
            if cfg[e] is None:
                continue
            for egresses, delays, start, stop in prepared:
                if (egresses is None or e in egresses) and start <= x < stop:
                    sim.plan.credit_return(x + delays[e], e)
                    break
    return policy


def reservation(i, o):
    return REG_RESERVATION + 64 * i + o


def credit(i, o):
    return REG_CREDIT + 64 * i + o


def add_arbitration(plan, base, rules):
    """Urgency order, round robin, leftover slots, the second iteration and the class delay, on
    ingress and egress 0 to 39, from slot base (after the sweep of frame 1)."""
    rng = plan.rng
    r = plan.release
    credited = {(2, 11): 1, (2, 13): 300,
                (4, 20): 15, (5, 20): 300,
                (12, 14): 300, (13, 16): 15,
                (20, 25): 2000, (20, 27): 300,
                (18, 33): 2, (19, 37): 2}
    random_pairs = {}
    for i in range(24, 40):
        for o in rng.sample(range(24, 40), 2):
            random_pairs[(i, o)] = rng.choice([1, 2, 3, 300])
    for pair in list(random_pairs):
        if pair in credited:
            del random_pairs[pair]
    credited.update(random_pairs)
    t = r + 200
    for (i, o), value in sorted(credited.items()):
        plan.write(t, reservation(i, o), value)
        t += 8
    plan.barrier(r + FRAME_CYCLES - 400)

    # pointers of ingress 18 and 19 left just past a credited output, whose credit the sweep
    # of frame 1 then takes from -1 to +1
    plan.update(plan.slot_cycle(100, 1), 18, 33)
    plan.update(plan.slot_cycle(100, 1), 19, 37)

    # nomination by urgency: four blocked egresses get room together
    s = base
    for n, e in enumerate((10, 11, 12, 13)):
        fill_egress(plan, e, 20 + n, s)
    s += DEPTH_RESET + 8
    for n, o in enumerate((10, 11, 12, 13, 10, 11, 12, 13)):
        plan.update(plan.slot_cycle(s + n, 1), 2, o)
    return_burst(plan, plan.slot_cycle(s + 10), (10, 11, 12, 13), 2, 7)

    # grant by urgency at one egress
    s += 20
    fill_egress(plan, 20, 24, s)
    s += DEPTH_RESET + 8
    for src in (3, 4, 5, 6):
        plan.update(plan.slot_cycle(s, 1), src, 20)
        plan.update(plan.slot_cycle(s + 1, 1), src, 20)
    return_burst(plan, plan.slot_cycle(s + 10), [20], 8, 3)

    # round robin at an ingress and at an egress
    s += 20
    for n, e in enumerate((30, 31, 0)):
        fill_egress(plan, e, 25 + n, s)
    fill_egress(plan, 38, 28, s)
    s += DEPTH_RESET + 8
    for n, o in enumerate((30, 31, 0)):
        plan.update(plan.slot_cycle(s + n, 1), 7, o)
    for k in range(3):
        for src in (8, 9, 10, 11):
            plan.update(plan.slot_cycle(s + k, 2), src, 38)
    return_burst(plan, plan.slot_cycle(s + 10), (30, 31, 0))
    return_burst(plan, plan.slot_cycle(s + 10), [38], 12)

    # pairs without credit take the leftover slots
    s += 30
    fill_egress(plan, 14, 29, s)
    fill_egress(plan, 15, 30, s)
    fill_egress(plan, 16, 31, s)
    s += DEPTH_RESET + 8
    for k in range(5):
        plan.update(plan.slot_cycle(s + k, 1), 12, 14)
    for k in range(3):
        plan.update(plan.slot_cycle(s + 5 + k, 1), 12, 15)
    for k in range(3):
        plan.update(plan.slot_cycle(s + k, 2), 17, 16)
        plan.update(plan.slot_cycle(s + k, 3), 13, 16)
    return_burst(plan, plan.slot_cycle(s + 12), (14, 15), 8)
    return_burst(plan, plan.slot_cycle(s + 12), [16], 6)

    # the second iteration sees the grants of the first
    s += 30
    plan.update(plan.slot_cycle(s - 1, 1), 21, 26)
    plan.update(plan.slot_cycle(s - 1, 2), 20, 27)
    plan.update(plan.slot_cycle(s, 1), 20, 25)
    plan.update(plan.slot_cycle(s, 1), 21, 25)
    plan.update(plan.slot_cycle(s, 1), 22, 25)

    # the class follows a first-iteration grant of matching m from c0 + 8: ingress 18 holds cells
    # for a pair with credit 1 and for a blocked egress that its pointer favours at equal class, so
    # its pair is granted in m and m + 1 and not in m + 2
    s += 10
    fill_egress(plan, 35, 34, s)
    s += DEPTH_RESET + 8
    plan.update(plan.slot_cycle(s, 1), 18, 35)
    plan.update(plan.slot_cycle(s + 2, 1), 18, 35)
    c0 = plan.slot_cycle(s + 6)
    for k in range(3):
        plan.update(c0 - 3 + 4 * k, 18, 33)

    # and a second-iteration grant from c0 + 14: ingress 19 waits on a blocked egress, its credited
    # pair is first seen by NOM2 of m, and NOM1 of m + 3 still takes it at class 1
    s += 20
    fill_egress(plan, 39, 32, s)
    s += DEPTH_RESET + 8
    for k in range(3):
        plan.update(plan.slot_cycle(s + k, 1), 19, 39)
    c0 = plan.slot_cycle(s + 6)
    for k in range(3):
        plan.update(c0 + 2 + 4 * k, 19, 37)
    plan.credit_return(c0 + 3, 39)
    plan.credit_return(c0 + 9, 39)
    return_burst(plan, c0 + 80, [39], 3)

    # random contention with credited pairs, after room is back at every egress
    s += 30
    return_burst(plan, plan.slot_cycle(s), (10, 11, 12, 13, 20, 30, 31, 0, 38, 14, 15, 16, 33, 35, 39), 40)
    s += 40
    rules.append((range(40), 8, 40, 21, plan.slot_cycle(s), plan.slot_cycle(s + 500)))
    last = {}
    for k in range(4 * 300):
        x = plan.slot_cycle(s) + k
        for i in range(40):
            if last.get(i, -10) <= x - 4 and rng.random() < 0.10:
                if i >= 24:
                    o = rng.choice([o for (a, o) in random_pairs if a == i] + [rng.randrange(24, 40)])
                else:
                    o = rng.randrange(40)
                    if (i, o) in credited:
                        continue
                plan.update(x, i, o)
                last[i] = x
    return s + 340


def add_class_rounds(plan, rules, busy_ingress, busy_egress):
    """The urgency class at every ingress and egress but the busy ones, in rounds of half the ports,
    and the second iteration's exclusion of matched egresses."""
    def credited_output(i):
        o = (i + PORTS // 2) % PORTS
        return o - 1 if o in busy_egress else o

    tested = [i for i in range(PORTS) if i not in busy_ingress]
    t = plan.slot_cycle(2 * FRAME_SLOTS + 410)
    for i in tested:
        plan.write(t, reservation(i, credited_output(i)), 100)
    plan.barrier(plan.slot_cycle(3 * FRAME_SLOTS) - 50)
    t = plan.slot_cycle(3 * FRAME_SLOTS + 420)
    for i in tested:
        plan.read(t, credit(i, credited_output(i)), "one sweep of a new reservation")

    # a credited pair behind a blocked egress keeps its ingress from all its cells for open egresses
    s = 4 * FRAME_SLOTS + 420
    half = PORTS // 2
    for group in (range(half), range(half, PORTS)):
        ingress = [i for i in group if i in tested]
        blocked = sorted(set(credited_output(i) for i in ingress))
        fillers = [i for i in tested if i not in group][:len(blocked)]
        opened = [o for o in group if o not in busy_egress]
        rules.append((opened, 6, 20, 23, plan.slot_cycle(s), plan.slot_cycle(s + 150)))
        for f, e in zip(fillers, blocked):
            fill_egress(plan, e, f, s)
        s += DEPTH_RESET + 8
        for i in ingress:
            plan.update(plan.slot_cycle(s, i % PHASES), i, credited_output(i))
            plan.update(plan.slot_cycle(s + 1, i % PHASES), i, credited_output(i))
            for k, o in enumerate(opened):
                plan.update(plan.slot_cycle(s + 2 + k, i % PHASES), i, o)
        s += len(opened) + 20
        cells = {e: 2 * sum(1 for i in ingress if credited_output(i) == e) for e in blocked}
        for e in blocked:
            return_burst(plan, plan.slot_cycle(s), [e], cells[e], 1)
        s += 60
        for e in blocked:
            return_burst(plan, plan.slot_cycle(s), [e], DEPTH_RESET, 1)
        s += 20

    # the egress side: behind each blocked egress wait a credited request and one without credit
    # from the ingress that the filler left the grant pointer at, and a single return must go to the
    # credited one; the offset of that ingress from the egress changes from round to round
    for offset in (0, 1, 2):
        for group in (range(half, PORTS), range(half)):
            waiting = []
            used = set()
            for e in group:
                owners = [i for i in tested if credited_output(i) == e and i not in used]
                other = (e + offset) % PORTS
                filler = (other - 1) % PORTS
                if owners and e not in busy_egress and other in tested and filler in tested \
                        and other not in used and other != owners[0] and credited_output(other) != e:
                    waiting.append((e, owners[0], other, filler))
                    used.update((owners[0], other))
            for e, owner, other, filler in waiting:
                fill_egress(plan, e, filler, s)
            s += DEPTH_RESET + 4
            for e, owner, other, filler in waiting:
                plan.update(plan.slot_cycle(s, 1), owner, e)
                plan.update(plan.slot_cycle(s, 1), other, e)
            for k in (10, 20):
                for e, owner, other, filler in waiting:
                    plan.credit_return(plan.slot_cycle(s + k, 3), e)
            s += 30
            for e, owner, other, filler in waiting:
                return_burst(plan, plan.slot_cycle(s), [e], DEPTH_RESET, 1)
            s += 20

    # the second iteration passes over an egress matched in the first: ingress 47, with its pointer
    # at 2, loses egress 2 to a credited pair in NOM1 and must take egress 3 in NOM2
    plan.update(plan.slot_cycle(s, 3), 47, 1)
    fill_egress(plan, 3, 36, s + 2)
    s += DEPTH_RESET + 4
    for k in range(3):
        plan.update(plan.slot_cycle(s + k, 3), 47, 3)
    c0 = plan.slot_cycle(s + 8)
    plan.update(c0 - 3, 26, 2)
    plan.update(c0 - 3, 47, 2)
    plan.credit_return(c0 + 5, 3)
    return_burst(plan, c0 + 40, [3], 2)


def case_sweep():
    plan = Plan("sweep", "frame sweep, credit saturation at both ends, urgency and round robin", seed=19)
    r = plan.release
    ceiling = (40, 41)
    floor = (42, 43)
    merged = (44, 45)
    rules = [((floor[1], merged[1]), 9, 9, 1, 0, 10 ** 9)]

    # reservations written at once, so that a sweep of the first frame would find them
    plan.write(r + 8, reservation(*ceiling), 4095)
    plan.write(r + 8, reservation(*merged), 7)
    plan.write(r + 8, reservation(7, 47), 300)
    plan.read(r + 8, reservation(*ceiling))
    plan.read(r + 8, reservation(*floor))
    end = add_arbitration(plan, FRAME_SLOTS + 420, rules)
    plan.return_policy = returns_by_rule(rules)
    t = plan.slot_cycle(1800)
    plan.read(t, credit(*ceiling), "no sweep in the first frame")
    plan.read(t, credit(*merged), "no sweep in the first frame")
    plan.read(t, credit(7, 47), "no sweep in the first frame")
    plan.read(t, REG_FRAME)

    # the floor pair is granted in every slot from the first until its credit rests at -32768
    floor_end = 32792
    for s in range(floor_end):
        plan.update(plan.slot_cycle(s, 0), *floor)

    # a pair granted in every slot has the sweep and a grant in the same slot of each frame
    merged_end = 3 * FRAME_SLOTS + 440
    for s in range(merged_end):
        plan.update(plan.slot_cycle(s, 1), *merged)
    plan.read(plan.slot_cycle(merged_end + 20), credit(*merged), "grants and three sweeps")

    # the ceiling pair gains 4095 a frame up to +32767, loses one cell in frame 10 and is full again
    for frame in (1, 2, 8, 9, 10, 11, 15):
        t = plan.slot_cycle(frame * FRAME_SLOTS + 560)
        plan.read(t, credit(*ceiling), "ceiling pair after sweep %d" % frame)
        plan.read(t, credit(*floor), "floor pair in frame %d" % frame)
        if frame in (1, 9, 15):
            plan.read(t, REG_FRAME)
        if frame == 10:
            plan.update(plan.slot_cycle(frame * FRAME_SLOTS + 600, 1), *ceiling)
            plan.read(plan.slot_cycle(frame * FRAME_SLOTS + 700), credit(*ceiling), "ceiling pair after one grant")
    add_class_rounds(plan, rules, (ceiling[0], floor[0], merged[0]), (ceiling[1], floor[1], merged[1]))

    t = plan.slot_cycle(floor_end + 8)
    plan.read(t, credit(*floor), "floor pair at -32768 after further grants")
    plan.read(t, REG_ERROR)
    plan.ring.sort(key=lambda op: op.not_before)
    plan.end = plan.slot_cycle(max(end, floor_end + 10))
    plan.end_after_ring = True
    return plan


def idle_ring_checks(plan, t):
    """Register map checks that need an idle scheduler."""
    plan.read(t, REG_ID)
    plan.read(t + 8, REG_DEPTH)
    plan.read(t + 16, REG_ERROR)
    plan.read(t + 24, REG_FRAME)
    for addr in (0x0004, 0x3FFF, 0x4C00, 0x4030, 0x8BFF, 0x8030, 0xC000, 0xFFFF):
        plan.read(t + 32, addr).expect_error = True
    for addr in (REG_ID, REG_FRAME, REG_CREDIT + 64 * 3 + 4, 0x0005):
        plan.write(t + 40, addr, 0x1234).expect_error = True
    pair = REG_RESERVATION + 64 * 2 + 3
    for value in (2, 1, 0x555, 0xAAA, 0xFFF, 0x1234):
        plan.write(t + 48, pair, value)
        plan.read(t + 56, pair)
    plan.read(t + 64, REG_CREDIT + 64 * 2 + 3)
    plan.read(t + 64, REG_CREDIT + 64 * 47 + 47)
    plan.write(t + 72, REG_DEPTH, 0x7F)
    plan.read(t + 80, REG_DEPTH)
    plan.write(t + 88, REG_DEPTH, 32)
    plan.read(t + 96, REG_DEPTH)


def case_ring():
    plan = Plan("ring", "register ring: register map, pass-through, collisions and replies in clk reset", seed=23)
    r = plan.release
    idle_ring_checks(plan, r + 100)

    # packets for other nodes pass one ring cycle later, a reply from node 0 included
    t = r + 100
    for packet in ([0x03, 0x12, 0x34, 0x56, 0x78], [0x87, 0x00, 0x01, 0xBE, 0xEF], [0x5F, 0xFF, 0xFF, 0x00, 0x01],
                   [0x80, 0x00, 0x00, 0x5C, 0x48], [0xA1, 0x40, 0x00, 0x00, 0x00]):
        op = plan.passthrough(t, packet)
        op.latency1 = True

    # a reply meets packets for other nodes and leaves between them
    op = plan.read(t, REG_CREDIT + 64 * 5 + 6)
    op.nowait = True
    for n in range(4):
        op = plan.passthrough(t, [0x04 + n, 0x10, 0x20 + n, 0x30, 0x40 + n])
        op.nowait = True
    plan.read(t, REG_ID)

    # a second request while one waits is dropped without a reply
    op = plan.read(t, REG_ID)
    op.nowait = True
    op = plan.read(t, REG_DEPTH)
    op.drop = True
    plan.read(t, REG_FRAME)

    # replies with the error bit while clk logic is in reset
    busy = r + 400 + 170 * len(plan.ring)
    plan.barrier(busy)
    slot = (busy + 400 - r) // PHASES
    fall = plan.slot_cycle(slot)
    release = plan.reset(fall, 1, 1200)
    q = first_ring_cycle(fall) - 2
    op = plan.read(ring_cycle_to_clk(q), REG_ID, "on its way when the reset begins")
    op.expect_error = True
    for addr in (REG_ID, REG_DEPTH, REG_CREDIT + 64 * 1 + 1):
        plan.read(fall + 100, addr).expect_error = True
    plan.write(fall + 100, REG_RESERVATION + 64 * 1 + 1, 77).expect_error = True
    plan.read(release + 200, REG_RESERVATION + 64 * 1 + 1)
    plan.read(release + 200, REG_ID)
    plan.read(release + 200, REG_FRAME)
    plan.read(release + 200, REG_DEPTH)
    plan.end = release + 2000
    plan.end_after_ring = True
    return plan


def permutation_traffic(plan, perm, first_slot, last_slot, skip=()):
    for i in range(PORTS):
        for s in range(first_slot, last_slot):
            if (i, s) not in skip:
                plan.update(plan.slot_cycle(s, i % PHASES), i, perm[i])


def case_reset_clk():
    plan = Plan("reset_clk", "rst_n alone in mid-traffic, and accesses in the first cycle after it", seed=29)
    rng = plan.rng
    r = plan.release
    perm = permutation(rng)
    plan.return_policy = delayed_returns(36, 44, 3)

    # traffic with egress buffers part full, and an odd count of ring accesses
    extra = {}
    for k in range(60):
        extra[(rng.randrange(PORTS), 200 + k)] = rng.randrange(PORTS)
    permutation_traffic(plan, perm, 5, 301, skip=extra)
    for (i, s), o in extra.items():
        plan.update(plan.slot_cycle(s, i % PHASES), i, o)
    plan.write(r + 100, REG_RESERVATION + 64 * 1 + 1, 100)
    plan.read(r + 300, REG_RESERVATION + 64 * 1 + 1)
    plan.write(r + 500, REG_DEPTH, 32)
    plan.barrier(plan.slot_cycle(300) - 100)
    plan.update(plan.slot_cycle(150, 1), 47, perm[47] ^ 1)
    plan.update(plan.slot_cycle(150, 1) + 1, 47, perm[47])

    # rst_n alone at phase 0 of slot 300, eight cycles long
    fall = plan.slot_cycle(300)
    plan.clear_updates(fall - 2, fall + 8)
    release = plan.reset(fall, 1, 8)

    # an update on every port in the first cycle after the release, then full load
    for i in range(PORTS):
        plan.update(release, i, (i + 5) % PORTS)
    q = first_ring_cycle(release) - 4
    plan.read(ring_cycle_to_clk(q), REG_RESERVATION + 64 * 1 + 1, "first access after rst_n")
    plan.read(release + 100, REG_ERROR)
    plan.read(release + 100, REG_FRAME)
    plan.read(release + 100, REG_DEPTH)
    after = lambda s, p=0: plan.slot_cycle(s, p, release)
    for i in range(PORTS):
        for s in range(2, 400):
            plan.update(after(s, i % PHASES), i, perm[i])

    # no room lost: with returns stopped an egress takes exactly 32 cells
    stop = after(520)
    plan.return_policy = delayed_returns(36, 44, 3, 0, stop)
    for k in range(DEPTH_RESET + 2):
        plan.update(after(600 + k, 1), 3, 17)

    # a request on its way when a second, long rst_n begins
    fall2 = after(700)
    q = first_ring_cycle(fall2) - 3
    op = plan.read(ring_cycle_to_clk(q), REG_CREDIT + 64 * 3 + 17, "on its way when rst_n begins")
    op.expect_error = True
    release2 = plan.reset(fall2, 1, 600)
    plan.read(release2 + 100, REG_ID)
    plan.read(release2 + 100, REG_CREDIT + 64 * 3 + 17)

    # pair (1, 1) gains 100 of credit in the sweep of frame 1
    plan.write(release2 + 200, reservation(1, 1), 100)

    # the first ingress of every slice loses its first iteration across the frame boundary, so
    # that a second-iteration grant holds its credit SRAM when the sweep wants to start there
    for n in range(6):
        first, contested, other = 8 * n, (8 * n + 10) % PORTS, (8 * n + 13) % PORTS
        for k in range(-10, 3):
            slot = FRAME_SLOTS + k
            plan.update(plan.slot_cycle(slot, 0, release2), first, contested if k % 2 == 0 else other)
            plan.update(plan.slot_cycle(slot, 1, release2), first + 1, contested)
            plan.update(plan.slot_cycle(slot, 2, release2), first + 2, contested)
    t = plan.slot_cycle(FRAME_SLOTS + 420, 0, release2)
    plan.read(t, credit(1, 1), "credit before the third rst_n")
    fall3 = plan.slot_cycle(FRAME_SLOTS + 600, 0, release2)
    plan.barrier(fall3 - 100)
    release3 = plan.reset(fall3, 1, 6)

    # neither comes back after rst_n: two credit reads and a reservation read, all zero
    plan.read(release3, credit(1, 1), "first credit read after rst_n")
    plan.read(release3, credit(1, 1), "second credit read after rst_n")
    plan.read(release3, reservation(1, 1), "reservation after rst_n")

    # pair (1, 1) wins no nomination or grant on an old class: ingress 1 has cells for outputs 0
    # and 1 at equal class, and ingress 4 competes for egress 1 with the grant pointer past 1
    def contest(slot):
        plan.update(plan.slot_cycle(slot, 1, release3), 2, 1)
        for k in range(3):
            plan.update(plan.slot_cycle(slot + 10 + k, 0, release3), 1, 0)
            plan.update(plan.slot_cycle(slot + 10 + k, 1, release3), 1, 1)
            plan.update(plan.slot_cycle(slot + 10 + k, 0, release3), 4, 1)
    contest(20)

    # and the sweep of frame 1 adds nothing to it
    t = plan.slot_cycle(FRAME_SLOTS + 420, 0, release3)
    plan.read(t, credit(1, 1), "credit after the first sweep")
    plan.read(t, reservation(1, 1), "reservation after the first sweep")
    contest(FRAME_SLOTS + 440)
    plan.end = plan.slot_cycle(FRAME_SLOTS + 500, 0, release3)
    plan.end_after_ring = True
    return plan


def case_reset_ring():
    plan = Plan("reset_ring", "ring_rst_n alone in mid-traffic; scheduling goes on", seed=31)
    rng = plan.rng
    r = plan.release
    perm = permutation(rng)
    plan.return_policy = delayed_returns(10, 30, 7)
    permutation_traffic(plan, perm, 5, 1100)

    # an odd count of accesses, then a ring reset with the node idle
    t = r + 100
    plan.write(t, REG_RESERVATION + 64 * 2 + 2, 9)
    plan.read(t, REG_RESERVATION + 64 * 2 + 2)
    plan.read(t, REG_ID)
    plan.ring_reset(t, 4)
    plan.read(t, REG_RESERVATION + 64 * 2 + 2, "first ring cycle after ring_rst_n")

    # a ring reset while the node receives a request
    op = plan.read(t, REG_ID)
    op.mid_reset = 2
    op.reset_length = 5
    op.drop = True
    plan.read(t, REG_DEPTH)

    # a ring reset while a reply leaves
    op = plan.read(t, REG_FRAME)
    op.nowait = True
    op.drop = True
    plan.ring_reset(t, 4, on_reply=True)
    plan.read(t, REG_ID)

    # a ring reset while the clk side works on a write
    op = plan.write(t, REG_RESERVATION + 64 * 2 + 2, 7)
    op.nowait = True
    op.drop = True
    plan.ring_reset(t, 3)
    plan.read(t, REG_RESERVATION + 64 * 2 + 2)
    plan.passthrough(t, [0x02, 0x55, 0xAA, 0x55, 0xAA]).latency1 = True
    plan.read(t, REG_ERROR)

    # ring_rst_n falls in each ring cycle from the last byte of a write request on, so that the
    # reset acts at each edge from the end of the request to just before its reply, which spans
    # the window in which the clk side has done the write and the ring side has not yet seen the
    # acknowledge; the write lands once or not at all, nothing else changes, and the next
    # request gets one correct reply
    pairs = [(6, 10 + k) for k in range(5)]
    schedule_ring(plan)
    first = (max(op.end_hi for op in plan.ring) + 100 - r) // PHASES
    t = plan.slot_cycle(first)
    plan.barrier(t - 8)
    for k, pair in enumerate(pairs):
        plan.write(t, reservation(*pair), 0x100 + k)
    for k, pair in enumerate(pairs):
        t = plan.slot_cycle(first + 250 + 150 * k)
        plan.barrier(t - 8)
        op = plan.write(t, reservation(*pair), 0xA00 + k)
        op.nowait = True
        op.drop = True
        q = first_ring_cycle(t)
        plan.ring_reset(ring_cycle_to_clk(q + 4 + k), 3)
        plan.read(t, REG_ID)
        plan.read(t, reservation(*pair))
    t = plan.slot_cycle(first + 1050)
    plan.barrier(t - 8)
    for pair in pairs:
        plan.read(t, reservation(*pair))
    plan.read(t, reservation(2, 2))
    plan.read(t, REG_DEPTH)
    plan.read(t, REG_ERROR)

    # a request that starts while ring_rst_n is low and ends after the release is dropped whole
    t = plan.slot_cycle(first + 1400)
    plan.barrier(t - 8)
    op = plan.ring_reset(t, 4)
    op.raw = [0x40, 0x41, 0x8A, 0x07, 0x77]
    op.mid_reset = 2
    plan.read(t, reservation(*pairs[0]))
    plan.read(t, REG_ID)
    plan.end = plan.slot_cycle(first + 1600)
    plan.end_after_ring = True
    return plan


def case_no_room():
    plan = Plan("no_room", "a full egress leaves the other pairs of its ingress free", seed=37)
    r = plan.release

    # egress 5, 20 and 33 fill up from ingress 1, 2 and 3 and return nothing
    s = 10
    for e, src in ((5, 1), (20, 2), (33, 3)):
        fill_egress(plan, e, src, s)
    s += DEPTH_RESET + 8

    # ingress 0, 4 and 10 hold cells for a full egress first in pointer order and for open ones
    # behind it; ingress 11 and 12 compete for the open ones, so that NOM2 matters too
    for k in range(6):
        plan.update(plan.slot_cycle(s + k, 0), 0, 5)
        plan.update(plan.slot_cycle(s + 6 + k, 0), 0, 9)
        plan.update(plan.slot_cycle(s + k, 1), 4, 20)
        plan.update(plan.slot_cycle(s + 6 + k, 1), 4, 21)
        plan.update(plan.slot_cycle(s + k, 2), 10, 33)
        plan.update(plan.slot_cycle(s + 6 + k, 2), 10, 34 + k % 2)
        plan.update(plan.slot_cycle(s + 6 + k, 3), 11, 9)
        plan.update(plan.slot_cycle(s + 6 + k, 0), 12, 21)
    s += 40

    # room for one cell at a time, returned in each phase and at each offset to the masks
    t = plan.slot_cycle(s)
    for n in range(12):
        for e in (5, 20, 33):
            plan.credit_return(t + 23 * n + (e % 4), e)
    s += 80

    # room for two cells in one slot, while new cells keep coming for every pair
    for k in range(8):
        for i, full, other in ((0, 5, 9), (4, 20, 21), (10, 33, 35)):
            plan.update(plan.slot_cycle(s + 2 * k, i % PHASES) + 1, i, full)
            plan.update(plan.slot_cycle(s + 2 * k + 1, i % PHASES) + 1, i, other)
    t = plan.slot_cycle(s + 4)
    for n in range(4):
        for e in (5, 20, 33):
            plan.credit_return(t + 40 * n + (n % 4), e)
            plan.credit_return(t + 40 * n + (n % 4) + 2, e)
    s += 60

    # after rst_n alone the kept mask is empty, so NOM1 of the first three matchings still offer
    # the full egress; from then on only the mask of ARB1 and ARB2 keeps it out
    fall = plan.slot_cycle(s, 2)
    release = plan.reset(fall, 1, 6)
    plan.clear_updates(fall - 2, fall + 8)
    after = lambda n, p=0: plan.slot_cycle(n, p, release)
    for k in range(4):
        plan.update(after(0, 0) + 4 * k, 0, 5)
        plan.update(after(0, 1) + 4 * k, 0, 9)
        plan.update(after(0, 2) + 4 * k, 4, 20)
        plan.update(after(0, 3) + 4 * k, 4, 21)
    plan.update(after(1, 1), 12, 9)
    plan.update(after(2, 2), 11, 21)

    # room comes back in full; every egress takes its waiting cells and no more than 32
    t = after(60)
    return_burst(plan, t, (5, 20, 33), DEPTH_RESET, 1)
    plan.read(t + 400, REG_ERROR)
    plan.end = t + 600
    plan.end_after_ring = True
    return plan


def case_depth():
    plan = Plan("depth", "EGRESS_DEPTH writes move every egress counter", seed=41)
    r = plan.release

    # egress 9 holds 12 cells when the depth drops from 32 to 20
    s = fill_egress(plan, 9, 1, 10, 12)
    t = plan.slot_cycle(s + 10)
    plan.write(t, REG_DEPTH, 20)
    plan.read(t, REG_DEPTH)
    plan.mark(t + 400, 9, 20)

    # so egress 9 takes 8 more cells and egress 5, empty, takes 20
    s = (t + 600 - r) // PHASES
    fill_egress(plan, 9, 2, s, 12)
    fill_egress(plan, 5, 0, s, 25)
    s += 40

    # an idle egress stands at the new depth, so one return is an excess return
    plan.credit_return(plan.slot_cycle(s), 30)
    plan.read(plan.slot_cycle(s) + 100, REG_ERROR)
    plan.write(plan.slot_cycle(s) + 200, REG_ERROR, 0x2)
    s += 150

    # returns let the cells still waiting for egress 5 and 9 through; then 48 gives 28 more places
    t = return_burst(plan, plan.slot_cycle(s), [5], 5, 3)
    return_burst(plan, plan.slot_cycle(s), [9], 4, 5)
    s += 40
    t = plan.slot_cycle(s)
    plan.write(t, REG_DEPTH, 48)
    plan.read(t, REG_DEPTH)
    plan.mark(t + 400, 9, 48)
    s = (t + 600 - r) // PHASES
    fill_egress(plan, 5, 3, s, 30)
    fill_egress(plan, 40, 4, s, 50)
    s += 80

    # a write of 0 is taken as 1 and takes counters below zero, so room comes back only when
    # returns have brought a counter above zero again; single returns then let one cell each through
    t = plan.slot_cycle(s)
    plan.write(t, REG_DEPTH, 0)
    plan.read(t, REG_DEPTH)
    plan.mark(t + 400, 9, 1)
    s = (t + 600 - r) // PHASES
    for k in range(3):
        plan.update(plan.slot_cycle(s + k, 1), 6, 9)
    t = return_burst(plan, plan.slot_cycle(s + 10), [9], 19, 1)
    t = return_burst(plan, t + 40, [9], 3, 40)
    t = return_burst(plan, t + 40, [5, 40], 47, 1)
    t = return_burst(plan, t + 40, [5, 40], 2, 40)
    s = (t + 100 - r) // PHASES

    # back to 32 with buffers part full; egress 9 and 40 fill up to 32 exactly
    t = plan.slot_cycle(s)
    plan.write(t, REG_DEPTH, 32)
    plan.read(t, REG_DEPTH)
    plan.mark(t + 400, 9, 32)
    s = (t + 600 - r) // PHASES
    fill_egress(plan, 9, 8, s, 34)
    fill_egress(plan, 40, 9, s, 34)
    fill_egress(plan, 30, 10, s, 34)
    t = plan.slot_cycle(s + 50)
    plan.read(t, REG_ERROR)
    plan.read(t, REG_DEPTH)
    plan.end = t + 200
    plan.end_after_ring = True
    return plan


def case_reset_mid_slot():
    plan = Plan("reset_mid_slot", "rst_n alone in each phase of a slot, and no egress room lost", seed=43)
    rng = plan.rng
    perm = permutation(rng)
    plan.return_policy = delayed_returns(20, 40, 5)
    release = plan.release
    first = 4
    for phase in (1, 2, 3, 0):
        last = first + 40
        for i in range(PORTS):
            for s in range(first, last):
                plan.update(plan.slot_cycle(s, i % PHASES, release), i, perm[(i + phase) % PORTS])
        fall = plan.slot_cycle(last + 2, phase, release)
        plan.clear_updates(fall - 2, fall + 8)
        release = plan.reset(fall, 1, 4 + phase)
        first = 2

    # with the returns all in, every egress takes exactly 32 cells once more
    stop = plan.slot_cycle(30, 0, release)
    plan.return_policy = delayed_returns(20, 40, 5, 0, stop)
    s = 60
    for k in range(DEPTH_RESET + 1):
        for i in range(PORTS):
            plan.update(plan.slot_cycle(s + k, i % PHASES, release), i, perm[i])
    plan.read(plan.slot_cycle(s + 50, 0, release), REG_ERROR)
    plan.end = plan.slot_cycle(s + 70, 0, release)
    plan.end_after_ring = True
    return plan


def case_reset_apart():
    plan = Plan("reset_apart", "rst_n and ring_rst_n four ring_clk cycles apart, in both orders, under traffic",
                seed=59)
    rng = plan.rng
    r = plan.release
    perm = permutation(rng)
    depth = 13
    partly, full = 5, 20
    partly_in, full_in = perm.index(partly), perm.index(full)
    rules = [([e for e in range(PORTS) if e not in (partly, full)], 36, 44, 61, 0, 10 ** 9)]
    plan.return_policy = returns_by_rule(rules)
    gap_ps = int(RESET_APART_NS * 1000)

    # a shallow depth, then egress 5 part full and egress 20 full, neither returning anything
    plan.write(r + 8, REG_DEPTH, depth)
    plan.read(r + 8, REG_DEPTH)
    plan.barrier(r + 390)
    plan.mark(r + 400, 9, depth)
    fill_egress(plan, partly, partly_in, 100, 9)
    fill_egress(plan, full, full_in, 100, depth)
    busy = [i for i in range(PORTS) if i not in (partly_in, full_in)]
    for i in busy:
        for s in range(100, 700):
            plan.update(plan.slot_cycle(s, i % PHASES), i, perm[i])

    def quiet(fall):
        plan.clear_updates(fall - 2, fall + RESET_FIRST)

    # ring_rst_n first, then rst_n 40 ns after it rises, with the reset of clk acting in phase 1
    # of a slot that shows a configuration; the last ring request before them is a write
    plan.write(plan.slot_cycle(140), reservation(1, 2), 0x5A5)
    start = plan.slot_cycle(200)
    while (ResetPair(start, True, 35000, gap_ps, 5000).clk_fall + RESET_FIRST - r) % PHASES != 1:
        start += 1
    plan.barrier(start - 40)
    first = plan.reset_pair(start, True, 35000, gap_ps, 5000)
    quiet(first.clk_fall)
    after = first.clk_release

    # egress 5 takes 4 more cells and egress 20 none, and the depth and cleared word stay
    for k in range(6):
        plan.update(plan.slot_cycle(10 + k, 1, after), partly_in, partly)
    for k in range(3):
        plan.update(plan.slot_cycle(10 + k, 3, after), full_in, full)
    t = after + 200
    plan.read(t, reservation(1, 2), "written before both resets")
    plan.read(t, REG_DEPTH)
    plan.read(t, REG_ERROR)
    plan.write(t + 400, reservation(3, 4), 0x3C3)

    # rst_n first, then ring_rst_n 40 ns after it rises. rst_n rises 0.3 ns after a clk edge and
    # 1.275 ns before a ring_clk edge, so that a ring reset close behind it would meet the end of
    # the clk reset in the ring domain. The reset of clk acts in phase 0 with a new configuration
    # on the pins.
    start = after + 1000
    while (start + RESET_FIRST - after) % PHASES != 0 or \
            abs((RING_EDGE_NS - start * CLK_NS - 19.675) % RING_NS - 1.275) > 0.01:
        start += 1
    plan.barrier(start - 40)
    second = plan.reset_pair(start, False, 19675, gap_ps, 35000)
    quiet(second.clk_fall)
    after = second.clk_release

    # room comes back one cell per return at both egresses
    for e, i in ((partly, partly_in), (full, full_in)):
        for k in range(3):
            plan.update(plan.slot_cycle(10 + k, 1, after), i, e)
        return_burst(plan, plan.slot_cycle(40, 2, after), [e], 2, 9)
    t = after + 200
    plan.read(t, reservation(3, 4), "written before both resets")
    plan.read(t, reservation(1, 2))
    plan.read(t, REG_DEPTH)
    plan.read(t, REG_ERROR)
    plan.end = plan.slot_cycle(120, 0, after)
    plan.end_after_ring = True
    return plan


def case_credit_cap():
    plan = Plan("credit_cap", "idle pairs bank at most twice their reservation under the credit-cap sweep", seed=47)
    r = plan.release
    banking = (1, 2)
    largest = (9, 10)
    to_zero = (17, 18)
    lowered = (25, 26)
    drained = (41, 42)
    burst = (4, 44)
    rival = (5, 44)
    merged = (12, 13)
    written = (20, 21)
    negative = (33, 34)
    plan.return_policy = delayed_returns(12, 24, 53)

    def frame_slot(frame, slot=0):
        return plan.slot_cycle(frame * FRAME_SLOTS + slot)

    def read_credits(t, pairs, note):
        for pair in pairs:
            plan.read(t, credit(*pair), note)

    # reservations in place before the first sweep; the negative pair keeps 0 for one sweep
    for pair, value in ((banking, 5), (largest, 4095), (to_zero, 100), (lowered, 1000), (drained, 100),
                        (burst, 6), (merged, 50), (written, 100)):
        plan.write(r + 8, reservation(*pair), value)
    plan.read(r + 8, reservation(*largest))

    # 25 grants take the negative pair to -25
    for s in range(10, 35):
        plan.update(plan.slot_cycle(s, 1), *negative)
    read_credits(plan.slot_cycle(300), (negative, banking), "no sweep in the first frame")
    plan.barrier(frame_slot(1) - 50)

    # sweep 1: every pair gains its reservation, and a cap of 0 leaves -25 alone
    everyone = (banking, largest, to_zero, lowered, drained, burst, merged, written, negative)
    read_credits(frame_slot(1, 420), everyone, "after sweep 1")
    plan.write(frame_slot(1, 420), reservation(*negative), 20)
    plan.barrier(frame_slot(2) - 50)

    # sweep 2 meets a reservation write on the word it is about to visit, so it adds and caps
    # with the old 100 or the new 30
    plan.write(frame_slot(2, 92), reservation(*written), 30)
    read_credits(frame_slot(2, 420), everyone, "after sweep 2")

    # banked credit under a lowered reservation, a reservation of zero, and a partly drained pair
    plan.write(frame_slot(2, 420), reservation(*to_zero), 0)
    plan.write(frame_slot(2, 420), reservation(*lowered), 300)
    for s in range(1500, 1550):
        plan.update(frame_slot(2, s) + 2, *drained)
    plan.read(frame_slot(2, 1700), credit(*drained), "50 cells granted at the cap")
    plan.barrier(frame_slot(3) - 50)

    # sweep 3 meets a grant in the slot in which it visits the merged pair
    for s in range(92, 116):
        plan.update(frame_slot(3, s) + 3, *merged)
    read_credits(frame_slot(3, 420), everyone, "after sweep 3")
    plan.read(frame_slot(3, 420), reservation(*to_zero))
    plan.read(frame_slot(3, 420), reservation(*lowered))
    plan.barrier(frame_slot(4) - 50)

    # a credit read in the window of sweep 4
    plan.read(frame_slot(4, 50), credit(*negative), "during sweep 4")
    read_credits(frame_slot(4, 420), (negative, burst, banking, lowered, merged, largest), "after sweep 4")

    # a burst from the idle pair beats a pair without credit for as many cells as it banked
    for s in range(1100, 1130):
        plan.update(frame_slot(4, s), *burst)
        plan.update(frame_slot(4, s) + 1, *rival)
    plan.read(frame_slot(4, 1300), credit(*burst), "after the burst")
    plan.barrier(frame_slot(5) - 50)

    read_credits(frame_slot(5, 420), (negative, burst, banking, largest), "after sweep 5")
    plan.read(frame_slot(5, 420), REG_ERROR)
    plan.end = frame_slot(5, 500)
    plan.end_after_ring = True
    return plan


CASES = {
    "latency": case_latency,
    "workload": case_workload,
    "backlog": case_backlog,
    "room": case_room,
    "sweep": case_sweep,
    "ring": case_ring,
    "reset_clk": case_reset_clk,
    "reset_ring": case_reset_ring,
    "no_room": case_no_room,
    "depth": case_depth,
    "reset_mid_slot": case_reset_mid_slot,
    "reset_apart": case_reset_apart,
    "credit_cap": case_credit_cap,
}

# The credit-cap revision has its own files for the cases whose outcome the cap changes, and runs
# the other cases from the base files, which expect the same under both rules.
REVISION_CASES = {
    "base": sorted(name for name in CASES if name != "credit_cap"),
    "eco": ["credit_cap", "sweep"],
}


def finish_end(plan):
    """Place the end after the last ring op when the case asks for it."""
    if getattr(plan, "end_after_ring", False):
        schedule_ring(plan)
        last = max(op.end_hi for op in plan.ring)
        plan.end = max(plan.end, last + 64)


def build(name, classes, revision="base"):
    plan = CASES[name]()
    finish_end(plan)
    sim = Sim(plan, classes, revision)
    sim.prepare_watchers()
    sim.run()
    sim.expect_ring()
    return sim


def summary(sim):
    plan = sim.plan
    lines = []
    if plan.name == "workload":
        perm = plan.perm
        ws, we = plan.window
        a, b = plan.slot_cycle(ws), plan.slot_cycle(we)
        count = sum(1 for x, e, i in sim.grant_log if a <= x < b and perm[i] == e)
        lines.append("grants_per_port_slot %.4f" % (count / (PORTS * (we - ws))))
    latencies = []
    for cycle, code, i, o in plan.marks:
        if code == 4:
            hit = [x for x, e, g in sim.grant_log if e == o and g == i and x > cycle]
            latencies.append(hit[0] - cycle)
    if latencies:
        lines.append("occ_to_xbar_cycles %d (each: %s)" % (max(latencies), " ".join(map(str, latencies))))
    lines.append("cycles %d, grants %d, updates accepted %d" % (plan.end, len(sim.grant_log), len(sim.update_log)))
    return lines


def main(argv=None):
    global RELEASE_DELAY, CLASS_FROM
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--classes", type=int, default=CLASSES,
                        help="URGENCY_CLASSES (default %d, from rtl/sch_config.vh)" % CLASSES)
    common.add_argument("--release-delay", type=int, default=2,
                        help="clk cycles from the rst_n pin rising to phase 0 (2 by the specification; "
                             "other values only to study a design that differs)")
    common.add_argument("--revision", choices=REVISIONS, default="base",
                        help="base, or eco for the credit-cap revision, whose sweep caps credit at twice the "
                             "reservation (default base)")
    common.add_argument("--class-from", default="8,14",
                        help="cycles after c0 from which a grant of iteration 1 and 2 changes the urgency "
                             "class (8,14 by the specification; other values only to study a design that differs)")
    parser = argparse.ArgumentParser(
        prog="sch_model.py",
        description="Reference model of Lucuma-SCH at its pins and generator of the testbench cases.",
        epilog="Cases: " + ", ".join(sorted(CASES)))
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("generate", parents=[common], help="write tests/cases/CASE.{stim,ring,xbar}.hex")
    gen.add_argument("cases", nargs="*", help="cases to write (default: all of the revision)")
    gen.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"),
                     help="directory of the case files (default: tests/cases)")
    show = sub.add_parser("show", parents=[common],
                          help="print the expected crossbar configuration of a case around a cycle")
    show.add_argument("case")
    show.add_argument("cycle", type=int)
    show.add_argument("--count", type=int, default=4)
    figures = sub.add_parser("figures", parents=[common], help="print the model's figures for a case")
    figures.add_argument("cases", nargs="*")
    args = parser.parse_args(argv)

    RELEASE_DELAY = args.release_delay
    CLASS_FROM = [int(v) for v in args.class_from.split(",")]
    if args.command == "generate":
        names = args.cases or REVISION_CASES[args.revision]
        os.makedirs(args.out, exist_ok=True)
        for name in names:
            sim = build(name, args.classes, args.revision)
            command = "generate %s --classes %d" % (name, args.classes)
            if args.revision != "base":
                command += " --revision %s" % args.revision
            if args.release_delay != 2:
                command += " --release-delay %d" % args.release_delay
            if CLASS_FROM != [8, 14]:
                command += " --class-from %s" % args.class_from
            counts = write_cases(sim, args.out, command)
            print("%s: %d stimulus, %d ring, %d crossbar records" % ((name,) + counts))
            for line in summary(sim):
                print("  " + line)
    elif args.command == "show":
        sim = build(args.case, args.classes, args.revision)
        for x in range(args.cycle, min(args.cycle + args.count, len(sim.expected))):
            cfg, slot, dc = sim.expected[x]
            if dc:
                print("%d: don't care" % x)
                continue
            pairs = ["%d<-%d" % (e, cfg[e]) for e in range(PORTS) if cfg[e] is not None]
            print("%d: slot %s  %s" % (x, "x" if slot is None else slot, " ".join(pairs) or "-"))
    elif args.command == "figures":
        for name in args.cases or REVISION_CASES[args.revision]:
            sim = build(name, args.classes, args.revision)
            print(name)
            for line in summary(sim):
                print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
