import os
import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brayer_model as bm  # noqa: E402
import check_trace  # noqa: E402
from brayer_model import Event  # noqa: E402

MODEL = Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases" / "trace"
CHECKER = MODEL / "check_trace.py"


def send(queue_pair, length, segment_words=8, address=0x10000):
    return bm.WorkEntry(bm.OP_SEND, queue_pair, segment_words, length, address).encode()


def receive(queue_pair, length, address=0x20000):
    return bm.WorkEntry(bm.OP_RECEIVE, queue_pair, 0, length, address).encode()


def command(opcode, address, data=0):
    return bm.ConfigCommand(opcode, address, data).encode()


def configure(engine, commands):
    header = bm.SegmentHeader(0, engine.config_rx_seq, len(commands), 0).encode()
    return engine.receive(0, [header] + commands)


def route(engine, queue_pair, link, cport):
    configure(engine, [command(bm.CFG_WRITE, bm.ROUTE_BASE + queue_pair, bm.Route(True, link, cport).encode())])


# field layouts
def test_entry_fields_round_trip():
    entry = bm.WorkEntry(bm.OP_SEND, 0xA5, 31, 0xFFFF, 0xABCDEF012340)
    value = entry.encode()
    assert value >> 126 == bm.OP_SEND
    assert (value >> 118) & 0xFF == 0xA5
    assert bm.WorkEntry.decode(value) == entry


def test_header_fields():
    header = bm.SegmentHeader(cport=0x3F, sequence=0x1234, length=31, credit=0xFFFF, error=1)
    word = header.encode()
    assert word >> 58 == 0x3F
    assert (word >> 42) & 0xFFFF == 0x1234
    assert (word >> 37) & 0x1F == 31
    assert (word >> 21) & 0xFFFF == 0xFFFF
    assert (word >> 20) & 1 == 1
    assert word & 0xFFFFF == 0
    assert bm.SegmentHeader.decode(word) == header


def test_event_words():
    assert Event(bm.SEQ_ERROR, 0x43, 5).encode() == 0x74300005
    assert bm.truncated_event(3).encode() == 0xC0300000
    assert Event.decode(0xB8100004) == Event(bm.ABORTED, 0x81, 4)


def test_memory_word():
    assert bm.memory_word(0x123456789AB8) == 0xB7A7123456789AB8


# refusals
@pytest.mark.parametrize("entry", [
    bm.WorkEntry(0b00, 5, 8, 8, 0x1000),
    bm.WorkEntry(0b11, 5, 8, 8, 0x1000),
    bm.WorkEntry(bm.OP_SEND, 5, 0, 8, 0x1000),
    bm.WorkEntry(bm.OP_SEND, 5, 8, 0, 0x1000),
    bm.WorkEntry(bm.OP_RECEIVE, 5, 0, 0, 0x1000),
    bm.WorkEntry(bm.OP_SEND, 5, 8, 8, 0x1008),
])
def test_malformed_entry_is_refused(entry):
    engine = bm.Engine()
    route(engine, 5, 1, 1)
    outcome = engine.submit(entry.encode())
    assert outcome.refused == Event(bm.BAD_ENTRY, 5, entry.opcode)


def test_receive_ignores_segment_words():
    engine = bm.Engine()
    route(engine, 5, 1, 1)
    assert engine.submit(bm.WorkEntry(bm.OP_RECEIVE, 5, 0, 8, 0x1000).encode()).posted


def test_unmapped_queue_pair():
    engine = bm.Engine()
    assert engine.submit(send(9, 8)).refused == Event(bm.UNMAPPED, 9, 0)
    assert engine.submit(receive(9, 8)).refused == Event(bm.UNMAPPED, 9, 0)


def test_strip_links_are_off_after_reset():
    engine = bm.Engine()
    route(engine, 4, 2, 7)
    assert engine.submit(send(4, 8)).refused == Event(bm.LINK_OFF, 4, 2)
    assert engine.submit(receive(4, 8)).posted
    engine.power_up()
    assert engine.submit(send(4, 8)).job is not None


def test_refusals_are_counted():
    engine = bm.Engine()
    engine.submit(send(9, 8))
    engine.submit(bm.WorkEntry(0, 9, 0, 0, 0).encode())
    assert engine.config_read(bm.COUNTER_BASE + 2) == 2
    assert engine.config_read(bm.COUNTER_BASE + 2) == 0


# context rules
def test_post_opens_buffer_and_owes_credit():
    context = bm.Context()
    assert context.post(0x100, 40) == 0
    assert (context.open, context.remaining, context.owed, context.address) == (True, 40, 40, 0x100)
    assert context.post(0x200, 8) == 1
    assert context.address == 0x100


def test_owed_saturates():
    context = bm.Context(owed=0xFFF0)
    context.post(0, 0x100)
    assert context.owed == 0xFFFF


