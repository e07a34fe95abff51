import math

import pytest

from tcu_model import (
    ALL_ONES, ARMED, DRAINING, FREE, TIMED_OUT, Beat, BistEnd, BistRequest, CaptureReset, Command,
    Config, CoreReset, FailReady, FifoOverflow, Kind, Read, TransactionCompareUnit,
    compare_rate_pct, header_value, idle, packet,
)

DATA = tuple(int.from_bytes(bytes((17 * beat + byte) & 0xFF for byte in range(16)), "little")
             for beat in range(4))
OTHER = tuple(value ^ ALL_ONES for value in DATA)
TIMEOUT = 1023  # reset value, above every reset window maximum plus 8
FRAMER_READY = [idle(20)]
KEEP_FIRST = 0b1000
STOP = 0b0001
CLEAR_FAIL = 0b0100
STATUS_NO_STOP = 0b1_0000
REFUSED = 0x3 << 20


def run(events, tags=8, until=None):
    return TransactionCompareUnit(tags).run(FRAMER_READY + list(events), until)


def lane(number, bits=0x01):
    return bits << 8 * number


# NORMAL COMPARE
def test_good_read_gives_no_record():
    model = run([Read(2, 0, data=DATA)] + packet(40, 0, DATA))
    assert model.records == []
    assert model.compared == 4
    assert model.state_at(0, 44) == DRAINING
    assert model.state_at(0, 45) == FREE


def test_miscompare_gives_lane_bits_under_mask():
    mask = [ALL_ONES] * 4
    mask[2] ^= lane(7, 0xFF)
    received = list(DATA)
    received[2] ^= lane(0) | lane(5, 0x80) | lane(7)
    model = run([Read(2, 0, data=DATA, mask=tuple(mask))] + packet(40, 0, received))

    assert model.kinds() == [Kind.MISCOMPARE]
    record = model.records[0]
    assert (record.tag, record.beat, record.lanes) == (0, 2, 0b100001)
    assert record.word1 | record.word2 << 64 == received[2]
    assert model.lane_counters[0] == model.lane_counters[5] == 1
    assert sum(model.lane_counters) == 2


def test_split_read_continues_from_received_beats():
    received = list(DATA)
    received[1] ^= lane(3)
    model = run([Read(2, 0, data=DATA)] + packet(40, 0, received[:1]) + packet(50, 0, received[1:]))
    assert model.kinds() == [Kind.MISCOMPARE]
    assert (model.records[0].beat, model.records[0].lanes) == (1, 1 << 3)
    assert model.state_at(0, 54) == FREE


# HEADER CHECKS
@pytest.mark.parametrize("latency, kind", [(30, Kind.EARLY), (150, Kind.LATE), (70, None)])
def test_latency_window(latency, kind):
    window = [Config(2, 0x08, 100 << 16 | 50), Read(3, 0, data=DATA)]
    model = run(window + packet(3 + latency, 0, DATA))
    assert model.kinds() == ([kind] if kind else [])
    assert model.compared == 4
    if kind:
        assert model.records[0].word1 == header_value(0, 4)


def test_status_is_logged_and_beats_still_compared():
    received = (DATA[0] ^ lane(9),) + DATA[1:]
    model = run([Read(2, 0, data=DATA)] + packet(40, 0, received, status=0x21))
    assert model.kinds() == [Kind.STATUS, Kind.MISCOMPARE]
    assert model.records[0].word1 >> 24 & 0xFF == 0x21


def test_header_record_keeps_lanes_0_to_3_only():
    stray = 0xAB << 8 * 9
    model = run([Read(2, 0, data=DATA), Beat(40, 0x77 | stray)] + packet(41, 0, DATA))
    record = model.records[0]
    assert record.kind == Kind.FRAMING
    assert (record.word1, record.word2) == (0x77, 0)


def test_unexpected_for_free_tag_and_tag_beyond_window():
    model = run(packet(40, 3, DATA) + packet(50, 50, DATA[:1]), tags=48)
    assert model.kinds() == [Kind.UNEXPECTED, Kind.UNEXPECTED]
    assert [record.tag for record in model.records] == [3, 50]
    assert model.compared == 0


