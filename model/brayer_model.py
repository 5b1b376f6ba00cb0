from collections import deque
from dataclasses import dataclass, field

NUM_LINKS = 4
CPORTS = 64
CONNECTIONS = NUM_LINKS * CPORTS
QUEUE_PAIRS = 256
MASK16 = 0xFFFF
ADDRESS_MASK = (1 << 48) - 1
BEAT_WORDS = 4
STRIP_LINKS = (2, 3)

DRAIN_FLUSH_CYCLES = 16
HOLD_ENTRIES = 4
DRAIN_TIMEOUT_RESET = 4096
COUNTER_MAX = 0xFFFF
ID_VALUE = 0xB7A70001
MEMORY_TAG = 0xB7A7

# work entry opcodes
OP_SEND = 0b01
OP_RECEIVE = 0b10

# event codes
BAD_ENTRY = 1
UNMAPPED = 2
LINK_OFF = 3
RECV_BUSY = 4
SEND_DONE = 5
RECV_DONE = 6
SEQ_ERROR = 7
CREDIT_ERROR = 8
READ_ERROR = 9
WRITE_ERROR = 10
ABORTED = 11
TRUNCATED = 12

EVENT_NAMES = {
    BAD_ENTRY: "BAD_ENTRY",
    UNMAPPED: "UNMAPPED",
    LINK_OFF: "LINK_OFF",
    RECV_BUSY: "RECV_BUSY",
    SEND_DONE: "SEND_DONE",
    RECV_DONE: "RECV_DONE",
    SEQ_ERROR: "SEQ_ERROR",
    CREDIT_ERROR: "CREDIT_ERROR",
    READ_ERROR: "READ_ERROR",
    WRITE_ERROR: "WRITE_ERROR",
    ABORTED: "ABORTED",
    TRUNCATED: "TRUNCATED",
}

# rx context op status
RX_ACCEPTED = 0
RX_SEQUENCE_ERROR = 1
RX_CREDIT_ERROR = 2

# configuration
CFG_WRITE = 0x01
CFG_READ = 0x02
CFG_RESPONSE = 0x82

REG_ID = 0x000000
REG_POWER_CONTROL = 0x000001
REG_POWER_STATUS = 0x000002
REG_DRAIN_TIMEOUT = 0x000003
COUNTER_BASE = 0x000010
COUNTER_NAMES = (
    "SEQ_ERRORS",
    "CREDIT_ERRORS",
    "REFUSED",
    "EVENT_DROPS",
    "AXI_ERRORS",
    "ABORTS",
    "TRUNCATED",
)
ROUTE_BASE = 0x001000
CONTEXT_BASE = 0x002000
CONTEXT_FIELDS = ("tx_seq", "tx_credit", "rx_seq", "owed")


def saturate16(value):
    return min(value, MASK16)


def connection(link, cport):
    return ((link & 3) << 6) | (cport & 0x3F)


def connection_link(conn):
    return (conn >> 6) & 3


def connection_cport(conn):
    return conn & 0x3F


def memory_word(byte_address):
    return (MEMORY_TAG << 48) | (byte_address & ADDRESS_MASK)


@dataclass
class WorkEntry:
    opcode: int
    queue_pair: int
    segment_words: int
    length: int
    address: int
    reserved: int = 0

    @classmethod
    def decode(cls, value):
        return cls(
            opcode=(value >> 126) & 3,
            queue_pair=(value >> 118) & 0xFF,
            segment_words=(value >> 113) & 0x1F,
            length=(value >> 97) & MASK16,
            address=value & ADDRESS_MASK,
            reserved=(value >> 48) & ((1 << 49) - 1),
        )

    def encode(self):
        return (
            (self.opcode & 3) << 126
            | (self.queue_pair & 0xFF) << 118
            | (self.segment_words & 0x1F) << 113
            | (self.length & MASK16) << 97
            | (self.reserved & ((1 << 49) - 1)) << 48
            | (self.address & ADDRESS_MASK)
        )

    def malformed(self):
        if self.opcode not in (OP_SEND, OP_RECEIVE):
            return True
        if self.length == 0 or self.address & 0x1F:
            return True
        return self.opcode == OP_SEND and self.segment_words == 0