def test_send_needs_credit():
    context = bm.Context(tx_seq=7, tx_credit=3, owed=5)
    assert context.tx_segment(4) == (False, 7, 0)
    assert (context.tx_seq, context.tx_credit, context.owed) == (7, 3, 5)
    context.tx_credit = 4
    assert context.tx_segment(4) == (True, 7, 5)
    assert (context.tx_seq, context.tx_credit, context.owed) == (8, 0, 0)


def test_sequence_wraps():
    context = bm.Context(tx_seq=0xFFFF, tx_credit=100)
    assert context.tx_segment(1)[1] == 0xFFFF
    assert context.tx_segment(1)[1] == 0


def test_hold_credit_leaves_owed():
    context = bm.Context(tx_credit=8, owed=16)
    assert context.tx_segment(8, hold_credit=True) == (True, 0, 0)
    assert context.owed == 16
    assert context.tx_credit_only(hold_credit=True)[2] == 0


def test_receive_within_granted_credit():
    context = bm.Context()
    context.post(0x1000, 16)
    context.take_owed()
    status, first, closed = context.rx_segment(0, 8, 3)
    assert (status, first, closed) == (bm.RX_ACCEPTED, 0x1000, False)
    assert (context.rx_seq, context.address, context.remaining, context.tx_credit) == (1, 0x1008, 8, 3)
    status, first, closed = context.rx_segment(1, 8, 0)
    assert (status, first, closed) == (bm.RX_ACCEPTED, 0x1008, True)
    assert not context.open


def test_receive_beyond_granted_credit():
    context = bm.Context()
    context.post(0x1000, 16)
    context.owed = 10
    assert context.rx_segment(0, 7, 5)[0] == bm.RX_CREDIT_ERROR
    assert (context.rx_seq, context.remaining, context.tx_credit) == (0, 16, 0)
    assert context.rx_segment(0, 6, 5)[0] == bm.RX_ACCEPTED


def test_receive_errors_change_nothing():
    context = bm.Context(rx_seq=4)
    assert context.rx_segment(4, 1, 9)[0] == bm.RX_CREDIT_ERROR
    context.post(0, 8)
    context.take_owed()
    assert context.rx_segment(5, 1, 9)[0] == bm.RX_SEQUENCE_ERROR
    assert (context.rx_seq, context.tx_credit, context.remaining) == (4, 0, 8)


def test_received_error_bit_is_delivered_and_reported():
    engine = bm.Engine()
    route(engine, 2, 1, 3)
    engine.submit(receive(2, 12))
    engine.next_segment(1)
    bad = bm.SegmentHeader(3, 0, 8, 0, error=1).encode()
    result = engine.receive(1, [bad] + list(range(8)))
    assert result.status == bm.RX_ACCEPTED
    assert [write[0] for write in result.writes] == [0x4000 + index for index in range(8)]
    assert result.events == [Event(bm.READ_ERROR, 0x43, 0)]
    result = engine.receive(1, [bm.SegmentHeader(3, 5, 4, 0, error=1).encode()] + list(range(4)))
    assert result.events == [Event(bm.SEQ_ERROR, 0x43, 5)]
    assert not result.writes


def test_credit_only_segment():
    context = bm.Context(rx_seq=3, tx_credit=0xFFF0)
    assert context.rx_segment(99, 0, 0x100)[0] == bm.RX_ACCEPTED
    assert (context.rx_seq, context.tx_credit) == (3, 0xFFFF)


# configuration
def test_configuration_registers():
    engine = bm.Engine()
    result = configure(engine, [
        command(bm.CFG_READ, bm.REG_ID),
        command(bm.CFG_READ, bm.REG_DRAIN_TIMEOUT),
        command(bm.CFG_WRITE, bm.REG_DRAIN_TIMEOUT, 0x12345),
        command(bm.CFG_READ, bm.REG_DRAIN_TIMEOUT),
        command(bm.CFG_WRITE, bm.ROUTE_BASE + 7, 0x1C5),
        command(bm.CFG_READ, bm.ROUTE_BASE + 7),
        command(bm.CFG_WRITE, bm.CONTEXT_BASE + 0x81 * 4 + 3, 77),
        command(bm.CFG_READ, bm.CONTEXT_BASE + 0x81 * 4 + 3),
        command(bm.CFG_READ, bm.CONTEXT_BASE + 0x82 * 4 + 1),
    ])
    assert result.responses == [
        bm.response_word(0, 0xB7A70001),
        bm.response_word(3, 4096),
        bm.response_word(3, 0x2345),
        bm.response_word(bm.ROUTE_BASE + 7, 0x1C5),
        bm.response_word(bm.CONTEXT_BASE + 0x81 * 4 + 3, 77),
        bm.response_word(bm.CONTEXT_BASE + 0x82 * 4 + 1, 0),
    ]
    assert engine.context(0x81).owed == 77 and engine.context(0x81).valid


def test_invalid_route_and_counters_at_their_top():
    engine = bm.Engine()
    configure(engine, [command(bm.CFG_WRITE, bm.ROUTE_BASE + 9, 0x0AB)])
    assert engine.routes[9] == 0x0AB
    assert engine.config_read(bm.ROUTE_BASE + 9) == 0
    for _ in range(0x10005):
        engine.submit(send(9, 8))
    assert engine.config_read(bm.COUNTER_BASE + 2) == 0xFFFF
    assert engine.config_read(bm.COUNTER_BASE + 2) == 0