def test_overrun_when_split_read_passes_four_beats():
    events = [Read(2, 0, data=DATA)] + packet(40, 0, DATA[:3]) + packet(50, 0, OTHER[:2])
    model = run(events + packet(60, 0, DATA[3:]))
    assert model.kinds() == [Kind.OVERRUN]
    assert model.compared == 4
    assert model.state_at(0, 59) == ARMED
    assert model.state_at(0, 62) == FREE


@pytest.mark.parametrize("value", [header_value(0, 4, code=0xB4), header_value(0, 0),
                                   header_value(0, 5)])
def test_framing_on_bad_code_or_count(value):
    model = run([Read(2, 0, data=DATA), Beat(40, value)] + packet(41, 0, DATA))
    assert model.kinds() == [Kind.FRAMING]
    assert model.compared == 0
    assert model.state_at(0, 60) == ARMED


def test_protocol_for_tag_out_of_rotation_and_unknown_opcode():
    model = run([Read(2, 1), Command(6, 0x7 << 20 | 0x25), Read(7, 0, data=DATA)]
                + packet(40, 0, DATA))
    assert model.kinds() == [Kind.PROTOCOL, Kind.PROTOCOL]
    first = model.records[0]
    assert (first.tag, first.word1, first.word2) == (1, 0x1 << 20 | 1, 0)
    assert model.accepted == [(7, 0)]


def test_timeout_record_then_second_timeout_frees_tag():
    model = run([Read(2, 0)], until=2 + 2 * TIMEOUT + 2)
    assert model.kinds() == [Kind.TIMEOUT]
    record = model.records[0]
    assert (record.cycle, record.word1) == (2 + TIMEOUT, 0)
    assert model.state_at(0, 2 + 2 * TIMEOUT) == TIMED_OUT
    assert model.state_at(0, 2 + 2 * TIMEOUT + 1) == FREE


# LOG AND STREAM
def test_record_priority_in_one_busy_stretch():
    bad = tuple(value ^ lane(1) for value in DATA)
    events = [Read(2, 0), Read(6, 1, data=DATA), Read(10, 2, data=DATA)]
    events += packet(1020, 1, bad) + packet(1025, 2, bad) + packet(1030, 5, DATA[:1])
    events += [Command(1022, 0x3 << 20), FifoOverflow(1031)]
    model = run(events)

    # A record in every cycle from 1020 to 1030 holds back the PROTOCOL record and the
    # TIMEOUT of tag 0, and the overflow joins them where the last packet's beat is dropped
    late_packet = [Kind.LATE] + [Kind.MISCOMPARE] * 4
    expected = late_packet * 2 + [Kind.UNEXPECTED, Kind.PROTOCOL, Kind.FIFO_OVERFLOW, Kind.TIMEOUT]
    assert model.kinds() == expected
    assert [record.cycle for record in model.records] == list(range(1020, 1034))


def test_header_records_never_wait_behind_miscompares():
    bad = tuple(value ^ lane(2) for value in DATA)
    events = [Read(2, 0, data=DATA), Read(6, 1, data=DATA)]
    events += packet(1020, 0, bad) + packet(1025, 1, bad)
    events += packet(1030, 6, DATA[:1]) + packet(1032, 7, DATA[:1])
    model = TransactionCompareUnit(8)
    model.schedule(FRAMER_READY + events)

    # Each record is written in the cycle of its beat, so the header queue is empty after every cycle
    while model.cycle <= 1040:
        model.step()
        assert not model.header_queue
    late_packet = [Kind.LATE] + [Kind.MISCOMPARE] * 4
    assert model.kinds() == late_packet * 2 + [Kind.UNEXPECTED] * 2
    assert [record.cycle for record in model.records] == list(range(1020, 1031)) + [1032]
    assert model.lost == 0 and not model.stat_log_lost


def test_timeouts_in_one_cycle_are_logged_lowest_tag_first():
    windows = [Config(100 + window, 0x08 + window, 20 << 16) for window in range(8)]
    model = run([Read(2, 0), Read(6, 1), Read(10, 2)] + windows + [Config(120, 0x01, 28)])
    assert [record.tag for record in model.records] == [0, 1, 2]
    assert [record.cycle for record in model.records] == [124, 125, 126]


