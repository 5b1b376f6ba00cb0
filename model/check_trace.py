#!/usr/bin/env python3
import argparse
import bisect
import heapq
import itertools
import os
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brayer_model as bm  # noqa: E402
from brayer_model import Event  # noqa: E402

# tolerances in cycles
CONFIG_LATENCY = 32
POST_LATENCY = 16
RX_LATENCY = 16
GRANT_SLACK = 8
COUNTER_SLACK = 32
HISTORY_SLACK = 64
ABORT_SLACK = 16
EVENT_HORIZON = 64
BERR_WINDOW = 256
RESET_EVENT_MARGIN = 32
RESET_WRITE_MARGIN = 64
QUIET_MINIMUM = bm.DRAIN_FLUSH_CYCLES - 8
FLUSH_SLACK = 4
LIVENESS_MARGIN = 256
REPORT_LIMIT = 200

KINDS = ("RESET", "ENTRY", "SPACE", "RXSEG", "RXCUT", "TXSEG", "TXCUT", "EVENT", "AR", "RERR", "AW", "BERR", "CFG")
SEGMENT_KINDS = ("RXSEG", "RXCUT", "TXSEG", "TXCUT")
INFINITY = float("inf")


class ParseError(Exception):
    pass


@dataclass
class Record:
    index: int
    line: int
    cycle: int
    kind: str
    text: str
    link: int = 0
    words: list = None
    value: int = 0
    address: int = 0
    length: int = 0
    strobe: int = 0
    scope: str = ""
    asserted: bool = False
    lo: int = 0
    hi: int = 0
    key: float = 0.0
    done: bool = False
    claimed: bool = False


def parse_hex(token, digits=None):
    if digits is not None and len(token) != digits:
        raise ParseError("expected %d hex digits, got '%s'" % (digits, token))
    text = token[2:] if digits is None and token.lower().startswith("0x") else token
    if not text or any(c not in "0123456789abcdefABCDEF" for c in text):
        raise ParseError("bad hex value '%s'" % token)
    return int(text, 16)


def parse_small(token, limit, name):
    if not token.isdigit() or int(token) > limit:
        raise ParseError("bad %s '%s'" % (name, token))
    return int(token)


def parse_length(token):
    if token.isdigit():
        return int(token)
    return parse_hex(token)


def parse_line(index, number, text):
    tokens = text.split()
    if len(tokens) < 3:
        raise ParseError("too few fields")
    if not tokens[1].isdigit():
        raise ParseError("bad cycle '%s'" % tokens[1])
    kind = tokens[2]
    if kind not in KINDS:
        raise ParseError("unknown kind '%s'" % kind)
    record = Record(index, number, int(tokens[1]), kind, text)
    args = tokens[3:]

    def need(count, at_least=False):
        if (len(args) < count) if at_least else (len(args) != count):
            raise ParseError("%s takes %s%d fields" % (kind, "at least " if at_least else "", count))

    if kind == "RESET":
        need(2)
        if args[0] not in ("core", "tap", "both") or args[1] not in ("0", "1"):
            raise ParseError("bad RESET fields")
        record.scope = args[0]
        record.asserted = args[1] == "1"
    elif kind == "ENTRY":
        need(1)
        record.value = parse_hex(args[0], 32)
    elif kind == "SPACE":
        need(1)
        record.value = parse_hex(args[0], 1)
    elif kind in SEGMENT_KINDS:
        need(2, at_least=True)
        record.link = parse_small(args[0], 3, "link")
        record.words = [parse_hex(token, 16) for token in args[1:]]
        if kind != "RXCUT" and len(record.words) > 32:
            raise ParseError("segment of %d words" % len(record.words))
    elif kind == "EVENT":
        need(1)
        record.value = parse_hex(args[0], 8)
    elif kind == "AR":
        need(3)
        record.link = parse_small(args[0], 3, "id")
        record.address = parse_hex(args[1])
        record.length = parse_length(args[2])
    elif kind == "RERR":
        need(2)
        record.link = parse_small(args[0], 3, "id")
        record.address = parse_hex(args[1])
    elif kind == "AW":
        need(4)
        record.link = parse_small(args[0], 3, "id")
        record.address = parse_hex(args[1])
        record.strobe = parse_hex(args[2], 8)
        record.value = parse_hex(args[3], 64)
    elif kind == "BERR":
        need(1)
        record.link = parse_small(args[0], 3, "id")
    elif kind == "CFG":
        need(1)
        record.value = parse_hex(args[0])
        if record.value >> 64:
            raise ParseError("configuration word wider than 64 bits")
    return record


def read_trace(lines):
    records = []
    problems = []
    for number, text in enumerate(lines, 1):
        tokens = text.split()
        if not tokens or tokens[0] != "TRACE":
            continue
        try:
            records.append(parse_line(len(records), number, text.strip()))
        except ParseError as error:
            problems.append((number, "unparsed TRACE line: %s (%s)" % (text.strip(), error)))
    return records, problems


@dataclass
class Expectation:
    alternatives: list
    minimum: int
    maximum: int
    earliest: int
    epoch: int
    label: str
    cause: int
    order: int
    matched: list = field(default_factory=list)
    lost_by_reset: bool = False
    refusal: Event = None

    def accepts(self, event):
        for alternative in self.alternatives:
            if (alternative.code, alternative.key) == (event.code, event.key):
                if alternative.detail is None or alternative.detail == event.detail:
                    return True
        return False


@dataclass
class Observed:
    record: Record
    event: Event
    epoch: int
    bound: Expectation = None


@dataclass
class Job(bm.SendJob):
    accepted: int = 0
    beat_base: int = 0
    error_beats: set = field(default_factory=set)
    error_segments: int = 0
    first_error: int = None


@dataclass
class Beat:
    address: int
    job: Job
    issued: int = None
    error: bool = False
    error_cycle: int = None
    # latest cycle at which a word of the beat may have left
    used_until: int = None


@dataclass
class PendingWord:
    address: int
    data: int
    cycle: int
    end: bool
    optional: bool = False
    written: bool = False
    # the drain takes a segment's words once it has ended, one a cycle after the segments before it
    drained: int = 0


@dataclass
class PartialWrite:
    beat: int
    lane: int
    cycle: int
    word: PendingWord
    justified: bool


@dataclass
class FlushDue:
    conn: int
    word: PendingWord
    after: int
    label: str


class LinkState:
    def __init__(self):
        self.jobs = deque()
        self.beats = []
        self.read_next = 0
        self.writes = deque()
        self.flush_due = []


class ConnState:
    def __init__(self):
        self.pending = deque()
        self.tx_seq_loose = False
        self.owed_loose = False
        self.deferred_post = None
        self.close_time = None
        self.last_post = None
        self.ledger_sets = [(-INFINITY, -INFINITY, 0)]
        self.ledger_grants = []
        self.ledger_uses = []
        self.history = []
        self.rx_records = []
        self.rx_next = 0
        self.tx_records = []
        self.tx_next = 0
        self.flush_requests = []
        self.partial = None


@dataclass
class Response:
    items: list
    cycle: int
    optional: bool = False


class Ledger:
    """Upper bound of the transmit credit of one connection.

    A set (configuration write or reset) may be counted anywhere inside its
    window, a grant from its header on, and a use at its header."""

    def __init__(self, state):
        self.sets = state.ledger_sets
        self.grants = sorted(state.ledger_grants)
        self.grant_starts = [grant[0] for grant in self.grants]
        self.grant_prefix = [0]
        for grant in self.grants:
            self.grant_prefix.append(self.grant_prefix[-1] + grant[2])
        self.before = [sum(grant[2] for grant in self.grants if grant[1] < lo) for lo, _, _ in self.sets]
        self.use_times = [use[0] for use in state.ledger_uses]
        self.use_prefix = [0]
        for use in state.ledger_uses:
            self.use_prefix.append(self.use_prefix[-1] + use[1])

    def available(self, time, use_index):
        start = 0
        for position, (lo, hi, value) in enumerate(self.sets):
            if hi < time:
                start = position
        best = -INFINITY
        count = bisect.bisect_right(self.grant_starts, time)
        for position in range(start, len(self.sets)):
            lo, hi, value = self.sets[position]
            if lo > time:
                continue
            # a grant that ended before the set began is overwritten by it
            grants = self.grant_prefix[count] - self.before[position]
            first_after = bisect.bisect_right(self.use_times, hi, 0, use_index)
            used = self.use_prefix[use_index] - self.use_prefix[first_after]
            best = max(best, value + grants - used)
        return best