def test_configuration_sequence():
    engine = bm.Engine()
    header = bm.SegmentHeader(0, 1, 1, 0).encode()
    result = engine.receive(0, [header, command(bm.CFG_WRITE, bm.ROUTE_BASE, 0x100)])
    assert result.events == [Event(bm.SEQ_ERROR, 0, 1)]
    assert engine.routes[0] == 0
    configure(engine, [command(bm.CFG_WRITE, bm.ROUTE_BASE, 0x100)])
    assert engine.routes[0] == 0x100 and engine.config_rx_seq == 1
    response = engine.config_response([bm.response_word(0, 1)])
    assert bm.SegmentHeader.decode(response[0]) == bm.SegmentHeader(0, 0, 1, 0)
    assert bm.SegmentHeader.decode(engine.config_response([0])[0]).sequence == 1


# transmit
def test_segments_and_credit_only():
    engine = bm.Engine()
    route(engine, 2, 1, 3)
    engine.submit(receive(2, 12))
    engine.submit(send(2, 10, segment_words=4, address=0x4000))
    assert engine.next_segment(1) == [bm.SegmentHeader(3, 0, 0, 12).encode()]
    assert engine.next_segment(1) is None
    engine.receive(1, [bm.SegmentHeader(3, 0, 0, 10).encode()])
    lengths = []
    while True:
        segment = engine.next_segment(1)
        if segment is None:
            break
        header = bm.SegmentHeader.decode(segment[0])
        lengths.append((header.sequence, header.length))
        assert segment[1:] == [bm.memory_word(0x4000 + 8 * (4 * header.sequence + i)) for i in range(header.length)]
    assert lengths == [(0, 4), (1, 4), (2, 2)]
    assert engine.events[-1] == Event(bm.SEND_DONE, bm.connection(1, 3), 0)


def read_error_send(late):
    engine = bm.Engine()
    route(engine, 2, 1, 3)
    engine.receive(1, [bm.SegmentHeader(3, 0, 0, 16).encode()])
    job = engine.submit(send(2, 16, segment_words=8, address=0x4000)).job
    engine.read_error(job, 1, late=late)
    return engine, [engine.transmit(1), engine.transmit(1)]


def test_read_error_before_the_header_sets_the_error_bit():
    engine, segments = read_error_send(late=False)
    header = bm.SegmentHeader.decode(segments[0].words[0])
    assert (header.error, segments[0].last) == (1, True)
    assert segments[0].words[1:5] == [bm.memory_word(0x4000 + 8 * index) for index in range(4)]
    assert bm.SegmentHeader.decode(segments[1].words[0]).error == 0
    assert engine.events[-2:] == [Event(bm.READ_ERROR, 0x43, 0), Event(bm.SEND_DONE, 0x43, 0)]
    assert engine.config_read(bm.COUNTER_BASE + 4) == 1


def test_read_error_after_the_header_cuts_the_segment():
    engine, segments = read_error_send(late=True)
    header = bm.SegmentHeader.decode(segments[0].words[0])
    assert (header.error, header.length, len(segments[0].words), segments[0].last) == (0, 8, 9, False)
    assert segments[1].last and bm.SegmentHeader.decode(segments[1].words[0]).sequence == 1
    assert engine.events[-2:] == [Event(bm.READ_ERROR, 0x43, 0), Event(bm.SEND_DONE, 0x43, 0)]


def test_read_error_on_the_first_beat_of_a_segment():
    engine = bm.Engine()
    route(engine, 2, 1, 3)
    engine.receive(1, [bm.SegmentHeader(3, 0, 0, 12).encode()])
    job = engine.submit(send(2, 12, segment_words=6, address=0x4000)).job
    # beat 1 holds words 4 to 7: the tail of the first segment and the head of the second
    engine.read_error(job, 1, late=True)
    first, second = engine.transmit(1), engine.transmit(1)
    assert (bm.SegmentHeader.decode(first.words[0]).error, first.last) == (0, False)
    assert (bm.SegmentHeader.decode(second.words[0]).error, second.last) == (1, True)
    assert bm.segment_marks(True, True) == (1, True)


def test_cut_segment_keeps_the_receiver_in_sequence():
    sender = bm.Engine()
    receiver = bm.Engine()
    for engine in (sender, receiver):
        route(engine, 2, 1, 3)
    receiver.submit(receive(2, 16, 0x8000))
    sender.receive(1, receiver.transmit(1).words)
    job = sender.submit(send(2, 16, segment_words=8, address=0x4000)).job
    sender.read_error(job, 1, late=True)
    cut = sender.transmit(1)
    result = receiver.receive(1, cut.words, last=cut.last)
    assert result.cut and not result.writes
    assert result.events == [bm.truncated_event(1)]
    assert (receiver.context(0x43).rx_seq, receiver.context(0x43).address) == (1, (0x8000 >> 3) + 8)
    result = receiver.receive(1, sender.transmit(1).words)
    assert result.status == bm.RX_ACCEPTED
    assert [write[0] for write in result.writes] == [(0x8000 >> 3) + 8 + index for index in range(8)]
    assert result.writes[-1][2]
    assert receiver.config_read(bm.COUNTER_BASE + 6) == 1