def test_log_wraps_and_counts_lost_records():
    commands = [Command(2 + index, 0x3 << 20 | index % 64) for index in range(260)]
    model = run([FailReady(0, False)] + commands, until=262)
    assert len(model.records) == 260
    assert model.lost == 4 and model.stat_log_lost
    assert list(model.log)[-1] is model.records[-1]
    assert model.out_buffer[0][0] is model.records[4]


def test_stream_words_of_a_record():
    received = (DATA[0] ^ lane(15, 0x40),) + DATA[1:]
    model = run([Read(2, 0, data=DATA)] + packet(40, 0, received))
    record = model.records[0]
    word0 = 0xA << 60 | Kind.MISCOMPARE << 56 | (1 << 15) << 32 | record.cycle
    assert [word for cycle, word in model.stream] == [word0, record.word1, record.word2]


def test_stop_on_fail_and_clear():
    bad = (DATA[0] ^ lane(2),) + DATA[1:]
    events = [Config(2, 0x00, 1), Read(3, 0, data=DATA)] + packet(40, 0, bad)
    model = run(events + [Config(60, 0x00, 0b101)], until=63)
    assert model.seq_fail and model.stat_fail
    model.run(until=64)
    assert not model.seq_fail and not model.stat_fail

    quiet = run([Read(3, 0, data=DATA)] + packet(40, 0, bad))
    assert quiet.stat_fail and not quiet.seq_fail


# STATUS RECORDS THAT DO NOT STOP
def test_status_no_stop_logs_status_without_seq_fail():
    events = [Config(2, 0x00, STOP | STATUS_NO_STOP), Read(3, 0, data=DATA)]
    model = run(events + packet(40, 0, DATA, status=0x21))
    assert model.status_no_stop and model.stop_on_fail
    assert model.kinds() == [Kind.STATUS]
    assert model.stat_fail and not model.seq_fail
    model.run(until=model.cycle + 10)
    assert model.drained == model.records


@pytest.mark.parametrize("case", ["miscompare", "early", "unexpected", "framing", "protocol", "timeout"])
def test_status_no_stop_other_kinds_still_stop(case):
    events = [Config(2, 0x00, STOP | STATUS_NO_STOP), Config(3, 0x08, 300 << 16 | 100), Read(4, 0, data=DATA)]
    bad = (DATA[0] ^ lane(4),) + DATA[1:]
    until = None
    if case == "miscompare":
        events += packet(140, 0, bad, status=0x21)
    elif case == "early":
        events += packet(40, 0, DATA)
    elif case == "unexpected":
        events += packet(140, 5, DATA[:1])
    elif case == "framing":
        events += [Beat(140, 0x33)]
    elif case == "protocol":
        events += [Command(140, REFUSED)]
    else:
        until = 4 + TIMEOUT + 4
    model = run(events, until=until)
    assert model.stat_fail and model.seq_fail


def test_status_header_next_to_miscompare_stops_through_miscompare():
    bad = DATA[:3] + (DATA[3] ^ lane(6),)
    events = [Config(2, 0x00, STOP | STATUS_NO_STOP), Read(3, 0, data=DATA), Read(7, 1, data=DATA)]
    model = run(events + packet(40, 0, bad) + packet(45, 1, DATA, status=0x33))
    assert model.kinds() == [Kind.MISCOMPARE, Kind.STATUS]
    assert model.seq_fail


@pytest.mark.parametrize("offset", range(-3, 3))
@pytest.mark.parametrize("old, new", [(0, STOP | STATUS_NO_STOP), (STOP | STATUS_NO_STOP, 0)])
def test_one_write_changes_both_bits_near_a_status_record(offset, old, new):
    # The write is loaded at cycle 104 and the header is checked in cycle 104 + offset
    events = [Config(2, 0x00, old), Read(3, 0, data=DATA), Config(100, 0x00, new)]
    model = run(events + packet(104 + offset, 0, DATA, status=0x40))
    assert model.kinds() == [Kind.STATUS]
    assert model.stat_fail and not model.seq_fail