@dataclass
class SegmentHeader:
    cport: int
    sequence: int
    length: int
    credit: int
    error: int = 0
    reserved: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            cport=(word >> 58) & 0x3F,
            sequence=(word >> 42) & MASK16,
            length=(word >> 37) & 0x1F,
            credit=(word >> 21) & MASK16,
            error=(word >> 20) & 1,
            reserved=word & 0xFFFFF,
        )

    def encode(self):
        return (
            (self.cport & 0x3F) << 58
            | (self.sequence & MASK16) << 42
            | (self.length & 0x1F) << 37
            | (self.credit & MASK16) << 21
            | (self.error & 1) << 20
            | (self.reserved & 0xFFFFF)
        )


@dataclass(frozen=True)
class Event:
    code: int
    key: int
    detail: int = 0

    @classmethod
    def decode(cls, word):
        return cls((word >> 28) & 0xF, (word >> 20) & 0xFF, word & 0xFFFFF)

    def encode(self):
        return (self.code & 0xF) << 28 | (self.key & 0xFF) << 20 | (self.detail & 0xFFFFF)

    def __str__(self):
        name = EVENT_NAMES.get(self.code, "code%d" % self.code)
        return "%s key 0x%02x detail 0x%x (%08x)" % (name, self.key, self.detail, self.encode())


def truncated_event(link):
    return Event(TRUNCATED, link & 3, 0)


@dataclass
class ConfigCommand:
    opcode: int
    address: int
    data: int

    @classmethod
    def decode(cls, word):
        return cls((word >> 56) & 0xFF, (word >> 32) & 0xFFFFFF, word & 0xFFFFFFFF)

    def encode(self):
        return (self.opcode & 0xFF) << 56 | (self.address & 0xFFFFFF) << 32 | (self.data & 0xFFFFFFFF)


def response_word(address, data):
    return ConfigCommand(CFG_RESPONSE, address, data).encode()


def classify_register(address):
    """Return (kind, index) for a configuration register address."""
    if address == REG_ID:
        return ("id", 0)
    if address == REG_POWER_CONTROL:
        return ("power_control", 0)
    if address == REG_POWER_STATUS:
        return ("power_status", 0)
    if address == REG_DRAIN_TIMEOUT:
        return ("drain_timeout", 0)
    if COUNTER_BASE <= address < COUNTER_BASE + len(COUNTER_NAMES):
        return ("counter", address - COUNTER_BASE)
    if ROUTE_BASE <= address < ROUTE_BASE + QUEUE_PAIRS:
        return ("route", address - ROUTE_BASE)
    if CONTEXT_BASE <= address < CONTEXT_BASE + CONNECTIONS * 4:
        return ("context", address - CONTEXT_BASE)
    return ("unmapped", 0)


@dataclass
class Route:
    valid: bool
    link: int
    cport: int

    @classmethod
    def decode(cls, value):
        return cls(bool(value >> 8 & 1), (value >> 6) & 3, value & 0x3F)

    def encode(self):
        return int(self.valid) << 8 | (self.link & 3) << 6 | (self.cport & 0x3F)