def test_cut_segment_that_ends_the_buffer_closes_it():
    engine = bm.Engine()
    route(engine, 2, 1, 3)
    engine.submit(receive(2, 9, 0x8000))
    engine.next_segment(1)
    result = engine.receive(1, [bm.SegmentHeader(3, 0, 5, 0).encode()] + list(range(5)))
    assert [beat[1] for beat in result.beats] == [0xFFFFFFFF]
    assert engine.drains[1].open.conn == 0x43
    # four words declared, last on the second: accepted at the header, which ends the buffer
    result = engine.receive(1, [bm.SegmentHeader(3, 1, 4, 0).encode(), 5, 6])
    assert result.cut and result.status == bm.RX_ACCEPTED and not result.writes
    context = engine.context(0x43)
    assert (context.open, context.rx_seq, context.address) == (False, 2, (0x8000 >> 3) + 9)
    before = len(engine.beats)
    outcome = engine.submit(receive(2, 16, 0xA000))
    assert outcome.posted and not outcome.events
    # the held beat goes out with its own lane and no buffer end, so no RECV_DONE
    assert engine.beats[before:] == [(1, (0x8020 >> 5, 0xFF, 4, 0x43, False))]
    engine.next_segment(1)
    result = engine.receive(1, [bm.SegmentHeader(3, 2, 8, 0).encode()] + list(range(8)))
    assert result.status == bm.RX_ACCEPTED
    assert result.writes[0][0] == 0xA000 >> 3 and not result.writes[-1][2]


def test_credit_only_lowest_cport_first():
    engine = bm.Engine()
    route(engine, 1, 1, 9)
    route(engine, 2, 1, 4)
    engine.submit(receive(1, 5))
    engine.submit(receive(2, 6))
    assert bm.SegmentHeader.decode(engine.next_segment(1)[0]).cport == 4
    assert bm.SegmentHeader.decode(engine.next_segment(1)[0]).cport == 9


# drain
def test_drain_beats_of_nine_words():
    words = [(0x43, 0x800 + index, 0x100 + index, False) for index in range(9)]
    beats = bm.drain_beats(words)
    assert [(beat[0], beat[1]) for beat in beats] == [(0x200, 0xFFFFFFFF), (0x201, 0xFFFFFFFF), (0x202, 0x000000FF)]
    assert bm.beat_word(beats[1][2], 3) == 0x107


def test_drain_merges_one_connection():
    seven = [(0x43, 0x800 + index, index, False) for index in range(7)]
    more = [(0x43, 0x807 + index, 7 + index, index == 6) for index in range(7)]
    beats = bm.drain_beats(seven + more)
    assert [beat[1] for beat in beats] == [0xFFFFFFFF] * 3 + [0x0000FFFF]
    assert beats[-1][4]


def test_drain_partial_beats_written_by_the_flush():
    words = [(0x43, 0x800, 1, False), (0x44, 0x901, 2, False)]
    assert [(beat[0], beat[1], beat[3]) for beat in bm.drain_beats(words)] == [(0x200, 0xFF, 0x43), (0x240, 0xFF00, 0x44)]


def interleave(conns, segment_words, segments):
    """Words of segments sent round robin over conns, each into its own buffer."""
    words = []
    for segment in range(segments):
        for number, conn in enumerate(conns):
            base = 0x1000 * (number + 1)
            for index in range(segment_words):
                offset = segment * segment_words + index
                end = segment == segments - 1 and index == segment_words - 1
                words.append((conn, base + offset, (conn << 32) | offset, end))
    return words


def test_drain_merges_four_interleaved_connections():
    conns = [0x41, 0x4A, 0x53, 0x5C]
    beats = bm.drain_beats(interleave(conns, 9, 4))
    # 36 words a connection: nine whole beats each, every one written once
    assert len(beats) == 36
    assert all(beat[1] == 0xFFFFFFFF for beat in beats)
    for conn in conns:
        addresses = [beat[0] for beat in beats if beat[3] == conn]
        assert addresses == sorted(addresses) and len(set(addresses)) == 9
    # the beat that word 8 of 0x41 opened is written after beats of later words of 0x5c
    order = [beat[0] for beat in beats]
    assert order.index(0x402) > order.index(0x1001)
    assert [beat[4] for beat in beats].count(True) == 4


def test_drain_fifth_connection_loses_the_merge():
    conns = [0x41, 0x4A, 0x53, 0x5C, 0x65]
    beats = bm.drain_beats(interleave(conns, 9, 4))
    partial = [beat for beat in beats if beat[1] != 0xFFFFFFFF]
    assert partial and {beat[3] for beat in partial} == {0x65}
    assert len(beats) == 45 + len(partial) // 2
    assert len(bm.drain_beats(interleave(conns, 9, 4), hold_entries=5)) == 45