def test_status_no_stop_kept_by_clear_fail_and_bist_cleared_by_core_reset():
    status_read = [idle(40), Read(60, 0, data=DATA)] + packet(100, 0, DATA, status=0x44)
    events = [Config(2, 0x00, STOP | STATUS_NO_STOP | CLEAR_FAIL), BistRequest(10), BistEnd(30)]
    model = run(events + status_read)
    assert model.status_no_stop and not model.seq_fail and model.stat_fail

    model.run([CoreReset(200), Config(210, 0x00, STOP)], until=219)
    assert not model.status_no_stop
    model.run([Read(220, 0, data=DATA), idle(230)] + packet(260, 0, DATA, status=0x44))
    assert model.seq_fail


def test_status_no_stop_full_keep_first_log_discards_and_counts():
    events = [FailReady(0, False), Config(2, 0x00, STOP | STATUS_NO_STOP | KEEP_FIRST)]
    for read in range(70):
        start = 10 + 30 * read
        events.append(Read(start, read % 8, data=DATA))
        for beat in range(4):
            events += packet(start + 15 + 2 * beat, read % 8, DATA[beat:beat + 1], status=0x81)
    model = run(events)
    assert set(model.kinds()) == {Kind.STATUS}
    assert len(model.records) + len(model.discarded) == 280
    assert len(model.log) == 256 and len(model.out_buffer) == 2
    assert model.lost == len(model.discarded) == 22
    assert model.stat_log_lost and model.stat_fail and not model.seq_fail


def refused(first, count, skip=()):
    sent = [cycle for cycle in range(first, first + count) if cycle not in skip]
    return [Command(cycle, REFUSED | cycle % 64) for cycle in sent]


def cycles(records):
    return [record.cycle for record in records]


# KEEP-FIRST LOG
def test_keep_first_0_overwrites_oldest_as_before():
    events = [FailReady(0, False), Config(2, 0x00, 0b0001)] + refused(3, 300)
    model = run(events, until=302)
    assert not model.keep_first and model.stop_on_fail
    assert cycles(model.records) == list(range(3, 303))
    assert model.discarded == []
    assert model.lost == 44 and model.stat_log_lost
    assert list(model.log) == model.records[44:]
    assert not model.out_buffer

    # One record a cycle leaves no cycle for a drain read
    model = run([Config(2, 0x00, 0)] + refused(3, 300), until=302)
    assert model.stream == []
    model.run(until=302 + 3 * 256 + 8)
    assert model.drained == model.records[44:]


def test_keep_first_1_discards_counts_and_keeps_order():
    events = [FailReady(0, False), Config(2, 0x00, KEEP_FIRST)] + refused(3, 300)
    model = run(events, until=302)
    assert model.keep_first
    written = model.records
    assert cycles(written) == list(range(3, 259)) + [260, 262]
    assert cycles(model.discarded) == [259, 261] + list(range(263, 303))
    assert model.lost == 42 and model.stat_log_lost

    # The discards in cycles 259 and 261 let drain reads fill the output buffer
    assert [item[0] for item in model.out_buffer] == written[:2]
    assert [item[2] for item in model.out_buffer] == [260, 262]
    assert list(model.log) == written[2:]

    model.run([FailReady(303, True)], until=303 + 3 * 258 + 8)
    assert model.drained == written
    times = [record.time for record in model.drained]
    assert times == sorted(set(times))
    assert model.lost == 42


def test_keep_first_cleared_while_full_overwrites_from_next_record():
    events = [FailReady(0, False), Config(2, 0x00, KEEP_FIRST), Config(280, 0x00, 0)]
    model = run(events + refused(3, 300, skip=(280,)), until=302)
    assert not model.keep_first
    assert cycles(model.discarded)[-1] == 283
    assert cycles(model.records)[-20:] == [262] + list(range(284, 303))
    assert cycles(model.log) == list(range(24, 259)) + [260, 262] + list(range(284, 303))
    assert model.lost == 22 + 19  # discarded, then overwritten