@dataclass
class Context:
    valid: bool = False
    address: int = 0
    remaining: int = 0
    open: bool = False
    tx_seq: int = 0
    tx_credit: int = 0
    rx_seq: int = 0
    owed: int = 0

    def post(self, word_address, length):
        if self.open:
            return 1
        self.valid = True
        self.open = True
        self.address = word_address & ((1 << 45) - 1)
        self.remaining = length & MASK16
        self.owed = saturate16(self.owed + length)
        return 0

    def take_owed(self, hold_credit=False):
        credit = 0 if hold_credit else self.owed
        self.owed -= credit
        return credit

    def tx_segment(self, words, hold_credit=False):
        """SEG op: returns (ok, sequence, credit return)."""
        self.valid = True
        if self.tx_credit < words:
            return (False, self.tx_seq, 0)
        sequence = self.tx_seq
        self.tx_seq = (self.tx_seq + 1) & MASK16
        self.tx_credit -= words
        return (True, sequence, self.take_owed(hold_credit))

    def tx_credit_only(self, hold_credit=False):
        self.valid = True
        return (True, self.tx_seq, self.take_owed(hold_credit))

    def rx_verdict(self, sequence, words, extra_grant=0):
        if words == 0:
            return RX_ACCEPTED
        if sequence != self.rx_seq:
            return RX_SEQUENCE_ERROR
        if not self.open or words > self.remaining - max(0, self.owed - extra_grant):
            return RX_CREDIT_ERROR
        return RX_ACCEPTED

    def rx_segment(self, sequence, words, credit):
        """RX op: returns (status, first word address, buffer closed)."""
        status = self.rx_verdict(sequence, words)
        if status != RX_ACCEPTED:
            return (status, 0, False)
        self.valid = True
        self.tx_credit = saturate16(self.tx_credit + credit)
        if words == 0:
            return (status, 0, False)
        return (status, self.consume(words), not self.open)

    def consume(self, words):
        first = self.address
        self.rx_seq = (self.rx_seq + 1) & MASK16
        self.address = (self.address + words) & ((1 << 45) - 1)
        self.remaining -= words
        if self.remaining <= 0:
            self.remaining = 0
            self.open = False
        return first

    def write_field(self, index, data):
        self.valid = True
        setattr(self, CONTEXT_FIELDS[index & 3], data & MASK16)

    def read_field(self, index):
        return getattr(self, CONTEXT_FIELDS[index & 3])


@dataclass
class SendJob:
    queue_pair: int
    conn: int
    segment_words: int
    length: int
    address: int
    words_sent: int = 0
    segments_sent: int = 0
    # beat offset with a read error: True when it arrives after the header of a segment it is not first in
    read_errors: dict = field(default_factory=dict)
    beats_arrived: int = -1

    @property
    def link(self):
        return connection_link(self.conn)

    @property
    def cport(self):
        return connection_cport(self.conn)

    def next_length(self):
        return min(self.segment_words, self.length - self.words_sent)

    def finished(self):
        return self.words_sent >= self.length

    def word_address(self, offset):
        return self.address + 8 * offset

    def beats(self):
        return (self.length + BEAT_WORDS - 1) // BEAT_WORDS

    def segment_beats(self, words):
        """Beat offsets, from the send's first beat, of the next segment of
        that many words; the first one holds its first payload word."""
        first = self.words_sent // BEAT_WORDS
        last = (self.words_sent + words - 1) // BEAT_WORDS
        return list(range(first, last + 1))


def segment_marks(error_at_header, error_after_header):
    """Header error bit and ``last`` flag of a data segment.

    A read error on a beat that has arrived when the header leaves sets the
    error bit. An error on a later beat of a segment whose header left
    without it cuts the segment: its final word leaves with ``last`` low."""
    cut = error_after_header and not error_at_header
    return int(error_at_header), not cut


def entry_refusal(entry, route_value, link_off):
    """Event refusing a work entry, or None when it is accepted.

    link_off is a sequence of four booleans (lookup state of each link)."""
    if entry.malformed():
        return Event(BAD_ENTRY, entry.queue_pair, entry.opcode)
    route = Route.decode(route_value)
    if not route.valid:
        return Event(UNMAPPED, entry.queue_pair, 0)
    if entry.opcode == OP_SEND and link_off[route.link]:
        return Event(LINK_OFF, entry.queue_pair, route.link)
    return None


def strobe_lanes(strobe):
    """Lanes written by a beat, or None when a lane is partly strobed."""
    lanes = []
    for lane in range(BEAT_WORDS):
        byte_mask = (strobe >> (8 * lane)) & 0xFF
        if byte_mask == 0xFF:
            lanes.append(lane)
        elif byte_mask:
            return None
    return lanes


def beat_word(data, lane):
    return (data >> (64 * lane)) & ((1 << 64) - 1)


class DrainBeat:
    def __init__(self, conn, beat_address):
        self.conn = conn
        self.address = beat_address
        self.strobe = 0
        self.data = 0
        self.lane = -1
        self.end = False

    def continued_by(self, conn, word_address):
        return conn == self.conn and word_address == self.address * BEAT_WORDS + self.lane + 1

    def add(self, word_address, data, buffer_end):
        self.lane = word_address % BEAT_WORDS
        self.strobe |= 0xFF << (8 * self.lane)
        self.data |= (data & ((1 << 64) - 1)) << (64 * self.lane)
        self.end = buffer_end

    def closed(self):
        return self.end or self.lane == BEAT_WORDS - 1

    def written(self):
        return (self.address, self.strobe, self.data, self.conn, self.end)