def test_drain_address_gap_writes_the_held_beat_ahead():
    drain = bm.Drain()
    assert drain.word(0x43, 0x800, 1) == []
    assert drain.word(0x44, 0x900, 2) == []
    assert drain.holding() == [0x43]
    # after a cut segment the next segment starts beyond the held lanes
    written = drain.word(0x43, 0x805, 3)
    assert [(beat[0], beat[1]) for beat in written] == [(0x200, 0xFF)]
    assert drain.holding() == [0x44]


def test_drain_flush_then_rest_of_the_beat():
    drain = bm.Drain()
    drain.word(0x43, 0x800, 1)
    drain.word(0x43, 0x801, 2)
    assert drain.flush() == [(0x200, 0xFFFF, (2 << 64) | 1, 0x43, False)]
    written = drain.word(0x43, 0x802, 3) + drain.word(0x43, 0x803, 4)
    assert [(beat[0], beat[1]) for beat in written] == [(0x200, 0xFFFF0000)]


def test_drain_discards_held_beats():
    drain = bm.Drain()
    drain.word(0x43, 0x800, 1)
    drain.word(0x44, 0x900, 2)
    assert len(drain.discard()) == 2
    assert drain.flush() == []


def test_receive_entry_flushes_the_held_beat():
    engine = bm.Engine()
    route(engine, 2, 1, 3)
    route(engine, 4, 1, 5)
    engine.submit(receive(2, 12, 0x8000))
    engine.submit(receive(4, 12, 0x9000))
    engine.next_segment(1)
    engine.next_segment(1)
    result = engine.receive(1, [bm.SegmentHeader(3, 0, 6, 0).encode()] + list(range(6)))
    assert [beat[1] for beat in result.beats] == [0xFFFFFFFF]
    result = engine.receive(1, [bm.SegmentHeader(5, 0, 6, 0).encode()] + list(range(6)))
    assert engine.drains[1].holding() == [0x43]
    before = len(engine.beats)
    assert engine.submit(receive(2, 8, 0xA000)).events == [Event(bm.RECV_BUSY, 0x43, 0)]
    assert engine.beats[before:] == [(1, (0x8020 >> 5, 0xFFFF, (5 << 64) | 4, 0x43, False))]
    assert engine.drains[1].holding() == []


def test_strobe_lanes():
    assert bm.strobe_lanes(0xFFFF0000) == [2, 3]
    assert bm.strobe_lanes(0x0000FF0F) is None


# power
def test_drain_then_isolate():
    engine = bm.Engine()
    route(engine, 4, 2, 1)
    configure(engine, [command(bm.CFG_WRITE, bm.REG_POWER_CONTROL, 2)])
    engine.submit(send(4, 12, segment_words=4))
    engine.receive(2, [bm.SegmentHeader(1, 0, 0, 4).encode()])
    assert engine.next_segment(2) is not None
    configure(engine, [command(bm.CFG_WRITE, bm.REG_POWER_CONTROL, 1)])
    assert engine.submit(send(4, 4)).refused == Event(bm.LINK_OFF, 4, 2)
    assert engine.submit(receive(4, 8)).posted
    assert engine.next_segment(2) is None
    aborted = engine.finish_power_down(timed_out=True)
    assert aborted == [Event(bm.ABORTED, 0x81, 8)]
    assert engine.config_read(bm.REG_POWER_STATUS) == 0b101
    assert engine.config_read(bm.COUNTER_BASE + 5) == 1


# trace checker on the written cases
GOOD = sorted(CASES.glob("good_*.trace"))
BAD = {
    "bad_sequence.trace": "wrong sequence number 2 on connection 0x43, expected 1",
    "bad_payload.trace": "payload word 2 of connection 0x43 is 0xb7a7000000020011",
    "bad_write_address.trace": "write to the wrong address 0x10040",
    "bad_write_data.trace": "payload word at 0x10018 is 0x1111000000000009",
    "bad_no_credit.trace": "sent without credit",
    "bad_missing_event.trace": "missing event: SEND_DONE",
    "bad_receive_error.trace": "missing event: READ_ERROR of the segment received on connection 0x43",
    "bad_malformed.trace": "missing event: TRUNCATED for the malformed segment on link 1",
    "bad_route_read.trace": "ROUTE read of queue pair 0x05 gave 0xab, expected 0x0",
    "bad_credit_return.trace": "credit return 9 on connection 0x43 exceeds the owed credit 8",
    "bad_unknown_line.trace": "unknown kind 'TXBEAT'",
    "bad_unparsed_line.trace": "expected 32 hex digits",
    "bad_empty.trace": "trace holds no TRACE line",
    "bad_transmit_word_early.trace": "payload word 4 left before the read of beat 0x1001 was issued",
    "bad_transmit_not_cut.trace": "ended with last after a read error on beat 0x1801 that arrived after its header, expected it cut",
    "bad_transmit_cut_no_error.trace": "ended without last, with no read error on its beats",
    "bad_receive_no_last.trace": "missing event: TRUNCATED for the segment on link 1 whose final word had no last",
    "bad_drain_split.trace": "beat 0x10020 of connection 0x43 written in two parts",
    "bad_drain_entry.trace": "held beat of connection 0x43 at 0x10020 not written ahead of this beat of connection 0x45",
    "bad_reset_quiet.trace": "was not written before the reset (held beat: the link was quiet",
    "bad_cut_buffer_busy.trace": "unexpected event RECV_BUSY key 0x43",
    "bad_cut_buffer_done.trace": "unexpected event RECV_DONE key 0x43",
    "bad_abort_stage_words.trace": "unexpected event ABORTED key 0x81 detail 0x4",
}