def test_keep_first_set_while_full_follows_value_in_cycle_of_arrival():
    events = [FailReady(0, False), Config(2, 0x00, 0), Config(280, 0x00, KEEP_FIRST)]
    model = run(events + refused(3, 300, skip=(280,)), until=302)
    assert model.keep_first

    # The write takes effect at the start of cycle 284, so the record of 283 still overwrites
    assert cycles(model.records)[-4:] == [281, 282, 283, 285]
    assert cycles(model.discarded) == [284] + list(range(286, 303))
    assert cycles(item[0] for item in model.out_buffer) == [24, 27]
    assert cycles(model.log) == list(range(28, 280)) + [281, 282, 283, 285]
    assert model.lost == 23 + 18  # overwritten, then discarded


def test_first_record_after_full_log_falls_to_255_is_written():
    events = [FailReady(0, False), Config(2, 0x00, KEEP_FIRST)] + refused(3, 256)
    model = run(events + refused(260, 3), until=262)
    assert len(model.out_buffer) == 2
    assert [item[2] for item in model.out_buffer] == [260, 262]
    assert cycles(model.records)[-2:] == [260, 262]
    assert cycles(model.discarded) == [261]
    assert model.lost == 1
    assert len(model.log) == 256


def test_bist_start_with_keep_first_empties_log_and_keeps_mode():
    events = [FailReady(0, False), Config(2, 0x00, KEEP_FIRST)] + refused(3, 300)
    model = run(events + [BistRequest(310)], until=315)
    assert model.stat_bist_active
    assert model.lost == 42 + 256
    assert len(model.log) == 0 and len(model.out_buffer) == 2
    assert model.keep_first

    model.run([BistEnd(320)] + refused(330, 257), until=600)
    assert not model.stat_bist_active and model.keep_first
    assert cycles(model.log) == list(range(330, 586))
    assert cycles(model.discarded)[-1] == 586
    assert model.lost == 42 + 256 + 1


def test_core_reset_clears_keep_first():
    events = [FailReady(0, False), Config(2, 0x00, KEEP_FIRST), CoreReset(10)]
    model = run(events + refused(20, 260), until=279)
    assert not model.keep_first
    assert model.discarded == []
    assert model.lost == 4
    assert list(model.log) == model.records[4:]


def test_keep_first_peak_drains_one_record_every_three_cycles():
    burst = 256 + 3 * 200
    model = run([Config(2, 0x00, KEEP_FIRST)] + refused(3, burst), until=2 + burst)
    last = 2 + burst

    # The first discard gives the first drain read, and the stream then runs at its full rate
    assert cycles(model.discarded)[0] == 259
    stream_cycles = [cycle for cycle, word in model.stream]
    assert stream_cycles == list(range(260, last + 1))

    # Steady state over 300 cycles: 100 records drained, 100 written, 200 lost
    window = range(400, 700)
    assert sum(1 for cycle in stream_cycles if cycle in window) == 300
    assert sum(1 for record in model.records if record.cycle in window) == 100
    assert sum(1 for record in model.discarded if record.cycle in window) == 200

    model.run(until=last + 3 * 260 + 8)
    assert model.drained == model.records
    assert cycles(model.drained[:256]) == list(range(3, 259))
    later = cycles(model.drained[256:])
    assert later == sorted(set(later)) and later[0] > 258
    assert model.lost == len(model.discarded) == burst - len(model.records)


# REVIEW FINDINGS
def test_r2_rotation_stalls_on_busy_tag():
    events = [Read(2, 0, data=DATA), Read(6, 1), Read(10, 0, data=OTHER)] + packet(100, 0, DATA)
    model = run(events + packet(200, 0, OTHER), tags=2)
    assert model.accepted == [(2, 0), (6, 1), (106, 0)]
    assert model.records == []


def test_r3_late_response_after_timeout_is_not_compared_and_holds_tag():
    late = 2 + TIMEOUT + 40
    events = [Read(2, 0, data=DATA), Read(100, 0, data=DATA)] + packet(late, 0, OTHER)
    model = run(events + packet(late + 100, 0, DATA), tags=1)
    assert model.kinds() == [Kind.TIMEOUT, Kind.LATE]
    assert model.lane_counters == [0] * 16
    assert model.accepted[1] == (late + 6, 0)
    assert model.compared == 4