class Checker:
    def __init__(self, records, problems=()):
        self.records = records
        self.problems = list(problems)
        self.engine = bm.Engine()
        self.links = [LinkState() for _ in range(bm.NUM_LINKS)]
        self.conns = defaultdict(ConnState)
        self.expectations = []
        self.deferred = []
        self.responses = deque()
        self.routes = defaultdict(list)
        self.drain_history = []
        self.counter_events = defaultdict(list)
        self.counter_reads = defaultdict(list)
        self.drop_allowance = defaultdict(int)
        self.config_words = []
        self.config_payload = []
        self.config_rx_alternatives = None
        self.epoch = 0
        self.now = 0
        self.power = "off"
        self.power_window = (-INFINITY, -INFINITY)
        self.power_evidence = -INFINITY
        self.powered_since_reset = False
        self.drain_deadline = None
        self.power_up_while_on = None
        self.last_cycle = records[-1].cycle if records else 0
        self.tally = defaultdict(int)
        self.timers = []
        self.timer_order = itertools.count()
        self.isolations = []
        self.delivered = defaultdict(list)

    # reporting
    def fail(self, record, message):
        if record is None:
            self.problems.append((None, message))
        else:
            self.problems.append((record.line, "cycle %d %s: %s" % (record.cycle, record.kind, message)))

    # setup
    def prepare(self):
        self.resets = []
        self.asserts = []
        start = None
        previous = -1
        for record in self.records:
            if record.cycle < previous:
                self.fail(record, "trace is out of cycle order")
            previous = record.cycle
            if record.kind == "RESET" and record.scope in ("core", "both"):
                if record.asserted and start is None:
                    start = record.cycle
                    self.asserts.append(record.cycle)
                elif not record.asserted and start is not None:
                    self.resets.append((start, record.cycle))
                    start = None
        if start is not None:
            self.resets.append((start, INFINITY))

        floors = [0] * bm.NUM_LINKS
        last = {}
        reset_index = 0
        for record in self.records:
            while reset_index < len(self.resets) and self.resets[reset_index][1] <= record.cycle:
                release = self.resets[reset_index][1]
                floors = [max(floor, release) for floor in floors]
                reset_index += 1
            if record.kind in SEGMENT_KINDS:
                direction = "tx" if record.kind in ("TXSEG", "TXCUT") else "rx"
                previous_line = last.get((direction, record.link))
                lower = max(floors[record.link], previous_line + 1 if previous_line is not None else 0)
                record.hi = record.cycle - (len(record.words) - 1)
                record.lo = min(lower, record.hi)
                last[(direction, record.link)] = record.cycle
                configuration = direction == "rx" and record.link == 0 and record.words[0] >> 58 == 0
                record.key = record.lo if configuration else record.hi
                if direction == "tx":
                    header = bm.SegmentHeader.decode(record.words[0])
                    conn = bm.connection(record.link, header.cport)
                    self.conns[conn].tx_records.append(record)
                elif record.kind == "RXSEG":
                    header = bm.SegmentHeader.decode(record.words[0])
                    if header.length:
                        self.conns[bm.connection(record.link, header.cport)].rx_records.append(record)
            elif record.kind == "RESET":
                record.lo = record.hi = record.cycle
                record.key = record.cycle + (0.5 if record.asserted else -0.5)
            else:
                record.lo = record.hi = record.cycle
                record.key = record.cycle
            for start, release in self.resets:
                if record.kind != "RESET" and start < record.cycle < release:
                    self.fail(record, "transfer while the core reset is asserted")
                if record.kind in SEGMENT_KINDS and record.hi <= start < record.cycle:
                    self.fail(record, "segment spans the core reset at cycle %d" % start)

        self.observed = []
        self.events_by_code = defaultdict(list)
        for record in self.records:
            if record.kind == "EVENT":
                observed = Observed(record, Event.decode(record.value), self.epoch_of(record.cycle))
                self.observed.append(observed)
                self.events_by_code[observed.event.code].append(observed)
        self.event_cycles = {code: [item.record.cycle for item in items] for code, items in self.events_by_code.items()}

        self.reads_at = defaultdict(list)
        self.entries_at = defaultdict(list)
        for record in self.records:
            if record.kind == "AR":
                self.reads_at[(record.link, record.address)].append(record)
            elif record.kind == "ENTRY":
                self.entries_at[record.value & bm.ADDRESS_MASK].append(record.cycle)

        self.rx_by_link = defaultdict(list)
        self.aw_cycles = defaultdict(list)
        for record in self.records:
            if record.kind in ("RXSEG", "RXCUT"):
                self.rx_by_link[record.link].append(record)
            elif record.kind == "AW":
                self.aw_cycles[record.link].append(record.cycle)
        # segments that may carry words to the drain, for the quiet links at a reset
        self.payload_spans = defaultdict(list)
        for link, items in self.rx_by_link.items():
            for record in items:
                if record.kind == "RXSEG" and len(record.words) > 1 and not (link == 0 and record.words[0] >> 58 == 0):
                    self.payload_spans[link].append((record.lo, record.cycle))
        self.payload_ends = {link: [cycle for _, cycle in spans] for link, spans in self.payload_spans.items()}

    def epoch_of(self, cycle):
        return bisect.bisect_left(self.asserts, cycle)

    # events
    def expect(self, alternatives, earliest, label, cause, minimum=1, maximum=1, bound=None):
        expectation = Expectation(list(alternatives), minimum, maximum, earliest, self.epoch, label, cause, len(self.expectations))
        if bound is not None:
            bound.bound = expectation
            expectation.matched.append(bound)
        self.expectations.append(expectation)
        return expectation

    def find_event(self, alternatives, start, horizon=EVENT_HORIZON):
        best = None
        for alternative in alternatives:
            items = self.events_by_code.get(alternative.code, [])
            cycles = self.event_cycles.get(alternative.code, [])
            position = bisect.bisect_left(cycles, start)
            while position < len(items) and cycles[position] <= start + horizon:
                item = items[position]
                position += 1
                if item.bound is not None or item.epoch != self.epoch:
                    continue
                if item.event.key != alternative.key:
                    continue
                if alternative.detail is not None and item.event.detail != alternative.detail:
                    continue
                if best is None or item.record.cycle < best.record.cycle:
                    best = item
                break
        return best

    def count(self, name, time, optional=False):
        self.counter_events[(self.epoch, name)].append((time, optional))

    # state helpers
    def context(self, conn):
        return self.engine.context(conn)

    def note_context(self, conn, time):
        context = self.context(conn)
        values = (context.tx_seq, context.tx_credit, context.rx_seq, context.owed)
        history = self.conns[conn].history
        if not history or history[-1][1] != values:
            history.append((time, values))

    def route_candidates(self, queue_pair, time):
        candidates = [0]
        for lo, hi, value in self.routes[queue_pair]:
            if hi < time:
                candidates = [value]
            elif lo <= time:
                candidates.append(value)
        unique = []
        for value in candidates:
            if value in unique:
                unique.remove(value)
            unique.append(value)
        return unique

    def strip_off_candidates(self, time):
        if self.power == "off":
            return [True]
        if self.power == "on":
            return [False]
        lo, hi = self.power_window
        if self.power == "draining":
            if time > hi:
                return [True]
            if time < lo:
                return [False]
            return [False, True]
        if self.power == "up_pending" and time < lo:
            return [True]
        return [True, False]

    def strip_evidence(self, record):
        if record.link not in bm.STRIP_LINKS:
            return True
        if self.power == "off":
            self.fail(record, "link %d is used while the strip is isolated" % record.link)
            return False
        if self.power == "up_pending":
            self.power = "on"
            self.power_evidence = record.cycle
        return True

    def credit_stopped(self, link, time):
        if link not in bm.STRIP_LINKS or self.power != "draining":
            return False
        return time > self.power_window[1]

    # main pass
    def run(self):
        if not self.records:
            self.fail(None, "trace holds no TRACE line")
            return
        self.prepare()
        handlers = {
            "RESET": self.on_reset,
            "ENTRY": self.on_entry,
            "SPACE": lambda record: None,
            "RXSEG": self.on_rx,
            "RXCUT": self.on_rx_cut,
            "TXSEG": self.on_tx,
            "TXCUT": self.on_tx_cut,
            "EVENT": lambda record: None,
            "AR": self.on_read,
            "RERR": self.on_read_error,
            "AW": self.on_write,
            "BERR": self.on_write_error,
            "CFG": lambda record: self.config_words.append((record.value, record)),
        }
        self.handlers = handlers
        for record in sorted(self.records, key=lambda item: (item.key, item.index)):
            if record.done:
                continue
            self.run_timers(record.key)
            self.now = record.key
            self.expire(record.key)
            self.process(record)
        self.run_timers(INFINITY)
        self.expire(INFINITY)
        self.finish()

    def later(self, time, action):
        """Run action once every line up to time has been taken."""
        heapq.heappush(self.timers, (time + 0.75, next(self.timer_order), action))

    def run_timers(self, time):
        while self.timers and self.timers[0][0] < time:
            _, _, action = heapq.heappop(self.timers)
            action()

    def process(self, record):
        record.done = True
        self.handlers[record.kind](record)

    def pull_rx(self, link, before):
        """Process the next RX line of a link early; True if one was taken."""
        for record in self.rx_by_link[link]:
            if record.done:
                continue
            if record.lo >= before:
                return False
            self.process(record)
            return True
        return False

    # resets
    def on_reset(self, record):
        if record.scope == "tap":
            return
        if record.asserted:
            self.reset_model(record)

    def reset_model(self, record):
        limit = record.cycle - RESET_WRITE_MARGIN
        holding = defaultdict(int)
        for conn, state in sorted(self.conns.items()):
            old = [word for word in state.pending if not word.optional and word.cycle < limit]
            # a held beat is discarded at the reset unless something flushed it first
            held = self.held_beat(old)
            reason = self.flush_reason(conn, held[-1].cycle, record.cycle) if held else None
            if held and reason is None:
                holding[bm.connection_link(conn)] += 1
                if holding[bm.connection_link(conn)] > bm.HOLD_ENTRIES + 1:
                    reason = "the link holds more partial beats than its hold entries and open beat"
            late = old if reason else old[:len(old) - len(held)]
            if late:
                word = late[0]
                self.fail(record, "connection 0x%02x word address 0x%x accepted at cycle %d was not written before the reset%s" % (
                    conn, word.address, word.cycle, " (held beat: %s)" % reason if reason and word in held else ""))
            if held and not reason:
                self.tally["held beats discarded at a reset"] += 1
            state.pending.clear()
            state.flush_requests = []
            state.partial = None
            state.tx_seq_loose = False
            state.owed_loose = False
            state.deferred_post = None
            state.close_time = None
            state.last_post = None
            state.ledger_sets.append((record.cycle, record.cycle, 0))
        for response in self.responses:
            if not response.optional and response.cycle < limit:
                self.fail(record, "configuration response for the segment at cycle %d was not sent before the reset" % response.cycle)
        self.responses.clear()
        for expectation in self.expectations:
            if expectation.epoch == self.epoch and expectation.cause >= record.cycle - RESET_EVENT_MARGIN:
                expectation.lost_by_reset = True
        self.engine.reset()
        for conn in list(self.conns):
            self.note_context(conn, record.cycle)
        self.links = [LinkState() for _ in range(bm.NUM_LINKS)]
        for queue_pair in list(self.routes):
            self.routes[queue_pair].append((record.cycle, record.cycle, 0))
        self.drain_history.append((record.cycle, bm.DRAIN_TIMEOUT_RESET))
        self.config_rx_alternatives = None
        self.epoch += 1
        self.power = "off"
        self.powered_since_reset = False
        self.power_window = (-INFINITY, -INFINITY)
        self.drain_deadline = None
        self.power_up_while_on = None

    # work entries
    def on_entry(self, record):
        entry = bm.WorkEntry.decode(record.value)
        time = record.cycle
        queue_pair = entry.queue_pair
        if entry.malformed():
            self.expect([Event(bm.BAD_ENTRY, queue_pair, entry.opcode)], time, "refusal of the malformed entry", time)
            self.count("REFUSED", time)
            return
        outcomes = []
        for value in self.route_candidates(queue_pair, time + 1):
            route = bm.Route.decode(value)
            if not route.valid:
                outcomes.append((Event(bm.UNMAPPED, queue_pair, 0), None))
            elif entry.opcode == bm.OP_SEND and route.link in bm.STRIP_LINKS:
                for off in self.strip_off_candidates(time + 1):
                    outcomes.append((Event(bm.LINK_OFF, queue_pair, route.link), None) if off else (None, route))
            else:
                outcomes.append((None, route))
        refusals = []
        accepts = []
        for refusal, route in outcomes:
            if refusal is not None and refusal not in refusals:
                refusals.append(refusal)
            if route is not None:
                accepts.append(route)
        bound = None
        if refusals and accepts:
            # a send whose buffer is read later was not refused, even if a send of the same queue pair was
            read = entry.opcode == bm.OP_SEND and self.claim_read(accepts[-1].link, entry.address, time)
            bound = None if read else self.find_event(refusals, time)
            if bound is None:
                refusals = []
        if refusals:
            label = "refusal of the entry for queue pair 0x%02x" % queue_pair
            self.expect(refusals if bound is None else [bound.event], time, label, time, bound=bound)
            self.count("REFUSED", time)
            return
        route = accepts[-1]
        conn = bm.connection(route.link, route.cport)
        if conn == 0:
            self.fail(record, "not modelled: queue pair 0x%02x is routed to CPort 0 of link 0" % queue_pair)
            return
        if route.link in bm.STRIP_LINKS and entry.opcode == bm.OP_SEND and self.power == "up_pending":
            self.power = "on"
            self.power_evidence = time
        if entry.opcode == bm.OP_SEND:
            self.accept_send(entry, conn, time)
        else:
            self.post(entry, conn, record)

    def claim_read(self, link, address, time):
        later = [cycle for cycle in self.entries_at.get(address, []) if cycle > time]
        limit = later[0] if later else INFINITY
        for record in self.reads_at.get((link, address), []):
            if time < record.cycle < limit and not record.claimed:
                record.claimed = True
                return True
        return False

    def accept_send(self, entry, conn, time):
        link = self.links[bm.connection_link(conn)]
        job = Job(entry.queue_pair, conn, entry.segment_words, entry.length, entry.address, accepted=time)
        job.beat_base = len(link.beats)
        for beat in range(job.beats()):
            link.beats.append(Beat((entry.address >> 5) + beat, job))
        link.jobs.append(job)

    def post(self, entry, conn, record):
        time = record.cycle
        state = self.conns[conn]
        context = self.context(conn)
        busy = context.open
        ambiguous = False
        if busy:
            pending = self.next_rx_record(conn)
            ambiguous = pending is not None and pending.lo <= time + POST_LATENCY
        elif state.close_time is not None and state.close_time >= time:
            ambiguous = True
        bound = None
        if ambiguous:
            bound = self.find_event([Event(bm.RECV_BUSY, conn, 0)], time)
            busy = bound is not None
        self.request_flush(conn, time, time, "the receive entry at cycle %d" % time)
        if busy:
            self.expect([Event(bm.RECV_BUSY, conn, 0)], time, "RECV_BUSY of the receive entry", time, bound=bound)
            self.count("REFUSED", time, optional=True)
            return
        if context.open:
            state.deferred_post = (entry.address >> 3, entry.length, time)
            return
        context.post(entry.address >> 3, entry.length)
        state.last_post = time
        self.note_context(conn, time)

    def next_rx_record(self, conn):
        state = self.conns[conn]
        while state.rx_next < len(state.rx_records) and state.rx_records[state.rx_next].done:
            state.rx_next += 1
        return state.rx_records[state.rx_next] if state.rx_next < len(state.rx_records) else None

    # receive
    def on_rx(self, record):
        header = bm.SegmentHeader.decode(record.words[0])
        payload = record.words[1:]
        if not self.strip_evidence(record):
            return
        if header.length != len(payload):
            # last early or missing: skipped like a cut segment, after the verdict on its header
            self.tally["received segments malformed"] += 1
            self.expect([bm.truncated_event(record.link)], record.lo, "TRUNCATED for the malformed segment on link %d" % record.link, record.cycle)
            self.count("TRUNCATED", record.hi)
            self.cut_verdict(record, header)
            return
        conn = bm.connection(record.link, header.cport)
        # the error bit raises READ_ERROR for a delivered segment, and may for one that is not
        if header.error:
            delivered = self.receive_error(record, conn, required=False)
        if record.link == 0 and header.cport == 0:
            self.config_payload.extend(payload)
            self.on_config(record, header, payload)
            return
        state = self.conns[conn]
        context = self.context(conn)
        if not payload:
            context.tx_credit = bm.saturate16(context.tx_credit + header.credit)
            state.ledger_grants.append((record.lo, record.hi + RX_LATENCY, header.credit))
            self.note_context(conn, record.hi)
            return
        words = len(payload)
        status, bound = self.rx_status(record, header, conn)
        if status != bm.RX_ACCEPTED:
            self.tally["received segments rejected"] += 1
            self.rx_rejected(record, header, conn, status, bound)
            return
        self.tally["received segments accepted"] += 1
        if header.error:
            delivered.minimum = 1
        first, closed = self.rx_accepted(record, header, conn)
        spans = self.delivered[record.link]
        start = max(record.cycle, spans[-1][1] if spans else record.cycle)
        spans.append((start, start + words))
        for index, data in enumerate(payload):
            state.pending.append(PendingWord(first + index, data, record.cycle, closed and index == words - 1, drained=start + index))

    def rx_status(self, record, header, conn):
        """Verdict on a data header. A grant still on its way may decide it,
        and then a CREDIT_ERROR in the trace binds the refusal."""
        context = self.context(conn)
        extra = self.future_grants(conn, record.hi + GRANT_SLACK)
        status = context.rx_verdict(header.sequence, header.length, extra)
        bound = None
        if status == bm.RX_ACCEPTED and context.rx_verdict(header.sequence, header.length) == bm.RX_CREDIT_ERROR:
            bound = self.find_event([Event(bm.CREDIT_ERROR, conn, header.length)], record.lo)
            if bound is not None:
                status = bm.RX_CREDIT_ERROR
        return status, bound

    def rx_rejected(self, record, header, conn, status, bound):
        context = self.context(conn)
        words = header.length
        if status == bm.RX_SEQUENCE_ERROR:
            extra = self.future_grants(conn, record.hi + GRANT_SLACK)
            credit_too = not context.open or words > context.remaining - max(0, context.owed - extra)
            alternatives = [Event(bm.SEQ_ERROR, conn, header.sequence)]
            if credit_too:
                alternatives.append(Event(bm.CREDIT_ERROR, conn, words))
            self.expect(alternatives, record.lo, "sequence error of connection 0x%02x (expected %d, got %d)" % (conn, context.rx_seq, header.sequence), record.cycle)
            self.count("SEQ_ERRORS", record.hi, optional=credit_too)
            if credit_too:
                self.count("CREDIT_ERRORS", record.hi, optional=True)
            return
        label = "credit error of connection 0x%02x (%d words, %d granted, buffer %s)" % (
            conn, words, context.remaining - context.owed, "open" if context.open else "closed")
        self.expect([Event(bm.CREDIT_ERROR, conn, words)], record.lo, label, record.cycle, bound=bound)
        self.count("CREDIT_ERRORS", record.hi)

    def rx_accepted(self, record, header, conn):
        """Context update of an accepted data header, whole or cut."""
        state = self.conns[conn]
        context = self.context(conn)
        context.tx_credit = bm.saturate16(context.tx_credit + header.credit)
        state.ledger_grants.append((record.lo, record.hi + RX_LATENCY, header.credit))
        first = context.consume(header.length)
        closed = not context.open
        if closed:
            state.close_time = record.hi + RX_LATENCY
            if state.deferred_post is not None:
                address, length, time = state.deferred_post
                state.deferred_post = None
                context.post(address, length)
                state.last_post = time
        self.note_context(conn, record.hi)
        return first, closed

    def receive_error(self, record, conn, required):
        self.tally["received segments with the error bit"] += 1
        label = "READ_ERROR of the segment received on connection 0x%02x with the error bit" % conn
        return self.expect([Event(bm.READ_ERROR, conn, 0)], record.lo, label, record.cycle, minimum=int(required))

    def future_grants(self, conn, limit):
        state = self.conns[conn]
        while state.tx_next < len(state.tx_records) and state.tx_records[state.tx_next].done:
            state.tx_next += 1
        total = 0
        for position in range(state.tx_next, len(state.tx_records)):
            record = state.tx_records[position]
            if record.lo > limit:
                break
            if not record.done:
                total += bm.SegmentHeader.decode(record.words[0]).credit
        return total

    def on_rx_cut(self, record):
        if not self.strip_evidence(record):
            return
        following = None
        after_reset = False
        for other in self.rx_by_link[record.link]:
            if other.index > record.index:
                following = other
                break
        for start, release in self.resets:
            if record.cycle <= start and (following is None or start < following.cycle):
                return
        previous = [other for other in self.rx_by_link[record.link] if other.index < record.index]
        if previous and previous[-1].kind == "RXCUT":
            after_reset = any(previous[-1].cycle <= start and release <= record.lo for start, release in self.resets)
        if after_reset:
            self.expect([bm.truncated_event(record.link)], record.lo, "TRUNCATED after a reset", record.cycle, minimum=0)
            self.count("TRUNCATED", record.cycle, optional=True)
            return
        header = bm.SegmentHeader.decode(record.words[0])
        if following is not None and len(record.words) - 1 >= header.length:
            # the final word came without last, which ends the segment before the next first
            self.expect([bm.truncated_event(record.link)], record.lo, "TRUNCATED for the segment on link %d whose final word had no last" % record.link, record.cycle)
            self.count("TRUNCATED", record.cycle)
        elif following is not None and self.isolated_between(record, following):
            # isolation resets the link, so the next first begins afresh
            self.expect([bm.truncated_event(record.link)], record.lo, "TRUNCATED for the segment cut by an isolation", record.cycle, minimum=0)
            self.count("TRUNCATED", following.lo, optional=True)
        elif following is not None:
            self.expect([bm.truncated_event(record.link)], following.lo, "TRUNCATED for the segment cut on link %d" % record.link, record.cycle)
            self.count("TRUNCATED", following.lo)
        else:
            self.expect([bm.truncated_event(record.link)], record.lo, "TRUNCATED for the segment cut at the trace end", record.cycle, minimum=0)
        self.cut_verdict(record, header)

    def isolated_between(self, record, following):
        if record.link not in bm.STRIP_LINKS:
            return False
        return any(hi >= record.lo and lo <= following.lo for lo, hi in self.isolations)

    def cut_verdict(self, record, header):
        conn = bm.connection(record.link, header.cport)
        if record.link == 0 and header.cport == 0:
            if header.error:
                self.receive_error(record, conn, required=False)
            self.cut_config(record, header, record.words[1:])
            return
        if header.length == 0:
            # whether the credit of a broken credit-only header is applied is open, so it only raises the bound
            self.conns[conn].ledger_grants.append((record.lo, record.hi + RX_LATENCY, header.credit))
            return
        status, bound = self.rx_status(record, header, conn)
        if record.kind == "RXSEG" and len(record.words) == 1:
            # last on a data header breaks the header itself
            if status == bm.RX_ACCEPTED:
                self.fail(record, "not modelled: data header with last on connection 0x%02x in sequence and within credit" % conn)
                return
            error = Event(bm.SEQ_ERROR, conn, header.sequence) if status == bm.RX_SEQUENCE_ERROR else Event(bm.CREDIT_ERROR, conn, header.length)
            self.expect([error], record.lo, "error event of a malformed header", record.cycle, minimum=0)
            self.count("SEQ_ERRORS" if error.code == bm.SEQ_ERROR else "CREDIT_ERRORS", record.hi, optional=True)
            return
        # every cut header has its verdict, and an accepted one moves the context as a whole segment would
        if header.error:
            self.receive_error(record, conn, required=status == bm.RX_ACCEPTED)
        if status != bm.RX_ACCEPTED:
            self.tally["cut segments rejected"] += 1
            self.rx_rejected(record, header, conn, status, bound)
            return
        self.tally["cut segments accepted"] += 1
        _, closed = self.rx_accepted(record, header, conn)
        if closed:
            self.tally["buffers ended by a cut segment"] += 1

    # configuration
    def command_window(self, record, position):
        return (record.lo + position + 1, record.cycle + CONFIG_LATENCY)

    def on_config(self, record, header, payload):
        if not payload:
            return
        if self.config_rx_alternatives:
            alternatives = self.config_rx_alternatives
            self.config_rx_alternatives = None
            if header.sequence in alternatives:
                bound = self.find_event([Event(bm.SEQ_ERROR, 0, header.sequence)], record.lo)
                others = [value for value in alternatives if value != header.sequence]
                if bound is not None and others:
                    self.engine.config_rx_seq = others[0]
                    self.expect([bound.event], record.lo, "configuration sequence error", record.cycle, bound=bound)
                    self.count("SEQ_ERRORS", record.hi)
                    return
                self.engine.config_rx_seq = header.sequence
        if header.sequence != self.engine.config_rx_seq:
            label = "configuration sequence error (expected %d, got %d)" % (self.engine.config_rx_seq, header.sequence)
            self.expect([Event(bm.SEQ_ERROR, 0, header.sequence)], record.lo, label, record.cycle)
            self.count("SEQ_ERRORS", record.hi)
            return
        self.engine.config_rx_seq = (self.engine.config_rx_seq + 1) & bm.MASK16
        items = self.run_commands(record, payload, cut=False)
        if items:
            self.responses.append(Response(items, record.cycle))

    def cut_config(self, record, header, payload):
        if header.sequence != self.engine.config_rx_seq or header.length == 0:
            return
        self.config_rx_alternatives = [self.engine.config_rx_seq, (self.engine.config_rx_seq + 1) & bm.MASK16]
        self.config_payload.extend(payload)
        items = self.run_commands(record, payload, cut=True)
        if items:
            self.responses.append(Response(items, record.cycle, optional=True))

    def run_commands(self, record, payload, cut):
        items = []
        for position, word in enumerate(payload):
            command = bm.ConfigCommand.decode(word)
            window = self.command_window(record, position)
            if command.opcode == bm.CFG_WRITE:
                self.config_write(record, command, window, cut)
            elif command.opcode == bm.CFG_READ:
                items.append((command.address, self.config_read(record, command, window)))
        return items

    def config_write(self, record, command, window, cut):
        kind, index = bm.classify_register(command.address)
        if kind == "route":
            hi = INFINITY if cut else window[1]
            self.routes[index].append((window[0], hi, command.data & 0x1FF))
            self.engine.routes[index] = command.data & 0x1FF
            return
        if cut and kind in ("context", "drain_timeout", "power_control"):
            self.fail(record, "not modelled: write to register 0x%06x in a cut configuration segment" % command.address)
            return
        if kind == "context":
            conn = index >> 2
            self.request_flush(conn, window[0], window[1], "the context write at cycle %d" % window[0])
            self.context(conn).write_field(index & 3, command.data)
            state = self.conns[conn]
            if index & 3 == 1:
                state.ledger_sets.append((window[0], window[1], command.data & bm.MASK16))
            if index & 3 == 0:
                state.tx_seq_loose = False
            self.note_context(conn, record.key)
        elif kind == "drain_timeout":
            self.engine.drain_timeout = command.data & bm.MASK16
            self.drain_history.append((window[0], command.data & bm.MASK16))
        elif kind == "power_control":
            if command.data & 1:
                self.start_power_down(record, window)
            if command.data & 2:
                self.start_power_up(record, window)

    def start_power_down(self, record, window):
        if self.power == "off":
            return
        if self.power == "draining":
            return
        self.power = "draining"
        self.power_window = window
        timeout = self.engine.drain_timeout
        self.drain_deadline = (window[0] + timeout, window[1] + timeout)

    def start_power_up(self, record, window):
        if self.power == "on":
            # ignored, unless the rail has failed, which a later POWER_STATUS read may show
            self.power_up_while_on = window
            return
        if self.power == "draining":
            # the write is ignored while the drain runs, so the strip was isolated early by a failing rail.
            # The trace does not show the rail
            self.lose_rail((self.power_window[0], window[1]))
        self.power = "up_pending"
        self.power_window = window
        self.powered_since_reset = True

    def lose_rail(self, window):
        """A failing rail isolates the strip without a drain and ends its sends
        without an event, except that a send still waiting in the ingress is
        refused with LINK_OFF."""
        for link in bm.STRIP_LINKS:
            state = self.links[link]
            for job in state.jobs:
                self.tally["sends lost with the rail"] += 1
                self.conns[job.conn].tx_seq_loose = True
                self.conns[job.conn].owed_loose = True
                if job.words_sent == 0:
                    self.expect([Event(bm.LINK_OFF, job.queue_pair, link)], job.accepted, "refusal of the send on connection 0x%02x at the rail failure" % job.conn, window[1], minimum=0)
                    self.count("REFUSED", window[1], optional=True)
            state.jobs.clear()
            state.beats = []
            state.read_next = 0
        self.isolate_strip(all_words=True)
        self.isolations.append(window)
        self.drain_deadline = None
        self.power = "off"

    def expire(self, time):
        if self.power != "draining" or self.drain_deadline is None:
            return
        if time <= self.drain_deadline[1] + ABORT_SLACK:
            return
        aborted = 0
        for link in bm.STRIP_LINKS:
            state = self.links[link]
            for job in state.jobs:
                # words of the next segment that left the port count as sent. The trace shows a segment only
                # once all its words have left, so up to one less than its length may have gone unseen
                left = job.length - job.words_sent
                alternatives = [Event(bm.ABORTED, job.conn, left - words) for words in range(job.next_length())]
                expectation = self.expect(alternatives, self.drain_deadline[0] - ABORT_SLACK, "ABORTED for the send on connection 0x%02x" % job.conn, self.drain_deadline[1])
                # a send that waited in the accept stage is looked up again when it moves on, and may be refused then
                if job.words_sent == 0 and job is not state.jobs[0]:
                    expectation.refusal = Event(bm.LINK_OFF, job.queue_pair, link)
                    self.count("REFUSED", self.drain_deadline[1], optional=True)
                self.conns[job.conn].tx_seq_loose = True
                self.conns[job.conn].owed_loose = True
                if job.error_beats:
                    self.read_error_expectation(job, minimum=0)
                aborted += 1
            state.jobs.clear()
            state.beats = []
            state.read_next = 0
        # any step may have run out of time, so a sequence that leaves no send behind may count one too
        self.count("ABORTS", self.drain_deadline[1], optional=not aborted)
        self.isolate_strip(all_words=bool(aborted))
        self.isolations.append(self.drain_deadline)
        self.power = "off"
        self.drain_deadline = None

    def isolate_strip(self, all_words):
        """Words in the windows of links 2 and 3 are lost at an abort or a
        failing rail, and so are the beats held in their drains."""
        for link in bm.STRIP_LINKS:
            self.links[link].flush_due = []
        for conn, state in self.conns.items():
            if bm.connection_link(conn) not in bm.STRIP_LINKS:
                continue
            state.partial = None
            lost = state.pending if all_words else self.held_beat([word for word in state.pending if not word.optional])
            for word in lost:
                word.optional = True

    def config_read(self, record, command, window):
        kind, index = bm.classify_register(command.address)
        lo, hi = window
        if kind == "id":
            return ("exact", bm.ID_VALUE)
        if kind == "route":
            return ("check", lambda value, qp=index: self.check_route_read(qp, lo, hi, value))
        if kind == "drain_timeout":
            return ("check", lambda value: self.check_drain_read(lo, hi, value))
        if kind == "context":
            return ("check", lambda value, conn=index >> 2, position=index & 3: self.check_context_read(conn, position, lo, hi, value))
        if kind == "counter":
            name = bm.COUNTER_NAMES[index]
            epoch = self.epoch
            return ("counter", lambda value: self.counter_reads[(epoch, name)].append((lo, hi, value)))
        if kind == "power_status":
            return ("now", self.power_status_check(lo))
        return ("any", None)

    def power_status_check(self, time):
        state = self.power
        settled = not self.powered_since_reset or (state == "on" and self.power_evidence < time - HISTORY_SLACK)

        def check(value):
            if self.power == "up_pending" and value & 3 == 0:
                self.power = "on"
                self.power_evidence = self.now
            if value >> 4:
                return "POWER_STATUS 0x%x has reserved bits set" % value
            if self.power == "on" and value & 9 == 1:
                # the strip is isolated with the rail down, which only a failing rail does to a powered strip.
                # A power-up written after the status was read then applies
                self.lose_rail((self.power_evidence, self.now))
                if self.power_up_while_on is not None and self.power_up_while_on[0] >= time:
                    self.power = "up_pending"
                    self.power_window = self.power_up_while_on
                    self.powered_since_reset = True
                return None
            if settled and state == "off" and value & 3 != 1:
                return "POWER_STATUS 0x%x while the strip is isolated and idle (expected bit0 1, bit1 0)" % value
            if settled and state == "on" and value & 3:
                return "POWER_STATUS 0x%x while the strip is on and idle (expected bits 1:0 zero)" % value
            return None
        return check

    def check_route_read(self, queue_pair, lo, hi, value):
        allowed = set(self.route_candidates(queue_pair, lo - HISTORY_SLACK))
        for change_lo, change_hi, change in self.routes[queue_pair]:
            if change_lo <= hi + HISTORY_SLACK and change_hi >= lo - HISTORY_SLACK:
                allowed.add(change)
        allowed = {item if item & 0x100 else 0 for item in allowed}
        if value & ~0x1FF or value not in allowed:
            return "ROUTE read of queue pair 0x%02x gave 0x%x, expected %s" % (queue_pair, value, " or ".join("0x%x" % item for item in sorted(allowed)))
        return None

    def check_drain_read(self, lo, hi, value):
        allowed = set()
        current = bm.DRAIN_TIMEOUT_RESET
        for time, timeout in self.drain_history:
            if time < lo - HISTORY_SLACK:
                current = timeout
            elif time <= hi + HISTORY_SLACK:
                allowed.add(timeout)
        allowed.add(current)
        if value not in allowed:
            return "DRAIN_TIMEOUT read gave %d, expected %s" % (value, " or ".join(str(item) for item in sorted(allowed)))
        return None

    def check_context_read(self, conn, position, lo, hi, value):
        history = self.conns[conn].history
        allowed = set()
        current = 0
        for time, values in history:
            if time < lo - HISTORY_SLACK:
                current = values[position]
            elif time <= hi + HISTORY_SLACK:
                allowed.add(values[position])
        allowed.add(current)
        if value not in allowed:
            name = bm.CONTEXT_FIELDS[position]
            return "CONTEXT %s of connection 0x%02x read %d, expected %s" % (name, conn, value, " or ".join(str(item) for item in sorted(allowed)))
        return None

    # transmit
    def on_tx(self, record):
        header = bm.SegmentHeader.decode(record.words[0])
        payload = record.words[1:]
        if not self.strip_evidence(record):
            return
        if header.reserved:
            self.fail(record, "header reserved bits 0x%05x are not zero" % header.reserved)
        if header.length != len(payload):
            self.fail(record, "header length %d with %d payload words" % (header.length, len(payload)))
            return
        conn = bm.connection(record.link, header.cport)
        if conn == 0:
            self.on_config_response(record, header, payload)
            return
        if not self.tx_credit_return(record, header, conn):
            return
        self.data_segment(record, header, payload, conn)
        self.note_context(conn, record.hi)

    def tx_credit_return(self, record, header, conn):
        """Credit return of a sent header; False for a credit-only segment."""
        context = self.context(conn)
        if header.error and not header.length:
            self.fail(record, "error bit set on a credit-only segment")
        stopped = self.credit_stopped(record.link, record.lo)
        if header.credit > context.owed:
            self.fail(record, "credit return %d on connection 0x%02x exceeds the owed credit %d" % (header.credit, conn, context.owed))
        elif stopped and header.credit:
            self.fail(record, "credit return %d on connection 0x%02x while credit grants are stopped" % (header.credit, conn))
        context.owed = max(0, context.owed - header.credit)
        if header.length:
            return True
        if stopped:
            self.fail(record, "credit-only segment while credit grants are stopped")
        self.note_context(conn, record.hi)
        return False

    def on_tx_cut(self, record):
        """A sent segment whose final word came without last.

        A read error on a later beat cuts a whole segment; a reset or an
        abort leaves a segment cut short."""
        header = bm.SegmentHeader.decode(record.words[0])
        payload = record.words[1:]
        if not self.strip_evidence(record):
            return
        self.tally["sent segments cut"] += 1
        if header.reserved:
            self.fail(record, "header reserved bits 0x%05x are not zero" % header.reserved)
        conn = bm.connection(record.link, header.cport)
        if len(payload) > header.length:
            self.fail(record, "cut segment of %d payload words with header length %d" % (len(payload), header.length))
            return
        if not header.length or len(payload) < header.length:
            # the reset or abort that cut it resets or rewrites the context, and ends its send
            if not self.tx_cut_allowed(record):
                self.fail(record, "segment of %d of %d payload words cut with no reset or abort" % (len(payload), header.length))
            return
        if conn == 0:
            self.fail(record, "configuration response sent without last")
            return
        self.tx_credit_return(record, header, conn)
        self.data_segment(record, header, payload, conn, cut=True)
        self.note_context(conn, record.hi)

    def tx_cut_allowed(self, record):
        # the peer may print the words of a cut segment at the reset or isolation, or at the next first
        for start, _ in self.resets:
            if record.lo <= start <= record.cycle + 1:
                return True
        if record.link not in bm.STRIP_LINKS:
            return False
        windows = list(self.isolations)
        if self.power == "draining" and self.drain_deadline is not None:
            windows.append(self.drain_deadline)
        return any(record.cycle >= lo - ABORT_SLACK and record.lo <= hi + ABORT_SLACK for lo, hi in windows)

    def tx_sequence(self, record, header, conn, words):
        context = self.context(conn)
        state = self.conns[conn]
        if state.tx_seq_loose:
            if (header.sequence - context.tx_seq) & bm.MASK16 >= 4:
                self.fail(record, "sequence %d on connection 0x%02x after an abort, expected %d to %d" % (header.sequence, conn, context.tx_seq, (context.tx_seq + 3) & bm.MASK16))
            state.tx_seq_loose = False
        elif header.sequence != context.tx_seq:
            self.fail(record, "wrong sequence number %d on connection 0x%02x, expected %d" % (header.sequence, conn, context.tx_seq))
        context.tx_seq = (header.sequence + 1) & bm.MASK16
        context.tx_credit = max(0, context.tx_credit - words)
        state.ledger_uses.append((record.hi, words, record))

    def data_segment(self, record, header, payload, conn, cut=False):
        link = self.links[record.link]
        words = len(payload)
        job = link.jobs[0] if link.jobs else None
        if job is None or job.conn != conn or job.next_length() != words:
            match = None
            for candidate in link.jobs:
                if candidate.conn == conn and candidate.next_length() == words:
                    match = candidate
                    break
            if job is None:
                self.fail(record, "segment of %d words on connection 0x%02x with no send queued on link %d" % (words, conn, record.link))
            else:
                self.fail(record, "segment of %d words on connection 0x%02x, expected %d words on connection 0x%02x" % (words, conn, job.next_length(), job.conn))
            if match is None:
                return
            job = match
        self.tx_sequence(record, header, conn, words)

        first_beat = job.beat_base + job.words_sent // bm.BEAT_WORDS
        last_beat = job.beat_base + (job.words_sent + words - 1) // bm.BEAT_WORDS
        beats = []
        for index in range(first_beat, last_beat + 1):
            beat = link.beats[index] if index < len(link.beats) else None
            if beat is not None:
                beat.used_until = record.cycle
            beats.append(beat)
        offset = job.words_sent
        job.words_sent += words
        job.segments_sent += 1
        finished = job.finished()
        self.tally["sent payload words"] += words
        if finished:
            link.jobs.remove(job)
            self.expect([Event(bm.SEND_DONE, conn, 0)], record.lo, "SEND_DONE of the send on connection 0x%02x" % conn, record.cycle)
        # beats of later words may arrive, and their reads be issued, after the header has left
        self.later(record.cycle, lambda: self.check_segment(record, header, payload, conn, job, beats, offset, cut, finished))

    def check_segment(self, record, header, payload, conn, job, beats, offset, cut, finished):
        words = len(payload)
        first = beats[0]
        base = offset // bm.BEAT_WORDS

        def latest(index):
            # the cycle by which payload word index has left, with the words back to back at the end
            return record.cycle - (words - 1 - index)

        def beat_of(index):
            return beats[(offset + index) // bm.BEAT_WORDS - base]

        def name(index):
            return (job.address >> 5) + (offset + index) // bm.BEAT_WORDS

        if first is None or first.issued is None or first.issued >= record.hi:
            self.fail(record, "header left before the read of beat 0x%x was issued" % name(0))
        for index in range(words):
            beat = beat_of(index)
            if beat is None or beat.issued is None or beat.issued >= latest(index):
                if beat is not first:
                    self.fail(record, "payload word %d left before the read of beat 0x%x was issued" % (index, name(index)))
                break
        errors = [beat for beat in beats if beat is not None and beat.error]
        for index in range(words):
            beat = beat_of(index)
            if beat is not None and beat.error and beat.error_cycle >= latest(index):
                self.fail(record, "payload word %d left before beat 0x%x arrived with its read error at cycle %d" % (index, name(index), beat.error_cycle))
                break
        first_error = first is not None and first.error
        early = [beat for beat in errors if beat.error_cycle < record.hi]
        if header.error:
            if not early:
                self.fail(record, "header error bit set on connection 0x%02x with no read error on the segment's beats before it left" % conn)
            if cut:
                self.fail(record, "segment with the header error bit on connection 0x%02x ended without last" % conn)
        elif first_error:
            self.fail(record, "header error bit 0 on connection 0x%02x, expected 1: the beat of its first word had a read error" % conn)
        elif errors and not cut:
            self.fail(record, "segment on connection 0x%02x ended with last after a read error on beat 0x%x that arrived after its header, expected it cut" % (conn, errors[0].address))
        elif cut and not errors:
            self.fail(record, "segment on connection 0x%02x ended without last, with no read error on its beats" % conn)
        if errors:
            job.error_segments += 1
        for index, data in enumerate(payload):
            beat = beat_of(index)
            if beat is not None and beat.error:
                continue
            expected = bm.memory_word(job.word_address(offset + index))
            if data != expected:
                self.fail(record, "payload word %d of connection 0x%02x is 0x%016x, expected 0x%016x" % (index, conn, data, expected))
        if finished and job.error_beats:
            self.read_error_expectation(job)

    def read_error_expectation(self, job, minimum=1):
        maximum = len(job.error_beats) + job.error_segments
        self.expect([Event(bm.READ_ERROR, job.conn, 0)], job.first_error, "READ_ERROR of the send on connection 0x%02x" % job.conn, job.first_error, minimum=minimum, maximum=max(1, maximum))

    def on_config_response(self, record, header, payload):
        if not payload:
            self.fail(record, "credit-only segment on CPort 0 of link 0")
            return
        if header.credit or header.error:
            self.fail(record, "configuration response with credit %d and error bit %d" % (header.credit, header.error))
        while self.responses:
            response = self.responses[0]
            if response.optional and not self.response_matches(response, payload):
                self.responses.popleft()
                continue
            break
        if not self.responses:
            self.fail(record, "configuration response with no configuration read outstanding")
            return
        response = self.responses.popleft()
        if header.sequence != self.engine.config_tx_seq:
            self.fail(record, "wrong sequence number %d on CPort 0 of link 0, expected %d" % (header.sequence, self.engine.config_tx_seq))
        self.engine.config_tx_seq = (header.sequence + 1) & bm.MASK16
        if len(payload) != len(response.items):
            self.fail(record, "configuration response of %d words, expected %d" % (len(payload), len(response.items)))
        for word, (address, (kind, check)) in zip(payload, response.items):
            command = bm.ConfigCommand.decode(word)
            if command.opcode != bm.CFG_RESPONSE or command.address != address:
                self.fail(record, "configuration response word 0x%016x, expected opcode 0x82 and address 0x%06x" % (word, address))
                continue
            if kind == "exact" and command.data != check:
                self.fail(record, "read of register 0x%06x gave 0x%08x, expected 0x%08x" % (address, command.data, check))
            elif kind == "check":
                self.deferred.append((record, check, command.data))
            elif kind == "now":
                message = check(command.data)
                if message:
                    self.fail(record, message)
            elif kind == "counter":
                check(command.data)

    def response_matches(self, response, payload):
        if len(payload) != len(response.items):
            return False
        return all(bm.ConfigCommand.decode(word).address == address for word, (address, _) in zip(payload, response.items))

    # AXI read
    def on_read(self, record):
        link = self.links[record.link]
        if not self.strip_evidence(record):
            return
        beats = record.length + 1
        address = record.address
        if address & 0x1F:
            self.fail(record, "read address 0x%x is not beat aligned" % address)
        if record.length > 15:
            self.fail(record, "read burst of %d beats" % beats)
        if address >> 12 != (address + 32 * beats - 1) >> 12:
            self.fail(record, "read burst at 0x%x of %d beats crosses 4 KB" % (address, beats))
        beat_address = address >> 5
        position = link.read_next
        if position >= len(link.beats) or link.beats[position].address != beat_address:
            expected = "0x%x" % (link.beats[position].address << 5) if position < len(link.beats) else "none"
            self.fail(record, "read of 0x%x on id %d, expected next read at %s" % (address, record.link, expected))
            for index in range(position, len(link.beats)):
                if link.beats[index].address == beat_address:
                    position = index
                    break
            else:
                return
        for offset in range(beats):
            index = position + offset
            if index >= len(link.beats) or link.beats[index].address != beat_address + offset:
                self.fail(record, "read burst at 0x%x runs past the words of the queued sends" % address)
                break
            link.beats[index].issued = record.cycle
            link.read_next = index + 1

    def on_read_error(self, record):
        link = self.links[record.link]
        self.count("AXI_ERRORS", record.cycle)
        beat_address = record.address >> 5
        # the beat's words may have left no earlier than it arrived
        for index in range(link.read_next):
            beat = link.beats[index]
            if beat.address != beat_address or beat.error or beat.issued is None or beat.issued >= record.cycle:
                continue
            if beat.used_until is not None and beat.used_until < record.cycle:
                continue
            beat.error = True
            beat.error_cycle = record.cycle
            job = beat.job
            job.error_beats.add(index)
            if job.first_error is None:
                job.first_error = record.cycle
            return
        self.fail(record, "read error for 0x%x, which no outstanding read covers" % record.address)

    # AXI write
    def write_owner(self, link, word_address):
        for cport in range(bm.CPORTS):
            conn = bm.connection(link, cport)
            state = self.conns.get(conn)
            if state is not None and state.pending and state.pending[0].address == word_address:
                return conn
        return None

    def on_write(self, record):
        link = record.link
        if record.address & 0x1F:
            self.fail(record, "write address 0x%x is not beat aligned" % record.address)
        lanes = bm.strobe_lanes(record.strobe)
        if lanes is None:
            self.fail(record, "strobe 0x%08x covers part of a word" % record.strobe)
            return
        if not lanes:
            self.fail(record, "write with no strobe")
            return
        beat = record.address >> 5
        first = beat * bm.BEAT_WORDS + lanes[0]
        conn = self.write_owner(link, first)
        while conn is None and self.pull_rx(link, record.cycle):
            conn = self.write_owner(link, first)
        if conn is None:
            self.misplaced_write(record, first)
            return
        state = self.conns[conn]
        taken = []
        for lane in lanes:
            word_address = beat * bm.BEAT_WORDS + lane
            if not state.pending or state.pending[0].address != word_address:
                expected = "0x%x" % (state.pending[0].address << 3) if state.pending else "no word"
                self.fail(record, "write to the wrong address 0x%x (lane %d) for connection 0x%02x, expected %s" % (word_address << 3, lane, conn, expected))
                break
            word = state.pending.popleft()
            word.written = True
            taken.append(word)
            self.tally["written words"] += 1
            data = bm.beat_word(record.value, lane)
            if data != word.data:
                self.fail(record, "payload word at 0x%x is 0x%016x, expected 0x%016x" % (word_address << 3, data, word.data))
            if word.end:
                self.expect([Event(bm.RECV_DONE, conn, 0)], record.cycle, "RECV_DONE of the buffer of connection 0x%02x" % conn, record.cycle)
        self.links[link].writes.append((record.cycle, conn))
        if taken:
            self.drain_order(record, conn, beat, lanes[:len(taken)], taken)

    # drain holds
    def drain_order(self, record, conn, beat, lanes, taken):
        """A beat split in two needs a flush between its parts, and a held beat
        that a receive entry or context write flushed goes ahead of later beats."""
        link = record.link
        state = self.conns[conn]
        partial = state.partial
        if partial is not None and partial.beat == beat and lanes[0] == partial.lane + 1:
            self.tally["beats written in two parts"] += 1
            reason = self.split_reason(link, conn, partial)
            if reason is None:
                self.fail(record, "beat 0x%x of connection 0x%02x written in two parts (lanes to %d at cycle %d, the rest now) with no quiet link, "
                          "receive entry, context write, close or full hold entries between" % (beat << 5, conn, partial.lane, partial.cycle))
        state.partial = None
        if lanes[-1] < bm.BEAT_WORDS - 1 and not taken[-1].end:
            justified = self.holds_elsewhere(link, conn, record.cycle) >= bm.HOLD_ENTRIES or self.closing(link, record.cycle)
            state.partial = PartialWrite(beat, lanes[-1], record.cycle, taken[-1], justified)
        for due in list(self.links[link].flush_due):
            if due.word.written:
                self.links[link].flush_due.remove(due)
            elif due.conn != conn and any(word.cycle > due.after for word in taken):
                self.fail(record, "held beat of connection 0x%02x at 0x%x not written ahead of this beat of connection 0x%02x, which closed after %s" % (
                    due.conn, (due.word.address >> 2) << 5, conn, due.label))
                self.links[link].flush_due.remove(due)

    def split_reason(self, link, conn, partial):
        if partial.justified:
            return "hold entries full or link closing"
        word, end = partial.word, partial.cycle
        if self.quiet_possible(link, word.drained, end, QUIET_MINIMUM):
            return "quiet link"
        if self.write_gap(link, word.cycle, end, QUIET_MINIMUM):
            return "drain held up at the write master"
        for lo, hi in self.conns[conn].flush_requests:
            if lo <= end and hi + POST_LATENCY >= word.cycle:
                return "receive entry or context write"
        return None

    def holds_elsewhere(self, link, conn, time):
        """Other connections of the link that may hold a partial beat."""
        count = 0
        for cport in range(bm.CPORTS):
            other = bm.connection(link, cport)
            state = self.conns.get(other)
            if other != conn and state is not None and state.pending and state.pending[0].cycle <= time:
                count += 1
        return count

    def closing(self, link, time):
        # rx_close rises at step 3, some time after the write that starts the drain
        return link in bm.STRIP_LINKS and self.power == "draining" and time >= self.power_window[0]

    def quiet_possible(self, link, start, end, length):
        """True if the drain of the link may have taken no word for length
        cycles after it took a word at start and before end. The drain takes
        the delivered segments in order, each once it has ended; its verdict
        may come some cycles later, which the length allows for."""
        spans = self.delivered[link]
        position = bisect.bisect_right(spans, (start, INFINITY))
        busy = start + 1
        for begin, finish in itertools.islice(spans, max(0, position - 1), None):
            if finish <= busy:
                continue
            if min(begin, end) - busy >= length:
                return True
            if begin >= end:
                return False
            busy = finish
        return end - busy >= length

    def write_gap(self, link, start, end, length):
        cycles = self.aw_cycles[link]
        position = bisect.bisect_left(cycles, start)
        previous = max(cycles[position - 1] if position else start - 1, start - 1)
        while position < len(cycles) and cycles[position] <= end:
            if cycles[position] - previous - 1 >= length:
                return True
            previous = cycles[position]
            position += 1
        return end - previous >= length

    def quiet_sure(self, link, start, end, length):
        """True if no word can have reached the link for length cycles
        between start and end."""
        spans = self.payload_spans[link]
        position = bisect.bisect_right(self.payload_ends[link], start)
        previous = start
        while position < len(spans):
            lo, cycle = spans[position]
            if min(lo - 1, end) - previous >= length:
                return True
            previous = max(previous, cycle)
            if previous >= end:
                return False
            position += 1
        return end - previous >= length

    def held_beat(self, words):
        """The trailing words of a connection's list that a hold entry may keep."""
        if not words or words[-1].end or words[-1].address % bm.BEAT_WORDS == bm.BEAT_WORDS - 1:
            return []
        held = [words[-1]]
        for word in reversed(words[:-1]):
            if word.address != held[0].address - 1 or word.address // bm.BEAT_WORDS != held[0].address // bm.BEAT_WORDS:
                break
            held.insert(0, word)
        return held

    def request_flush(self, conn, lo, hi, label):
        """A receive entry or configuration context write that the fifth port
        takes between lo and hi + POST_LATENCY."""
        state = self.conns[conn]
        state.flush_requests.append((lo, hi))
        drained = [word for word in state.pending if not word.optional and word.cycle < lo - RESET_WRITE_MARGIN]
        held = self.held_beat(drained)
        if held:
            self.links[bm.connection_link(conn)].flush_due.append(FlushDue(conn, held[0], hi + POST_LATENCY + FLUSH_SLACK, label))

    def flush_reason(self, conn, arrived, time):
        """Why a held beat of words that arrived by cycle arrived must be in
        memory by cycle time, or None."""
        link = bm.connection_link(conn)
        if self.quiet_sure(link, arrived, time, bm.DRAIN_FLUSH_CYCLES + RESET_WRITE_MARGIN):
            return "the link was quiet for %d cycles" % (bm.DRAIN_FLUSH_CYCLES + RESET_WRITE_MARGIN)
        for lo, hi in self.conns[conn].flush_requests:
            if lo >= arrived + RESET_WRITE_MARGIN and hi + POST_LATENCY + RESET_WRITE_MARGIN <= time:
                return "a receive entry or context write at cycle %d flushed it" % lo
        return None

    def misplaced_write(self, record, word_address):
        for conn, state in self.conns.items():
            for position, word in enumerate(state.pending):
                if word.address == word_address:
                    if bm.connection_link(conn) != record.link:
                        self.fail(record, "write to 0x%x on id %d carries a word of connection 0x%02x" % (word_address << 3, record.link, conn))
                    else:
                        self.fail(record, "write to 0x%x out of order: %d earlier words of connection 0x%02x are not written" % (word_address << 3, position, conn))
                    return
        self.fail(record, "write to the wrong address 0x%x: no accepted word is waiting for it" % (word_address << 3))

    def on_write_error(self, record):
        link = self.links[record.link]
        self.count("AXI_ERRORS", record.cycle)
        candidates = []
        for cycle, conn in link.writes:
            if record.cycle - BERR_WINDOW <= cycle < record.cycle and conn not in candidates:
                candidates.append(conn)
        if not candidates:
            self.fail(record, "write error on id %d with no recent write" % record.link)
            return
        self.expect([Event(bm.WRITE_ERROR, conn, 0) for conn in candidates], record.cycle, "WRITE_ERROR on id %d" % record.link, record.cycle)
        for expectation in self.expectations:
            if expectation.alternatives[0].code == bm.RECV_DONE and expectation.epoch == self.epoch:
                if expectation.alternatives[0].key in candidates and expectation.cause >= record.cycle - BERR_WINDOW:
                    expectation.minimum = 0

    # end of trace
    def finish(self):
        end = self.last_cycle
        for conn, state in sorted(self.conns.items()):
            missing = [word for word in state.pending if not word.optional]
            if missing:
                self.fail(None, "connection 0x%02x: %d accepted words never written, first at 0x%x accepted at cycle %d (trace ends at %d)" % (
                    conn, len(missing), missing[0].address << 3, missing[0].cycle, end))
        for response in self.responses:
            if not response.optional:
                self.fail(None, "configuration response for the segment at cycle %d never sent" % response.cycle)
        for record, check, value in self.deferred:
            message = check(value)
            if message:
                self.fail(record, message)
        self.check_counters()
        self.check_ledgers()
        self.check_liveness(end)
        self.match_events()
        self.check_config_words()

    def check_counters(self):
        for (epoch, name), reads in self.counter_reads.items():
            if name == "EVENT_DROPS":
                saturated = any(value >= bm.COUNTER_MAX for _, _, value in reads)
                self.drop_allowance[epoch] += INFINITY if saturated else sum(value for _, _, value in reads)
                continue
            occurrences = self.counter_events.get((epoch, name), [])
            reported = 0
            for lo, hi, value in reads:
                reported += value
                least = sum(1 for time, optional in occurrences if not optional and time < lo - COUNTER_SLACK)
                most = sum(1 for time, _ in occurrences if time <= hi + COUNTER_SLACK)
                # a counter that stopped at its top may have missed any number of counts
                if value >= bm.COUNTER_MAX and reported <= most:
                    reported = max(reported, least)
                elif not least <= reported <= most:
                    self.fail(None, "counter %s read %d near cycle %d, the model allows %d to %d" % (name, value, hi - CONFIG_LATENCY, max(0, least - reported + value), most - reported + value))
                    reported = min(max(reported, least), most)

    def check_ledgers(self):
        for conn, state in sorted(self.conns.items()):
            ledger = Ledger(state)
            for index, (time, words, record) in enumerate(state.ledger_uses):
                available = ledger.available(time, index)
                if words > available:
                    self.fail(record, "segment of %d words on connection 0x%02x sent without credit (at most %d words granted)" % (words, conn, max(0, available)))

    def check_liveness(self, end):
        for link_number, link in enumerate(self.links):
            if link_number in bm.STRIP_LINKS and self.power != "on":
                continue
            # later sends wait behind the head of the queue
            for job in list(link.jobs)[:1]:
                state = self.conns[job.conn]
                if job.accepted > end - LIVENESS_MARGIN:
                    continue
                available = Ledger(state).available(INFINITY, len(state.ledger_uses))
                if available >= job.next_length():
                    self.fail(None, "send on connection 0x%02x accepted at cycle %d stopped after %d of %d words with %d words of credit" % (
                        job.conn, job.accepted, job.words_sent, job.length, available))
        for conn, state in sorted(self.conns.items()):
            link = bm.connection_link(conn)
            if link in bm.STRIP_LINKS and self.power != "on":
                continue
            context = self.engine.contexts.get(conn)
            if context is None or not context.owed or state.owed_loose or state.last_post is None:
                continue
            if state.last_post < end - LIVENESS_MARGIN:
                self.fail(None, "connection 0x%02x still owes %d words of credit, posted at cycle %d (trace ends at %d)" % (conn, context.owed, state.last_post, end))

    def match_events(self):
        index = defaultdict(list)
        for expectation in self.expectations:
            for key in {(alternative.code, alternative.key) for alternative in expectation.alternatives}:
                index[key].append(expectation)
        unexpected = []
        starts = defaultdict(int)
        for observed in self.observed:
            if observed.bound is not None:
                continue
            best = None
            best_rank = None
            key = (observed.event.code, observed.event.key)
            candidates = index.get(key, [])
            while starts[key] < len(candidates) and len(candidates[starts[key]].matched) >= candidates[starts[key]].maximum:
                starts[key] += 1
            for expectation in candidates[starts[key]:]:
                if expectation.epoch != observed.epoch or len(expectation.matched) >= expectation.maximum:
                    continue
                if expectation.earliest > observed.record.cycle or not expectation.accepts(observed.event):
                    continue
                rank = (0 if len(expectation.matched) < expectation.minimum else 1, len(expectation.alternatives), expectation.order)
                if best_rank is None or rank < best_rank:
                    best, best_rank = expectation, rank
                    if rank[:2] == (0, 1):
                        break
            if best is None:
                unexpected.append(observed)
            else:
                best.matched.append(observed)
        for observed in list(unexpected):
            for expectation in self.expectations:
                if expectation.refusal == observed.event and expectation.epoch == observed.epoch and not expectation.matched:
                    expectation.matched.append(observed)
                    unexpected.remove(observed)
                    break
        self.tally["events matched"] = sum(len(expectation.matched) for expectation in self.expectations)
        missing = defaultdict(list)
        for expectation in self.expectations:
            if len(expectation.matched) < expectation.minimum and not expectation.lost_by_reset:
                missing[expectation.epoch].append(expectation)
        for epoch, items in sorted(missing.items()):
            if len(items) <= self.drop_allowance.get(epoch, 0):
                continue
            for expectation in items:
                names = " or ".join(str(alternative) for alternative in expectation.alternatives)
                self.fail(None, "missing event: %s, expected %s after cycle %d" % (expectation.label, names, expectation.earliest))
        for observed in unexpected:
            self.fail(observed.record, "unexpected event %s" % observed.event)

    def check_config_words(self):
        available = defaultdict(int)
        for word in self.config_payload:
            available[word] += 1
        for word, record in self.config_words:
            if available[word]:
                available[word] -= 1
            else:
                self.fail(record, "configuration command 0x%016x never reached link 0 CPort 0" % word)


def check(lines, summary=None):
    records, problems = read_trace(lines)
    checker = Checker(records, problems)
    if not problems:
        checker.run()
    elif not records:
        checker.fail(None, "trace holds no TRACE line")
    if summary is not None:
        kinds = defaultdict(int)
        for record in records:
            kinds[record.kind] += 1
        summary.append("lines: " + ", ".join("%d %s" % (kinds[kind], kind) for kind in KINDS if kinds[kind]))
        summary.append("model: " + ", ".join("%d %s" % (value, name) for name, value in sorted(checker.tally.items())))
    return records, checker.problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a Brayer-TE bench trace against the reference model.")
    parser.add_argument("trace", nargs="?", default="-", help="trace file, or - for standard input")
    parser.add_argument("--summary", action="store_true", help="print counts of the lines and of what the model checked")
    args = parser.parse_args(argv)
    summary = [] if args.summary else None
    try:
        if args.trace == "-":
            lines = sys.stdin.read().splitlines()
        else:
            with open(args.trace) as handle:
                lines = handle.read().splitlines()
        records, problems = check(lines, summary)
    except Exception as error:
        print("MISMATCH checker could not run: %s: %s" % (type(error).__name__, error))
        print("TRACE FAIL")
        return 1
    for text in summary or []:
        print(text)
    if problems:
        for number, (line, message) in enumerate(sorted(problems, key=lambda item: (item[0] is None, item[0] or 0))):
            if number == REPORT_LIMIT:
                print("MISMATCH ... %d more" % (len(problems) - REPORT_LIMIT))
                break
            print("MISMATCH %s%s" % ("line %d " % line if line is not None else "", message))
        print("TRACE FAIL")
        return 1
    print("TRACE PASS %d transfers" % len(records))
    return 0


if __name__ == "__main__":
    sys.exit(main())