def run_checker(arguments, text=None):
    environment = dict(os.environ, HOME="")
    return subprocess.run([sys.executable, str(CHECKER)] + arguments, input=text, capture_output=True, text=True, env=environment, timeout=120)


def test_cases_present():
    assert len(GOOD) >= 5
    assert {path.name for path in CASES.glob("bad_*.trace")} == set(BAD)


@pytest.mark.parametrize("path", GOOD, ids=[path.name for path in GOOD])
def test_good_trace_passes(path):
    result = run_checker([str(path)])
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1].startswith("TRACE PASS ")


@pytest.mark.parametrize("name", sorted(BAD))
def test_bad_trace_fails(name):
    result = run_checker([str(CASES / name)])
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "TRACE FAIL"
    assert BAD[name] in result.stdout, result.stdout


def test_standard_input():
    text = (CASES / "good_basic.trace").read_text()
    result = run_checker([], text)
    assert result.returncode == 0 and "TRACE PASS 15 transfers" in result.stdout
    result = run_checker(["-"], "")
    assert result.returncode == 1 and "TRACE FAIL" in result.stdout
    result = run_checker(["--summary", str(CASES / "good_basic.trace")])
    assert "lines: 2 RESET, 2 ENTRY, 2 RXSEG, 4 TXSEG, 2 EVENT, 1 AR, 2 AW" in result.stdout


def test_checker_that_cannot_read_fails(tmp_path):
    result = run_checker([str(tmp_path / "missing.trace")])
    assert result.returncode == 1 and result.stdout.splitlines()[-1] == "TRACE FAIL"


def test_segment_on_isolated_link_fails():
    text = "\n".join([
        "TRACE 0 RESET core 1",
        "TRACE 8 RESET core 0",
        "TRACE 20 RXSEG 2 %016x" % bm.SegmentHeader(1, 0, 0, 4).encode(),
    ])
    _, problems = check_trace.check(text.splitlines())
    assert any("while the strip is isolated" in message for _, message in problems)


def test_cut_segment_verdict_is_strict():
    lines = (CASES / "good_receive_no_last.trace").read_text().splitlines()
    cut = [line.replace("RXCUT 1 0c00008000000000", "RXCUT 1 0c001c8000000000") for line in lines]
    _, problems = check_trace.check(cut)
    assert any("missing event: sequence error of connection 0x43 (expected 0, got 7)" in message for _, message in problems)
    header = [line for line in lines if " RXCUT " not in line]
    header.insert(header.index("TRACE 70 EVENT c0100000"), "TRACE 60 RXSEG 1 0c00008000000000")
    _, problems = check_trace.check(header)
    assert any("not modelled: data header with last on connection 0x43" in message for _, message in problems)