def test_r3_timeout_ranks_above_drain_reads():
    commands = [Command(cycle, 0x3 << 20) for cycle in range(1000, 1041)]
    model = run([Read(2, 0)] + commands)
    timeout = model.records[-1]
    assert (timeout.kind, timeout.cycle) == (Kind.TIMEOUT, 1041)
    assert min(cycle for cycle, word in model.stream) == 1043


def test_r4_packet_back_to_back_after_complete_read_is_unexpected():
    events = [Read(2, 0, data=DATA)] + packet(40, 0, DATA) + packet(45, 0, DATA[:1])
    model = run(events)
    assert model.kinds() == [Kind.UNEXPECTED]
    assert model.compared == 4


@pytest.mark.parametrize("timeout, window_max, in_use", [
    (4095, 1000, 4032), (10, 1000, 1008), (10, 4095, 4032), (2000, 100, 2000), (5, 100, 108)])
def test_r13_timeout_clamps(timeout, window_max, in_use):
    windows = [Config(2 + window, 0x08 + window, window_max << 16) for window in range(8)]
    model = run(windows + [Config(10, 0x01, timeout)], until=20)
    assert model.timeout_in_use() == in_use


def test_r13_window_write_takes_effect_four_cycles_after_transfer():
    events = [Read(2, 0, data=DATA), Read(6, 1, data=DATA), Config(40, 0x08, 20 << 16)]
    model = run(events + packet(36, 0, DATA) + packet(48, 1, DATA))
    assert model.kinds() == [Kind.LATE]
    assert model.records[0].tag == 1


def test_r13_lane_counters_and_lost_counter_saturate():
    model = TransactionCompareUnit(8)
    model.lane_counters[3] = 0xFFFE
    model.lost = 0xFFFF
    bad = tuple(value ^ lane(3) for value in DATA)
    model.run(FRAMER_READY + [FailReady(0, False), Read(2, 0, data=DATA)] + packet(40, 0, bad))
    assert model.lane_counters[3] == 0xFFFF
    model.run([Command(model.cycle + cycle, 0x3 << 20) for cycle in range(256)])
    assert model.lost == 0xFFFF
    model.run([Config(model.cycle, 0x00, 0b010)], until=model.cycle + 6)
    assert model.lane_counters == [0] * 16 and model.lost == 0


# SECOND REVIEW CASES
def test_read_started_while_next_tag_busy_completes_and_is_compared():
    bad = (OTHER[0], DATA[1]) + OTHER[2:]
    events = [Read(2, 0, data=DATA), Read(6, 1)] + packet(40, 0, DATA)
    events += [Read(50, 0, data=OTHER), Read(54, 1)] + packet(100, 0, bad)
    model = run(events, tags=2)
    assert model.accepted[2] == (50, 0)
    assert model.transfers[8:12] == [50, 51, 52, 53]
    assert model.state_at(0, 54) == ARMED
    assert model.kinds() == [Kind.MISCOMPARE]
    assert model.records[0].beat == 1


def test_late_response_in_two_packets_frees_tag_after_four_beats():
    first = 2 + TIMEOUT + 50
    events = [Read(2, 0, data=DATA)] + packet(first, 0, OTHER[:2])
    events += [Read(first + 10, 0, data=OTHER)] + packet(first + 100, 0, DATA[2:])
    model = run(events + packet(first + 300, 0, OTHER), tags=1)
    assert model.kinds() == [Kind.TIMEOUT, Kind.LATE, Kind.LATE]
    assert model.state_at(0, first + 99) == TIMED_OUT
    assert model.accepted[1] == (first + 104, 0)
    assert model.compared == 4


@pytest.mark.parametrize("header", [2 + TIMEOUT - 3, 2 + TIMEOUT])
def test_header_at_timeout_does_not_time_out_mid_packet(header):
    model = run([Read(2, 0, data=DATA)] + packet(header, 0, DATA))
    assert model.kinds() == [Kind.LATE]
    assert model.compared == 4
    assert model.state_at(0, header + 5) == FREE