class Drain:
    """Beats of one link's drain: the open beat and the hold entries.

    Words come in window order. A beat is written when lane 3 is filled or
    at a buffer end. A partial open beat that the next word does not continue
    is held, one entry for each connection, and is reopened by the first word
    that continues it. Each call returns the beats written, in order, as
    (beat address, strobe, data, connection, buffer end)."""

    def __init__(self, hold_entries=HOLD_ENTRIES):
        self.hold_entries = hold_entries
        self.open = None
        self.held = []

    def word(self, conn, word_address, data, buffer_end=False):
        written = []
        if self.open is not None and not self.open.continued_by(conn, word_address):
            # the entry that the word's own held beat leaves is free only after this cycle
            if len(self.held) < self.hold_entries:
                self.held.append(self.open)
            else:
                written.append(self.open.written())
            self.open = None
        own = self.take_held(conn) if self.open is None else None
        if own is not None and own.continued_by(conn, word_address):
            self.open = own
        elif own is not None:
            # an address gap, after a cut segment or in a new buffer
            written.append(own.written())
        if self.open is None:
            self.open = DrainBeat(conn, word_address // BEAT_WORDS)
        self.open.add(word_address, data, buffer_end)
        if self.open.closed():
            written.append(self.open.written())
            self.open = None
        return written

    def take_held(self, conn):
        for position, beat in enumerate(self.held):
            if beat.conn == conn:
                return self.held.pop(position)
        return None

    def flush(self, conn=None):
        """Write the held beats and the open beat, of one connection or all:
        on a quiet link, a receive entry or context write, and rx_close."""
        written = []
        for beat in list(self.held):
            if conn is None or beat.conn == conn:
                self.held.remove(beat)
                written.append(beat.written())
        if self.open is not None and (conn is None or self.open.conn == conn):
            written.append(self.open.written())
            self.open = None
        return written

    def discard(self):
        """Reset or abort: held beats and the open beat are never written."""
        lost = [beat.written() for beat in self.held]
        if self.open is not None:
            lost.append(self.open.written())
        self.held = []
        self.open = None
        return lost

    def holding(self):
        return [beat.conn for beat in self.held]


def drain_beats(words, hold_entries=HOLD_ENTRIES):
    """Beats that one link's drain writes for words (conn, word address, data,
    buffer end) in window order, ending with the flush of a quiet link."""
    drain = Drain(hold_entries)
    beats = []
    for conn, word_address, data, buffer_end in words:
        beats.extend(drain.word(conn, word_address, data, buffer_end))
    beats.extend(drain.flush())
    return beats


@dataclass
class Counters:
    values: list = field(default_factory=lambda: [0] * len(COUNTER_NAMES))

    def count(self, name, amount=1):
        index = COUNTER_NAMES.index(name)
        self.values[index] = min(self.values[index] + amount, COUNTER_MAX)

    def read(self, index):
        value = self.values[index]
        self.values[index] = 0
        return value


@dataclass
class Outcome:
    refused: Event = None
    job: SendJob = None
    posted: bool = False
    events: list = field(default_factory=list)


@dataclass
class RxResult:
    status: int
    conn: int
    writes: list = field(default_factory=list)
    events: list = field(default_factory=list)
    responses: list = field(default_factory=list)
    configuration: bool = False
    beats: list = field(default_factory=list)
    cut: bool = False


@dataclass
class TxSegment:
    words: list
    last: bool = True


class Engine:
    """Transaction-level state of the engine with every operation applied
    at once, in call order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.routes = [0] * QUEUE_PAIRS
        self.contexts = {}
        self.queues = [deque() for _ in range(NUM_LINKS)]
        self.config_rx_seq = 0
        self.config_tx_seq = 0
        self.drain_timeout = DRAIN_TIMEOUT_RESET
        self.counters = Counters()
        self.strip_on = False
        self.draining = False
        self.timed_out = False
        self.events = []
        self.drains = [Drain() for _ in range(NUM_LINKS)]
        self.beats = []

    # lookup state
    def link_off(self):
        strip_off = self.draining or not self.strip_on
        return [False, False, strip_off, strip_off]

    def credit_stop(self, link):
        return link in STRIP_LINKS and self.draining

    def context(self, conn):
        if conn not in self.contexts:
            self.contexts[conn] = Context()
        return self.contexts[conn]

    def raise_event(self, event):
        self.events.append(event)
        return event

    def write_beats(self, beats):
        for beat in beats:
            self.beats.append((connection_link(beat[3]), beat))
        return beats

    def flush_drain(self, link, conn=None):
        """A quiet link (conn None), or a receive entry or context write for conn."""
        return self.write_beats(self.drains[link].flush(conn))

    # work entries
    def submit(self, value):
        entry = WorkEntry.decode(value)
        refusal = entry_refusal(entry, self.routes[entry.queue_pair], self.link_off())
        if refusal is not None:
            self.counters.count("REFUSED")
            return Outcome(refused=self.raise_event(refusal))
        route = Route.decode(self.routes[entry.queue_pair])
        conn = connection(route.link, route.cport)
        if entry.opcode == OP_SEND:
            job = SendJob(entry.queue_pair, conn, entry.segment_words, entry.length, entry.address)
            self.queues[route.link].append(job)
            return Outcome(job=job)
        # the fifth port takes the entry whatever its outcome, and the drain writes the held beat
        self.flush_drain(route.link, conn)
        if self.context(conn).post(entry.address >> 3, entry.length):
            return Outcome(events=[self.raise_event(Event(RECV_BUSY, conn, 0))])
        return Outcome(posted=True)

    # transmit
    def read_error(self, job, beat_offset, late=False):
        """An error response on a beat of a queued send. A late one arrives
        after the header of a segment that it does not start."""
        job.read_errors[beat_offset] = late

    def next_segment(self, link):
        segment = self.transmit(link)
        return None if segment is None else segment.words

    def transmit(self, link):
        """The next segment link_tx sends, or None when it has none.

        A send with credit goes first, then a credit-only segment for the
        lowest CPort with owed credit."""
        queue = self.queues[link]
        hold = self.credit_stop(link)
        if queue:
            job = queue[0]
            words = job.next_length()
            ok, sequence, credit = self.context(job.conn).tx_segment(words, hold)
            if ok:
                beats = job.segment_beats(words)
                errors = [offset for offset in beats if offset in job.read_errors]
                # a beat shared with the previous segment has arrived already
                arriving = [offset for offset in errors if offset > job.beats_arrived]
                self.counters.count("AXI_ERRORS", len(arriving))
                job.beats_arrived = beats[-1]
                early = any(offset == beats[0] or not job.read_errors[offset] for offset in errors)
                late = any(offset != beats[0] and job.read_errors[offset] for offset in errors)
                error, last = segment_marks(early, late)
                payload = []
                for index in range(words):
                    offset = job.words_sent + index
                    bad = offset // BEAT_WORDS in job.read_errors
                    payload.append(0 if bad else memory_word(job.word_address(offset)))
                job.words_sent += words
                job.segments_sent += 1
                if job.finished():
                    queue.popleft()
                    if job.read_errors:
                        self.raise_event(Event(READ_ERROR, job.conn, 0))
                    self.raise_event(Event(SEND_DONE, job.conn, 0))
                header = SegmentHeader(job.cport, sequence, words, credit, error)
                return TxSegment([header.encode()] + payload, last)
        if hold:
            return None
        for cport in range(CPORTS):
            conn = connection(link, cport)
            if (link, cport) == (0, 0):
                continue
            context = self.contexts.get(conn)
            if context is not None and context.owed:
                _, sequence, credit = context.tx_credit_only()
                return TxSegment([SegmentHeader(cport, sequence, 0, credit).encode()])
        return None

    # receive
    def receive(self, link, words, last=True):
        """A segment from the peer. Without ``last`` on its final word, or with
        a length other than its header's, it is cut: the verdict on its header
        stands, and its data is skipped with TRUNCATED."""
        header = SegmentHeader.decode(words[0])
        payload = words[1:]
        cut = not last or header.length != len(payload)
        conn = connection(link, header.cport)
        if (link, header.cport) == (0, 0):
            if cut:
                return self.truncate(link, RxResult(RX_ACCEPTED, 0, configuration=True))
            return self.receive_configuration(header, payload)
        context = self.context(conn)
        status, first, closed = context.rx_segment(header.sequence, header.length, header.credit)
        result = RxResult(status, conn)
        if status == RX_SEQUENCE_ERROR:
            self.counters.count("SEQ_ERRORS")
            result.events.append(self.raise_event(Event(SEQ_ERROR, conn, header.sequence)))
        elif status == RX_CREDIT_ERROR:
            self.counters.count("CREDIT_ERRORS")
            result.events.append(self.raise_event(Event(CREDIT_ERROR, conn, header.length)))
        elif not cut:
            # a cut segment has moved the context on, and its place in the buffer stays unwritten
            for index, data in enumerate(payload):
                end = closed and index == len(payload) - 1
                result.writes.append((first + index, data, end))
                result.beats.extend(self.write_beats(self.drains[link].word(conn, first + index, data, end)))
        # a segment marked bad by its sender is still delivered
        if header.error and payload and status == RX_ACCEPTED:
            result.events.append(self.raise_event(Event(READ_ERROR, conn, 0)))
        if cut:
            return self.truncate(link, result)
        return result

    def truncate(self, link, result):
        result.cut = True
        self.counters.count("TRUNCATED")
        result.events.append(self.raise_event(truncated_event(link)))
        return result

    def receive_configuration(self, header, payload):
        result = RxResult(RX_ACCEPTED, 0, configuration=True)
        if not payload:
            return result
        if header.sequence != self.config_rx_seq:
            self.counters.count("SEQ_ERRORS")
            result.status = RX_SEQUENCE_ERROR
            result.events.append(self.raise_event(Event(SEQ_ERROR, 0, header.sequence)))
            return result
        self.config_rx_seq = (self.config_rx_seq + 1) & MASK16
        for word in payload:
            command = ConfigCommand.decode(word)
            if command.opcode == CFG_WRITE:
                self.config_write(command.address, command.data)
            elif command.opcode == CFG_READ:
                result.responses.append(response_word(command.address, self.config_read(command.address)))
        return result

    def config_write(self, address, data):
        kind, index = classify_register(address)
        if kind == "route":
            self.routes[index] = data & 0x1FF
        elif kind == "context":
            self.flush_drain(connection_link(index >> 2), index >> 2)
            self.context(index >> 2).write_field(index & 3, data)
        elif kind == "drain_timeout":
            self.drain_timeout = data & MASK16
        elif kind == "power_control":
            if data & 1:
                self.power_down()
            if data & 2:
                self.power_up()
        return kind

    def config_read(self, address):
        kind, index = classify_register(address)
        if kind == "id":
            return ID_VALUE
        if kind == "drain_timeout":
            return self.drain_timeout
        if kind == "route":
            value = self.routes[index]
            return value if value & 0x100 else 0
        if kind == "context":
            context = self.contexts.get(index >> 2)
            return context.read_field(index & 3) if context else 0
        if kind == "counter":
            return self.counters.read(index)
        if kind == "power_status":
            return int(not self.strip_on) | int(self.timed_out) << 2
        return 0

    def config_response(self, responses):
        """The CPort 0 segment that carries read responses."""
        header = SegmentHeader(0, self.config_tx_seq, len(responses), 0)
        self.config_tx_seq = (self.config_tx_seq + 1) & MASK16
        return [header.encode()] + list(responses)

    # power
    def power_down(self):
        if self.strip_on and not self.draining:
            self.draining = True

    def finish_power_down(self, timed_out=False):
        """Isolate the strip; sends still queued on links 2 and 3 are aborted.

        rx_close writes the held beats of links 2 and 3; an abort discards them."""
        aborted = []
        for link in STRIP_LINKS:
            if timed_out:
                self.drains[link].discard()
            else:
                self.flush_drain(link)
        for link in STRIP_LINKS:
            for job in self.queues[link]:
                aborted.append(self.raise_event(Event(ABORTED, job.conn, job.length - job.words_sent)))
            self.queues[link].clear()
        if timed_out:
            self.counters.count("ABORTS")
        self.draining = False
        self.strip_on = False
        self.timed_out = timed_out
        return aborted

    def power_up(self):
        if not self.strip_on:
            self.strip_on = True
            self.timed_out = False