# end-to-end trace from the sequential model
class TraceBuilder:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.engine = bm.Engine()
        self.lines = []
        self.cycle = 0
        self.granted = {}
        self.events_seen = 0
        self.beats_seen = 0
        self.last_word = {}
        self.emitting = False
        self.errors_sent = set()

    def emit(self, text, gap=0):
        self.flush_quiet(self.cycle + gap)
        self.cycle += gap
        self.lines.append("TRACE %d %s" % (self.cycle, text))

    def flush_quiet(self, until):
        # a drain that had no word for DRAIN_FLUSH_CYCLES writes its held beats
        if self.emitting:
            return
        for link, cycle in sorted(self.last_word.items()):
            due = cycle + bm.DRAIN_FLUSH_CYCLES + 2
            if due <= until:
                del self.last_word[link]
                self.engine.flush_drain(link)
                self.cycle = max(self.cycle, due)
                self.emit_beats()

    def emit_beats(self):
        beats = self.engine.beats[self.beats_seen:]
        self.beats_seen = len(self.engine.beats)
        self.emitting = True
        for link, (beat_address, strobe, data, conn, end) in beats:
            self.emit("AW %d %x %08x %064x" % (link, beat_address << 5, strobe, data), 3)
            if end:
                self.emit("EVENT %08x" % Event(bm.RECV_DONE, conn, 0).encode(), 4)
        self.emitting = False

    def flush_events(self):
        for event in self.engine.events[self.events_seen:]:
            self.emit("EVENT %08x" % event.encode(), 2)
        self.events_seen = len(self.engine.events)

    def reset(self):
        self.emit("RESET core 1", 1)
        self.emit("RESET core 0", 8)
        self.engine.reset()
        self.events_seen = 0
        self.beats_seen = 0
        self.last_word = {}

    def receive(self, link, words):
        self.cycle += 2
        self.emit("RXSEG %d %s" % (link, " ".join("%016x" % word for word in words)), len(words) - 1)
        result = self.engine.receive(link, words)
        if result.writes:
            # the drain takes the words once the segment has ended, one a cycle
            self.last_word[link] = max(self.cycle, self.last_word.get(link, 0)) + len(result.writes)
        self.flush_events()
        self.emit_beats()
        if result.responses:
            self.transmit_words(0, self.engine.config_response(result.responses))
        return result

    def configure(self, commands):
        header = bm.SegmentHeader(0, self.engine.config_rx_seq, len(commands), 0).encode()
        self.receive(0, [header] + commands)

    def entry(self, value):
        self.emit("ENTRY %032x" % value, 2)
        outcome = self.engine.submit(value)
        self.flush_events()
        self.emit_beats()
        if outcome.job is not None:
            job = outcome.job
            beat = job.address >> 5
            last = beat + job.beats()
            while beat < last:
                count = min(16, last - beat, 128 - (beat & 127))
                self.emit("AR %d %x %d" % (job.link, beat << 5, count - 1), 2)
                beat += count
        return outcome

    def transmit_words(self, link, words, late=()):
        self.cycle += 2
        text = " ".join("%016x" % word for word in words)
        if late:
            # errors after the header left, and the line the peer prints at the next first
            for address in late:
                self.emit("RERR %d %x" % (link, address), 1)
            self.emit("TXCUT %d %s" % (link, text), len(words) - len(late))
        else:
            self.emit("TXSEG %d %s" % (link, text), len(words) - 1)
        header = bm.SegmentHeader.decode(words[0])
        conn = bm.connection(link, header.cport)
        self.granted[conn] = self.granted.get(conn, 0) + header.credit

    def transmit(self, link):
        while True:
            queue = self.engine.queues[link]
            job = queue[0] if queue else None
            beats = job.segment_beats(job.next_length()) if job else []
            segment = self.engine.transmit(link)
            if segment is None:
                break
            late = []
            if job is not None and bm.SegmentHeader.decode(segment.words[0]).length:
                for offset in beats:
                    if offset in job.read_errors and (job.conn, job.address, offset) not in self.errors_sent:
                        self.errors_sent.add((job.conn, job.address, offset))
                        address = job.address + 32 * offset
                        if offset != beats[0] and job.read_errors[offset]:
                            late.append(address)
                        else:
                            self.emit("RERR %d %x" % (link, address), 1)
            assert segment.last == (not late)
            self.transmit_words(link, segment.words, late)
            self.flush_events()

    def peer_data(self, conn, sequence, words):
        link, cport = bm.connection_link(conn), bm.connection_cport(conn)
        payload = [self.random.getrandbits(64) for _ in range(words)]
        credit = self.random.choice([0, 4, 9, 31])
        self.granted[conn] -= words
        self.receive(link, [bm.SegmentHeader(cport, sequence, words, credit).encode()] + payload)


def build_trace(seed, hold_entries=bm.HOLD_ENTRIES):
    builder = TraceBuilder(seed)
    builder.reset()
    builder.engine.drains = [bm.Drain(hold_entries) for _ in range(bm.NUM_LINKS)]
    conns = {2: (0, 5), 4: (1, 9), 6: (1, 10), 8: (0, 63), 10: (2, 4), 12: (3, 33)}
    routes = [command(bm.CFG_WRITE, bm.ROUTE_BASE + qp, bm.Route(True, *conns[qp]).encode()) for qp in conns]
    builder.configure(routes + [command(bm.CFG_WRITE, bm.REG_POWER_CONTROL, 2)])
    builder.emit("SPACE f", 40)
    sequence = {bm.connection(*conns[qp]): 0 for qp in conns}
    address = 0x100000
    for _ in range(120):
        queue_pair = builder.random.choice(sorted(conns))
        conn = bm.connection(*conns[queue_pair])
        link = bm.connection_link(conn)
        action = builder.random.random()
        if action < 0.3 and not builder.engine.context(conn).open:
            builder.entry(receive(queue_pair, builder.random.randint(1, 40), address))
            address += 0x1000
            builder.transmit(link)
        elif action < 0.6 and builder.granted.get(conn, 0) > 0:
            words = builder.random.randint(1, min(31, builder.granted[conn]))
            builder.peer_data(conn, sequence[conn], words)
            sequence[conn] = (sequence[conn] + 1) & bm.MASK16
            builder.transmit(link)
        elif action < 0.8:
            job = builder.entry(send(queue_pair, builder.random.randint(1, 50), builder.random.randint(1, 31), address)).job
            if job is not None and builder.random.random() < 0.3:
                builder.engine.read_error(job, builder.random.randrange(job.beats()), late=builder.random.random() < 0.7)
            address += 0x1000
            builder.transmit(link)
        else:
            header = bm.SegmentHeader(bm.connection_cport(conn), 0, 0, builder.random.randint(10, 60)).encode()
            builder.receive(link, [header])
            builder.transmit(link)
    for link in range(bm.NUM_LINKS):
        builder.transmit(link)
    builder.configure([command(bm.CFG_READ, bm.COUNTER_BASE + index) for index in range(7)] + [command(bm.CFG_READ, bm.REG_ID)])
    builder.emit("SPACE f", 300)
    return builder.lines


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_model_trace_passes(seed):
    lines = build_trace(seed)
    records, problems = check_trace.check(lines)
    assert not problems, problems[:5]
    assert sum(1 for record in records if record.kind == "TXSEG") > 40
    assert sum(1 for record in records if record.kind == "AW") > 20