def test_two_beat_packet_with_lost_remainder_times_out():
    events = [Read(2, 0, data=DATA), Beat(40, header_value(0, 2)), Beat(41, DATA[0])]
    model = run(events + [CaptureReset(42), idle(60)], until=2 + TIMEOUT + 5)
    assert model.kinds() == [Kind.TIMEOUT]
    assert (model.records[0].cycle, model.records[0].word1) == (2 + TIMEOUT, 1)


def test_corrupted_start_code_then_fake_header_gives_framing_only():
    fake = packet(41, 0, DATA[:1])
    events = [Read(2, 0, data=DATA), Beat(40, header_value(0, 4, code=0x95))] + fake
    model = run(events + [idle(50)] + packet(60, 0, DATA))
    assert model.kinds() == [Kind.FRAMING]
    assert model.compared == 4
    assert model.state_at(0, 59) == ARMED


# RESETS AND BIST
def test_core_reset_mid_read_then_first_transfer():
    events = [Read(2, 0, data=OTHER), CoreReset(4), Read(4, 0, data=DATA)]
    model = run(events + [idle(30)] + packet(40, 0, (DATA[0] ^ lane(1),) + DATA[1:]))
    assert model.accepted == [(2, 0), (6, 0)]
    assert model.kinds() == [Kind.MISCOMPARE]
    assert model.records[0].time == model.records[0].cycle - 4


def test_bist_waits_for_outstanding_tag_and_discards_log():
    commands = [Command(cycle, 0) for cycle in (6, 7, 8)]
    events = [FailReady(0, False), Read(2, 0, data=DATA)] + commands
    model = run(events + [BistRequest(10), Read(12, 1)] + packet(40, 0, DATA), until=60)
    assert model.stat_bist_active and model.lost == 1
    assert model.accepted == [(2, 0)]

    # The window restarts at tag 0, so the read held back since cycle 12 is refused
    model.run([BistEnd(70), Read(80, 0, data=DATA), idle(90)] + packet(120, 0, DATA))
    assert not model.stat_bist_active
    assert model.kinds() == [Kind.PROTOCOL] * 4
    assert model.records[-1].word2 == 0
    assert model.accepted[-1][1] == 0 and model.compared == 8


# THROUGHPUT
def workload(tags, latency, cycles=4000):
    model = TransactionCompareUnit(tags)
    model.schedule([idle(20)])
    waiting = []
    sent = 0
    beats_left = []
    slot = 0
    measured = 0
    start = cycles // 2
    for t in range(cycles):
        if len(model.offered) < 8:
            model.schedule([Read(t, sent % tags, data=DATA)])
            sent += 1

        # One capture cycle of 8.0 ns per bus slot, seen in core cycles of 7.518 ns
        if t >= 30 and math.floor(slot * 8.0 / 7.518) == t - 30:
            if not beats_left and waiting and waiting[0][0] + latency <= t:
                stamp, tag = waiting.pop(0)
                beats_left = list(DATA)
                model.schedule([Beat(t, header_value(tag, 4))])
            elif beats_left:
                model.schedule([Beat(t, beats_left.pop(0))])
            else:
                model.schedule([idle(t)])
            slot += 1

        before = model.compared
        accepted = len(model.accepted)
        model.step()
        waiting += model.accepted[accepted:]
        if t >= start:
            measured += model.compared - before
    assert model.records == []
    return 100.0 * measured / (0.752 * (cycles - start))


def test_r1_full_rate_inside_the_window_cover():
    assert compare_rate_pct(64, 4 * 64) == 100.0
    assert compare_rate_pct(48, 4 * 48) == 100.0
    assert workload(8, 4 * 8) > 98.0


def test_r1_rate_falls_past_the_window_cover():
    assert compare_rate_pct(64, 700) < 50.0
    assert compare_rate_pct(64, 700) == pytest.approx(100 * 64 / (706 * 0.188))
    measured = workload(8, 200)
    assert measured < 30.0
    assert measured == pytest.approx(compare_rate_pct(8, 200), abs=3.0)