def test_model_trace_mutations_fail():
    lines = build_trace(1)
    aw = next(index for index, line in enumerate(lines) if " AW " in line)
    tx = next(index for index, line in enumerate(lines) if " TXSEG 1 " in line and len(line.split()) > 6)
    mutants = {
        "payload word at": lines[:aw] + [lines[aw][:-1] + ("0" if lines[aw][-1] != "0" else "1")] + lines[aw + 1:],
        "payload word": lines[:tx] + [lines[tx][:-1] + ("0" if lines[tx][-1] != "0" else "1")] + lines[tx + 1:],
        "missing event": [line for line in lines if " EVENT 5" not in line],
        "never written": [line for index, line in enumerate(lines) if index != aw],
    }
    for message, mutant in mutants.items():
        _, problems = check_trace.check(mutant)
        assert any(message in text for _, text in problems), (message, problems[:3])


def test_model_trace_transmit_cuts_fail_when_changed():
    lines = build_trace(1)
    cut = next(index for index, line in enumerate(lines) if " TXCUT " in line)
    errors = [index for index, line in enumerate(lines) if " RERR " in line]
    late = max(index for index in errors if index < cut)
    mutants = {
        "expected it cut": lines[:cut] + [lines[cut].replace(" TXCUT ", " TXSEG ")] + lines[cut + 1:],
        "with no read error on its beats": [line for index, line in enumerate(lines) if index != late],
    }
    for message, mutant in mutants.items():
        _, problems = check_trace.check(mutant)
        assert any(message in text for _, text in problems), (message, problems[:3])


def interleaved_trace(cports, hold_entries, segment_words=9, segments=4):
    """Back-to-back segments of several connections on link 1, drained one
    word a cycle from the end of each segment, as the drain of the
    specification would with hold_entries."""
    builder = TraceBuilder(7)
    builder.reset()
    builder.configure([command(bm.CFG_WRITE, bm.ROUTE_BASE + 2 * cport, bm.Route(True, 1, cport).encode()) for cport in cports])
    length = segment_words * segments
    for cport in cports:
        builder.entry(receive(2 * cport, length, 0x10000 * cport))
    builder.transmit(1)
    lines = []
    drain = bm.Drain(hold_entries)
    start = builder.cycle + 10
    busy = start

    def written(beats, cycle):
        for beat_address, strobe, data, conn, end in beats:
            lines.append((cycle, "AW 1 %x %08x %064x" % (beat_address << 5, strobe, data)))
            if end:
                lines.append((cycle + 4, "EVENT %08x" % Event(bm.RECV_DONE, conn, 0).encode()))

    for segment in range(segments):
        for cport in cports:
            payload = [(cport << 48) | (segment << 8) | index for index in range(segment_words)]
            end = start + segment_words
            lines.append((end, "RXSEG 1 %016x %s" % (bm.SegmentHeader(cport, segment, segment_words, 0).encode(), " ".join("%016x" % word for word in payload))))
            result = builder.engine.receive(1, [bm.SegmentHeader(cport, segment, segment_words, 0).encode()] + payload)
            busy = max(busy, end)
            for address, data, last in result.writes:
                written(drain.word(result.conn, address, data, last), busy + 2)
                busy += 1
            start = end + 1
    written(drain.flush(), busy + bm.DRAIN_FLUSH_CYCLES + 2)
    lines.sort(key=lambda item: item[0])
    return builder.lines + ["TRACE %d %s" % item for item in lines]


@pytest.mark.parametrize("cports, hold_entries, message", [
    ((1, 10, 19, 28), bm.HOLD_ENTRIES, None),
    ((1, 10, 19, 28, 37), bm.HOLD_ENTRIES, None),
    ((1, 10, 19, 28), 0, "written in two parts"),
    ((1, 10, 19, 28, 37), 3, "written in two parts"),
])
def test_interleaved_drain(cports, hold_entries, message):
    lines = interleaved_trace(cports, hold_entries)
    summary = []
    _, problems = check_trace.check(lines, summary)
    if message is None:
        assert not problems, problems[:3]
    else:
        assert any(message in text for _, text in problems), problems[:3]
    splits = "beats written in two parts" in summary[1]
    # four connections merge every beat; a fifth loses the merge
    assert splits == (len(cports) > hold_entries)
