# ============================================================================
# test_ccu_model.py : unit and scenario tests of the CCU model
# ============================================================================
import random
from dataclasses import replace

import numpy as np
import pytest

from ccu_model import (
    ADDR_CNT_DEFER, ADDR_CNT_ENQ_DROP, ADDR_CNT_PARITY, ADDR_CNT_RESERVED,
    ADDR_CNT_STALE, ADDR_ID, ADDR_RATE_CTRL, ADDR_SLOT_NOW, ADDR_STALE_LIMIT,
    ADDR_STATUS, ADDR_TIME_HI, ADDR_TIME_LO, DEFAULT_WORD, ENQ_ACTIVE, ENQ_IDLE,
    FIRST_INSERTABLE, PARK_SLOTS, QUEUES, RECOVER_SLOTS, WAKE_SLOTS, WAKE_SURE, CcuModel,
    Insert, Record, Registers,
    SlotWheel, aimd, bank_of, config_record, decode_request, decrease_step,
    dither, due_slot, enqueue_word, ewma, increase_step, is_eligible, is_stale,
    latency_record, latency_sample, lateness, majority, pack, parity_ok, parks,
    request_word, reschedule_target, response_word, signed, sweep_raises,
    bring_up, sweep_drifted, DRIFT_SLOTS,
    unpack, visit_record, wake_due, wake_record, word_of,
)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def write_all_classes(model, offset, value):
    for c in range(8):
        model.return_record(config_record(True, 8 * c + offset, value))


def set_interval(model, queue, interval):
    model.write_record(queue, Record(interval=interval))


def activate(model, wheel, queue):
    insert = model.enqueue(enqueue_word(ENQ_ACTIVE, queue))
    assert insert == Insert(queue, FIRST_INSERTABLE, 0)
    wheel.insert(insert)


def visit_alone(registers, record, queue, slot, late=0):
    return visit_record(record, registers, queue, slot, late)


def replace_active(record, active):
    return Record(record.average, record.interval, record.next_eligible,
                  record.tokens, active, record.scheduled, record.parked)


def next_visit(result, slot):
    # slot of the next visit of a queue served on time: its target, the
    # first insertable slot three on, or the target of a parked queue
    if result.insert is not None:
        target = result.insert.target
        return slot + 3 if target is FIRST_INSERTABLE else slot + (target - slot) % 16384
    assert result.record.parked
    return slot + (due_slot(result.record.next_eligible) - slot) % 16384


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
def test_record_fields():
    record = Record(average=0x1234, interval=0xBEEF, next_eligible=0x2ABCD,
                    tokens=0x2A, active=1, scheduled=0, parked=0)
    word = pack(record)
    assert word & 0xFFFF == 0x1234
    assert (word >> 16) & 0xFFFF == 0xBEEF
    assert (word >> 32) & 0x3FFFF == 0x2ABCD
    assert (word >> 50) & 0x3F == 0x2A
    assert (word >> 56) & 0x7 == 0b111
    assert (word >> 59) & 0x7 == 0
    assert (word >> 62) & 1 == 0
    assert unpack(word) == (record, True)

    parked = Record(next_eligible=0x12340, active=1, scheduled=1, parked=1)
    assert (pack(parked) >> 62) & 1 == 1
    assert unpack(pack(parked)) == (parked, True)


def test_parity_is_even():
    rng = random.Random(1)
    for _ in range(200):
        record = Record(rng.randrange(1 << 16), rng.randrange(1 << 16),
                        rng.randrange(1 << 18), rng.randrange(64),
                        rng.randrange(2), rng.randrange(2), rng.randrange(2))
        word = pack(record)
        assert bin(word).count("1") % 2 == 0
        assert parity_ok(word)


def test_default_record():
    assert DEFAULT_WORD == 0x8000_0000_0400_0000
    assert unpack(DEFAULT_WORD) == (Record(0, 0x0400, 0, 0, 0, 0, 0), True)


def test_majority():
    assert [majority(copies) for copies in range(8)] == [0, 0, 0, 1, 0, 1, 1, 1]


def test_bank_and_word():
    assert bank_of(0xABC) == 0xA ^ 0xB ^ 0xC
    assert word_of(0xABC) == 0xAB
    placements = {(bank_of(q), word_of(q)) for q in range(QUEUES)}
    assert len(placements) == QUEUES

    # the eight classes of one port fall in eight banks
    for port in range(512):
        banks = {bank_of((port << 3) | c) for c in range(8)}
        assert len(banks) == 8


@pytest.mark.parametrize("bit", range(64))
def test_parity_error_keeps_flags(bit):
    model = CcuModel()
    cases = ((0, 0, 0), (1, 1, 0), (0, 1, 0), (1, 1, 1))
    for active, scheduled, parked in cases:
        record = Record(0x55AA, 0x0123, 0x1F00F, 17, active, scheduled, parked)
        model.write_record(9, record)
        model.flip(9, 1 << bit)

        # P falls back to its default like every field without copies
        recovered = Record(active=active, scheduled=scheduled,
                           next_eligible=((0 - 4) << 4) % (1 << 18))
        assert model.read_record(9) == recovered
    assert model.registers.read(ADDR_CNT_PARITY) == len(cases)
    assert model.registers.read(ADDR_STATUS) & 1 == 1


def test_parity_error_is_counted_once():
    model = CcuModel()
    model.flip(3, 1 << 20)
    model.return_record(latency_record(3, 0, 100))
    model.return_record(latency_record(3, 0, 100))
    assert model.registers.read(ADDR_CNT_PARITY) == 1
    assert parity_ok(model.stored_word(3))


# ----------------------------------------------------------------------------
# Returns and the average
# ----------------------------------------------------------------------------
def test_latency_sample():
    assert latency_sample(1000, 1100) == 100 << 4
    assert latency_sample(0xFFFFF0, 0x000010) == 0x20 << 4
    assert latency_sample(0, 4095) == 4095 << 4
    assert latency_sample(0, 4096) == 4095 << 4
    assert latency_sample(10, 5) == 4095 << 4


def test_stale_check():
    assert not is_stale(1000 + 0xFFFF, 1000, 0xFFFF, True)
    assert is_stale(1000 + 0x10000, 1000, 0xFFFF, True)
    assert is_stale(5, 0xFFFFF0, 0x10, True)
    assert not is_stale(5, 0xFFFFF0, 0x15, True)
    assert not is_stale(1000 + 0x10000, 1000, 0xFFFF, False)


def test_stale_return_is_dropped():
    model = CcuModel()
    registers = model.registers
    registers.write(ADDR_STALE_LIMIT, 100)
    registers.ts_running = True
    registers.time_now = 5000
    model.return_record(latency_record(7, 4000, 4899))
    assert model.peek(7).average == 0
    assert registers.read(ADDR_CNT_STALE) == 1
    model.return_record(latency_record(7, 4800, 4900))
    assert model.peek(7).average == ewma(0, 100 << 4, 3)

    # the check is off while time sync is down
    registers.ts_running = False
    model.return_record(latency_record(7, 0, 10))
    assert registers.read(ADDR_CNT_STALE) == 1


def test_ewma_rounds_towards_minus_infinity():
    assert ewma(100, 101, 3) == 100
    assert ewma(100, 99, 3) == 99
    assert ewma(100, 92, 3) == 99
    assert ewma(100, 91, 3) == 98
    assert ewma(0, 0xFFF0, 0) == 0xFFF0
    assert ewma(0xFFF0, 0, 8) == 0xFFF0 - 0x100
    assert ewma(0, 0xFFF0, 15) == ewma(0, 0xFFF0, 8)


@pytest.mark.parametrize("start", [0, 0xFFF0])
def test_r11_weight_8_converges(start):
    sample = 1500 << 4
    average = start
    for _ in range(2000):
        average = ewma(average, sample, 8)

    # from below the average settles within 2^w - 1 sixteenths under the
    # sample, from above it reaches the sample
    if start < sample:
        assert sample - 255 <= average <= sample
    else:
        assert average == sample
    assert ewma(average, sample, 8) == average


def test_averages_follow_arrival_order():
    rng = random.Random(7)
    model = CcuModel()
    expected = [0] * QUEUES
    weights = [3] * 8
    hot = [rng.randrange(QUEUES) for _ in range(6)]
    for _ in range(5000):
        choice = rng.random()
        if choice < 0.02:
            c = rng.randrange(8)
            weights[c] = rng.randrange(16)
            model.return_record(config_record(True, 8 * c + 1, weights[c]))
        elif choice < 0.05:
            kind = rng.choice((ENQ_ACTIVE, ENQ_IDLE))
            model.enqueue(enqueue_word(kind, rng.choice(hot)))
        else:
            queue = rng.choice(hot)
            send = rng.randrange(1 << 24)
            arrival = send + rng.randrange(6000)
            model.return_record(latency_record(queue, send, arrival))
            sample = min(arrival - send, 4095) * 16
            shift = min(weights[queue & 7], 8)
            expected[queue] += (sample - expected[queue]) >> shift
    for queue in hot:
        assert model.peek(queue).average == expected[queue]


def test_null_and_reserved_records():
    model = CcuModel()
    assert model.return_record(0) is None
    assert model.return_record(3 << 62) is None
    assert model.return_record((3 << 62) | 0x1234) is None
    assert model.registers.read(ADDR_CNT_RESERVED) == 2
    assert all(model.stored_word(q) == DEFAULT_WORD for q in range(QUEUES))


# ----------------------------------------------------------------------------
# Visits
# ----------------------------------------------------------------------------
def test_eligibility_boundary():
    # P set, as after a parity repair, the only record that a visit can meet
    # with NE ahead
    assert is_eligible(100 << 4, 100, 1)
    assert not is_eligible((100 << 4) + 1, 100, 1)
    assert is_eligible((100 << 4) - 1, 100, 1)
    assert is_eligible(0x3FFF0, 2, 1)
    assert not is_eligible(0x00010, 16383, 1)

    # NE 2,048 slots or more ahead has wrapped from a target passed by more
    # than 8,192 slots
    assert not is_eligible((100 + 2047) << 4, 100, 1)
    assert is_eligible((100 + 2048) << 4, 100, 1)
    assert is_eligible(((100 - 9000) % 16384) << 4, 100, 1)
    assert not is_eligible(((100 - 15000) % 16384) << 4, 100, 1)

    # P clear: NE up to 1,024 slots ahead is an entry placed early by a
    # search that went round the wheel, and more than that has wrapped
    assert not is_eligible((100 << 4) + 1, 100, 0)
    assert not is_eligible((100 + 1024) << 4, 100, 0)
    assert is_eligible(((100 + 1024) << 4) + 1, 100, 0)
    assert is_eligible((100 + 2047) << 4, 100, 0)
    assert is_eligible(((100 - 15000) % 16384) << 4, 100, 0)
    assert not is_eligible(((100 - 15360) % 16384) << 4, 100, 0)


def test_wrapped_target_clamps():
    registers = Registers()
    for behind in (8193, 9000, 12000, 14336, 14337, 14400, 15263, 15359):
        record = Record(interval=0x500, next_eligible=((5000 - behind) % 16384) << 4,
                        active=1, scheduled=1)
        result = visit_alone(registers, record, 0, 5000)
        assert result.eligible and result.request is not None
        assert result.record.next_eligible == (5000 - 1024) << 4
        assert result.insert == Insert(0, FIRST_INSERTABLE, 0)

    # with P set, NE up to 2,047 slots ahead is a repaired target, and the
    # visit parks the queue without a request
    record = Record(interval=0x500, next_eligible=(5000 + 1536) << 4,
                    active=1, scheduled=1, parked=1)
    result = visit_alone(registers, record, 0, 5000)
    assert not result.eligible and result.request is None
    assert result.record.parked == 1 and result.insert is None


def test_drifted_ne_brought_up():
    # an intake operation holds NE of a scheduled queue with P clear no
    # more than DRIFT_SLOTS behind N, and the visit then clamps it as it
    # would have clamped the old NE
    registers = Registers()
    for behind in (5121, 6000, 9000, 14000):
        record = Record(interval=0xFFFF, next_eligible=((5000 - behind) % 16384) << 4,
                        active=1, scheduled=1)
        raised = bring_up(record, 5000)
        assert raised.next_eligible == ((5000 - DRIFT_SLOTS) % 16384) << 4
        for later in (5000, 5100, 6000):
            before = visit_alone(registers, record, 0, later)
            after = visit_alone(registers, raised, 0, later)
            assert before.record.next_eligible == after.record.next_eligible == (later - 1024) << 4
            assert before.request == after.request

    # lags up to DRIFT_SLOTS, NE up to HOP_SLOTS ahead (up to PASSED_AHEAD
    # when parked) and unscheduled records are kept
    for lag, parked, scheduled in ((5120, 0, 1), (-1024, 0, 1), (5120, 1, 1), (-4608, 1, 1),
                                   (-2000, 1, 1), (9000, 0, 0)):
        record = Record(next_eligible=((5000 - lag) % 16384) << 4, scheduled=scheduled, parked=parked)
        assert bring_up(record, 5000) == record
    # a parked target passed by more than DRIFT_SLOTS is brought up and
    # stays parked
    for lag in (5121, 9000, 11775):
        record = Record(next_eligible=((5000 - lag) % 16384) << 4, scheduled=1, parked=1)
        assert bring_up(record, 5000) == replace(record, next_eligible=((5000 - DRIFT_SLOTS) % 16384) << 4)

    # a return to a queue deferred for 15,000 slots brings NE up
    model = CcuModel()
    model.registers.slot_now = 15100
    model.write_record(3, Record(interval=0x400, next_eligible=100 << 4, active=1, scheduled=1))
    model.return_record(latency_record(3, 0, 100))
    assert model.peek(3).next_eligible == (15100 - DRIFT_SLOTS) << 4


def test_sweep_brings_up_drifted_words():
    # the sweep finds a drifted word 66 to 702 groups ahead of N: for sure at
    # 5,167 to 15,312 slots behind, never at 5,120 behind to 1,024 ahead.
    # It writes NE DRIFT_SLOTS behind N's group.
    for lag in (5167, 8000, 12000, 15312):
        record = Record(next_eligible=((9000 - lag) % 16384) << 4, active=1, scheduled=1)
        assert sweep_drifted(record, 9000)
        assert sweep_raises(pack(record), 9000)
    for lag in (0, 2200, 5120, 15360, -1024):
        record = Record(next_eligible=((9000 - lag) % 16384) << 4, active=1, scheduled=1)
        assert not sweep_drifted(record, 9000)
    model = CcuModel()
    model.write_record(5, Record(next_eligible=100 << 4, active=1, scheduled=1))
    assert model.wake(5, 9000) is None
    assert model.peek(5).next_eligible == ((9000 >> 4) * 16 - DRIFT_SLOTS) << 4

    # a wake of a target passed by more than DRIFT_SLOTS writes NE the same
    # way, and the queue goes in with lateness 15
    model.write_record(6, Record(next_eligible=100 << 4, active=1, scheduled=1, parked=1))
    insert = model.wake(6, 9000)
    assert insert == Insert(6, FIRST_INSERTABLE, 15)
    assert model.peek(6).next_eligible == ((9000 >> 4) * 16 - DRIFT_SLOTS) << 4
    assert model.peek(6).parked == 0
    # one passed by less keeps its NE
    model.write_record(7, Record(next_eligible=5000 << 4, active=1, scheduled=1, parked=1))
    assert model.wake(7, 9000) == Insert(7, FIRST_INSERTABLE, 15)
    assert model.peek(7).next_eligible == 5000 << 4


def test_ne_clamp():
    registers = Registers()
    record = Record(interval=0x80, next_eligible=(5000 - 2000) << 4, active=1, scheduled=1)
    result = visit_alone(registers, record, 0, 5000)
    assert result.eligible
    assert result.record.next_eligible == (5000 - 1024) << 4

    # exactly 1,024 slots behind is kept
    record = Record(interval=0x80, next_eligible=(5000 - 1032) << 4, active=1, scheduled=1)
    result = visit_alone(registers, record, 0, 5000)
    assert result.record.next_eligible == (5000 - 1024) << 4

    # clamp across the wrap of the slot counter
    record = Record(interval=0x80, next_eligible=((10 - 3000) % 16384) << 4, active=1, scheduled=1)
    result = visit_alone(registers, record, 0, 10)
    assert result.record.next_eligible == ((10 - 1024) % 16384) << 4


def test_case1_slow_served_queues_stay_eligible():
    # without the clamp NE falls 1,016 slots further behind at every visit
    # and reads as future time after nine visits
    behind = [signed(k * 0x80 - k * 1024 * 16, 18) for k in range(1, 21)]
    assert any(value > 0 for value in behind)

    model = CcuModel()
    wheel = SlotWheel(model)
    for queue in range(QUEUES):
        set_interval(model, queue, 0x80)
        activate(model, wheel, queue)
    assert sum(len(slot) for slot in wheel.entries) + len(wheel.waiting) == QUEUES

    visits = {queue: [] for queue in range(QUEUES)}
    for _ in range(20 * 1024 + 8):
        for result in wheel.step():
            request = decode_request(result.request) if result.request else None
            queue = result.insert.queue
            visits[queue].append((wheel.slot, result.eligible, request))

    for queue, history in visits.items():
        assert len(history) >= 20
        slots = [slot for slot, _, _ in history]
        gaps = {(b - a) % 16384 for a, b in zip(slots, slots[1:])}
        assert min(gaps) >= 1000
        assert all(eligible for _, eligible, _ in history)
        assert all(request is not None and request.count == 1 for _, _, request in history)
        behind = signed((wheel.slot << 4) - model.peek(queue).next_eligible, 18)
        assert behind <= (1024 + 1024) * 16


def test_request_takes_every_token():
    registers = Registers()
    record = Record(tokens=5, next_eligible=0, active=1, scheduled=1)
    result = visit_alone(registers, record, 0x123, 0, late=7)
    assert decode_request(result.request) == decode_request(request_word(0x123, 6, 7))
    assert result.record.tokens == 0


def test_tokens_refill_to_burst_while_idle():
    registers = Registers()
    record = Record(interval=0x80, tokens=6, next_eligible=0, active=0, scheduled=1)
    result = visit_alone(registers, record, 0, 0)
    assert result.request is None
    assert result.record.tokens == 7
    assert result.insert is not None and result.record.scheduled

    result = visit_alone(registers, result.record, 0, 8)
    assert result.record.tokens == 8
    assert result.insert is None
    assert result.record.scheduled == 0


def test_ineligible_visit_keeps_tokens():
    registers = Registers()
    record = Record(interval=0x80, tokens=3, next_eligible=500 << 4, active=0, scheduled=1)
    result = visit_alone(registers, record, 0, 400)
    assert not result.eligible
    assert result.record.tokens == 3
    assert result.record.next_eligible == 500 << 4
    assert result.insert == Insert(0, 500, 0)


def test_burst_zero_stops_requests():
    registers = Registers()
    registers.write(8 * 2 + 4, 0)
    record = Record(next_eligible=0, active=1, scheduled=1)
    for slot in range(0, 2000, 64):
        result = visit_alone(registers, record, 2, slot)
        assert result.request is None
        assert result.insert is not None
        record = result.record

    # an idle queue of that class leaves at once
    result = visit_alone(registers, replace_active(record, 0), 2, 4000)
    assert result.insert is None


def test_burst_63():
    registers = Registers()
    registers.write(4, 63)
    record = Record(tokens=62, next_eligible=0, active=1, scheduled=1)
    result = visit_alone(registers, record, 0, 0)
    assert decode_request(result.request).count == 63


def test_reschedule_targets():
    assert reschedule_target(100 << 4, 100) is FIRST_INSERTABLE
    assert reschedule_target(90 << 4, 100) is FIRST_INSERTABLE
    assert reschedule_target((100 << 4) + 1, 100) == 101
    assert reschedule_target(612 << 4, 100) == 612
    assert reschedule_target(9000 << 4, 100) is FIRST_INSERTABLE
    assert reschedule_target(20 << 4, 16380) == 20
    assert reschedule_target(0x3FFF0, 16383) is FIRST_INSERTABLE
    assert reschedule_target(0x3FFFF, 16383) == 0
    assert reschedule_target(0x3FFE1, 16000) == 16383


def test_park_threshold():
    assert PARK_SLOTS == 959
    assert not parks(1059 << 4, 100)
    assert parks((1059 << 4) + 1, 100)
    assert parks(1060 << 4, 100)
    assert parks((100 + 8191) << 4, 100)
    assert not parks((100 + 8192) << 4, 100)
    assert not parks(90 << 4, 100)

    # targets up to 959 slots ahead are inserted, since the pointer trails N
    # by up to 64 slots
    assert not parks(612 << 4, 100)
    assert reschedule_target(1059 << 4, 100) == 1059

    # across the wrap of the slot counter
    assert not parks(((16380 + 959) % 16384) << 4, 16380)
    assert parks(((16380 + 960) % 16384) << 4, 16380)


def test_visit_parks_a_far_queue():
    registers = Registers()
    registers.write(ADDR_RATE_CTRL, 0x0020)
    record = Record(interval=0x3BF1, next_eligible=100 << 4, tokens=0, active=1, scheduled=1)
    result = visit_alone(registers, record, 0, 100)
    assert result.request is not None
    assert result.insert is None
    assert result.record.next_eligible == (100 << 4) + 0x3BF1
    assert (result.record.scheduled, result.record.parked) == (1, 1)

    # one slot nearer is inserted at its target, and so is a queue at 569
    # slots, which parked under the old limit of 512
    for interval, target in ((0x3BF0, 1059), (0x2390, 669)):
        record = replace_active(Record(interval=interval, next_eligible=100 << 4,
                                       active=1, scheduled=1), 1)
        result = visit_alone(registers, record, 0, 100)
        assert result.insert == Insert(0, target, 0)
        assert result.record.parked == 0

    # a visit that reinserts writes P = 0 even where it read P = 1
    record = Record(interval=0x1000, next_eligible=100 << 4, active=1, scheduled=1, parked=1)
    assert visit_alone(registers, record, 0, 100).record.parked == 0

    # a queue that leaves is never parked
    idle = Record(interval=0x4000, next_eligible=100 << 4, tokens=7, scheduled=1)
    result = visit_alone(registers, idle, 0, 100)
    assert result.insert is None
    assert (result.record.scheduled, result.record.parked) == (0, 0)


def test_wake_rule():
    parked = Record(next_eligible=(1000 << 4) + 3, active=1, scheduled=1, parked=1)
    assert due_slot(parked.next_eligible) == 1001

    # 513 to 4,096 slots ahead: never raised, whatever the slot in its group
    assert WAKE_SLOTS == 512
    for ahead in (513, 520, 1024, 4096):
        assert not wake_due(parked, (1001 - ahead) % 16384)
        assert wake_record(parked, 5, (1001 - ahead) % 16384) is None

    # 495 slots ahead or nearer: always raised, P cleared, inserted at the
    # target with lateness 0
    for ahead in (495, 300, 1):
        record, insert = wake_record(parked, 5, 1001 - ahead)
        assert record == Record(next_eligible=(1000 << 4) + 3, active=1, scheduled=1, parked=0)
        assert insert == Insert(5, 1001, 0)

    # passed: the first insertable slot, with the lateness saturated at 15,
    # back to 11,776 slots before N, which reads as 4,608 slots ahead
    assert wake_record(parked, 5, 1001)[1] == Insert(5, FIRST_INSERTABLE, 0)
    assert wake_record(parked, 5, 1007)[1] == Insert(5, FIRST_INSERTABLE, 6)
    assert wake_record(parked, 5, 1001 + 400)[1] == Insert(5, FIRST_INSERTABLE, 15)
    for passed in (4000, 8000, 8191, 8224, 11000, 11776):
        assert wake_record(parked, 5, (1001 + passed) % 16384)[1] == Insert(5, FIRST_INSERTABLE, 15)
    assert not wake_due(parked, (1001 + 12304) % 16384)

    # neither an unparked nor an unscheduled record wakes
    assert wake_record(Record(next_eligible=1000 << 4, scheduled=1), 5, 1000) is None
    assert wake_record(Record(next_eligible=1000 << 4, parked=1), 5, 1000) is None


def test_wake_in_the_block():
    model = CcuModel()
    model.registers.slot_now = 200
    model.enqueue(enqueue_word(ENQ_ACTIVE, 77))
    model.write_record(77, Record(interval=0x4E20, next_eligible=200 << 4, active=1, scheduled=1))
    result = model.visit(77, 200, 0)
    assert result.insert is None and model.peek(77).parked == 1
    word = model.stored_word(77)

    # a mark-active event finds the queue scheduled and leaves it parked
    assert model.enqueue(enqueue_word(ENQ_ACTIVE, 77)) is None
    assert model.peek(77).parked == 1

    # an early wake writes nothing
    assert model.wake(77, 1450 - WAKE_SLOTS - 1) is None
    assert model.stored_word(77) == word

    before = model.peek(77)
    insert = model.wake(77, 1450 - WAKE_SURE)
    assert insert == Insert(77, 1450, 0)
    assert model.peek(77) == replace(before, parked=0)

    # a second wake of the same queue changes nothing
    assert model.wake(77, 1450) is None


def test_parity_error_parks_a_parked_queue_again():
    model = CcuModel()
    model.write_record(30, Record(interval=0x4000, next_eligible=3000 << 4, active=1,
                                  scheduled=1, parked=1))
    model.flip(30, 1 << 40)
    model.registers.slot_now = 700

    # the sweep raises the bad word at once, and its wake parks the queue
    # with the target RECOVER_SLOTS ahead instead of inserting it
    assert sweep_raises(model.stored_word(30), 700)
    assert model.wake(30, 700) is None
    recovered = model.peek(30)
    assert (recovered.scheduled, recovered.parked, recovered.active) == (1, 1, 1)
    # N is taken as its group of 16 slots, and a peek is not counted
    assert due_slot(recovered.next_eligible) == 688 + RECOVER_SLOTS
    assert parity_ok(model.stored_word(30))
    assert model.registers.read(ADDR_CNT_PARITY) == 0

    # woken normally once the target is within WAKE_SLOTS
    target = 688 + RECOVER_SLOTS
    assert not sweep_raises(model.stored_word(30), target - WAKE_SLOTS - 1)
    assert model.wake(30, target - WAKE_SURE) == Insert(30, target, 0)


def wheel_entries(wheel, queue):
    return sum(entry[0] == queue for slot in wheel.entries for entry in slot)


def run_until_requests(wheel, queue, requests, steps):
    seen = 0
    for _ in range(steps):
        for visit in wheel.step():
            if visit.request is not None and decode_request(visit.request).queue == queue:
                seen += 1
        assert wheel_entries(wheel, queue) + sum(queue in queues for queues in wheel.parked.values()) <= 1
        if seen == requests:
            return True
    return False


def test_d7_single_flip_of_p_never_loses_or_doubles():
    # a parked queue whose P flips to 0, and a queue in the wheel whose P
    # flips to 1, each go on requesting from one wheel entry at most
    model = CcuModel()
    wheel = SlotWheel(model)
    model.write_record(40, Record(interval=0x4E20, active=1))
    model.write_record(41, Record(interval=0x1900, active=1))
    activate(model, wheel, 40)
    activate(model, wheel, 41)
    assert run_until_requests(wheel, 40, 1, 20)
    assert model.peek(40).parked == 1

    # P of the parked queue flips: the peek raises it, and its wake parks it
    # again with a far target, which the sweep stands in for here
    model.flip(40, 1 << 62)
    wake_slot = wheel.slot + 1
    assert sweep_raises(model.stored_word(40), wake_slot)
    assert model.wake(40, wake_slot) is None
    for slots in wheel.parked.values():
        if 40 in slots:
            slots.remove(40)
    target = due_slot(model.peek(40).next_eligible)
    wheel.parked.setdefault((target - WAKE_SURE) % 16384, []).append(40)
    assert target == ((wake_slot & ~0xF) + RECOVER_SLOTS) % 16384

    # P of the wheel queue flips: its visit reads bad parity, requests and
    # reinserts it once
    model.flip(41, 1 << 62)
    assert wheel_entries(wheel, 41) == 1
    assert run_until_requests(wheel, 41, 2, 1000)
    assert model.peek(41).parked == 0
    assert run_until_requests(wheel, 40, 2, 3000)

    # the visit counts its bad read, the sweep's peek does not
    assert model.registers.read(ADDR_CNT_PARITY) == 1


def test_d7_return_with_bad_parity_parks_a_wheel_queue():
    # the queue has a wheel entry, a return reads bad parity and parks the
    # record; the visit of that entry then finds the target far and parks it
    model = CcuModel()
    wheel = SlotWheel(model)
    model.write_record(52, Record(interval=0x1900, active=1))
    activate(model, wheel, 52)
    assert run_until_requests(wheel, 52, 1, 10)
    model.flip(52, 1 << 3)
    model.registers.slot_now = wheel.slot
    model.return_record(latency_record(52, 0, 100))
    record = model.peek(52)
    assert (record.scheduled, record.parked) == (1, 1)
    assert due_slot(record.next_eligible) == wheel.slot + RECOVER_SLOTS

    while wheel_entries(wheel, 52):
        wheel.step()
    assert model.peek(52).parked == 1
    assert any(52 in queues for queues in wheel.parked.values())
    assert run_until_requests(wheel, 52, 1, 2000)


def test_d7_mark_active_with_bad_parity_parks_instead_of_inserting():
    model = CcuModel()
    model.registers.slot_now = 300
    model.flip(60, 1 << 20)
    assert model.enqueue(enqueue_word(ENQ_ACTIVE, 60)) is None
    record = model.peek(60)
    assert (record.active, record.scheduled, record.parked) == (1, 1, 1)
    assert due_slot(record.next_eligible) == 300 + RECOVER_SLOTS


def test_lateness():
    assert lateness(100, 100, 0) == 0
    assert lateness(103, 100, 4) == 7
    assert lateness(110, 100, 9) == 15
    assert lateness(2, 16380, 0) == 6


def test_aimd_once_per_visit_without_hops():
    # A queue at IMAX = 4,096 slots whose delay falls below target. Parked
    # between visits, it is visited once per interval and takes one additive
    # step at each visit, with no hop visits in between.
    model = CcuModel()
    wheel = SlotWheel(model)
    write_all_classes(model, 0, 0x0640)
    write_all_classes(model, 2, 16)
    write_all_classes(model, 5, 0x0080)
    model.write_record(8, Record(interval=0xFFFF, average=0x0100, active=1))
    activate(model, wheel, 8)

    visits = []
    for _ in range(10400):
        for visit in wheel.step():
            visits.append((wheel.slot, visit))
    assert all(visit.request is not None for _, visit in visits)

    interval = 0xFFFF
    for (slot, visit), (later, _) in zip(visits, visits[1:]):
        expected = aimd(interval, 0x0100, 0x0640, 16, 16, 0x0080, 0xFFFF, dither(slot, 8))
        assert visit.record.interval == expected
        assert later - slot == due_slot(visit.record.next_eligible) - slot
        interval = expected

    # the tenth request comes later than with hops, which stepped at every
    # hop as well
    assert len(visits) >= 10
    assert visits[9][0] > 10000


def test_long_interval_parks():
    registers = Registers()
    registers.write(ADDR_RATE_CTRL, 0x0020)
    record = Record(interval=0xFFFF, next_eligible=0, active=1, scheduled=1)
    slot = 0
    requests = []
    for _ in range(40):
        result = visit_alone(registers, record, 0, slot)
        assert result.request is not None and result.record.parked
        requests.append(slot)
        wake = slot + (due_slot(result.record.next_eligible) - WAKE_SURE - slot) % 16384
        record, insert = wake_record(result.record, 0, wake)
        assert insert == Insert(0, due_slot(record.next_eligible), 0)
        slot = wake + WAKE_SURE
    gaps = [b - a for a, b in zip(requests, requests[1:])]
    assert gaps and all(4095 <= gap <= 4097 for gap in gaps)


# ----------------------------------------------------------------------------
# AIMD
# ----------------------------------------------------------------------------
def test_dither():
    assert dither(0, 0) == 0
    assert dither(1, 0x3F) == (10125 << 6) | 0x3F
    assert dither(3, 0x41) == ((30375 % 16384) << 6) | 1
    assert max(dither(n, q) for n in range(0, 16384, 97) for q in (0, 63)) < 1 << 20


def test_aimd_steps_exact():
    r = dither(1234, 0x2A)
    interval = 0x0400
    step = (16 * interval * interval + r) >> 20
    assert aimd(interval, 10, 20, 16, 16, 0x80, 0xFFFF, r) == interval - step

    step = (16 * interval * 640 + (r >> 4)) >> 16
    assert aimd(interval, 1240, 600, 16, 16, 0x80, 0xFFFF, r) == interval + step


def test_aimd_bounds():
    r = dither(5, 5)
    assert aimd(0x0090, 0, 100, 255, 16, 0x008E, 0xFFFF, r) == 0x008E
    assert aimd(0xFF00, 0xFFF0, 0, 16, 255, 0x80, 0xFFFF, r) == 0xFFFF
    assert aimd(0x0100, 0xFFF0, 0, 16, 255, 0x80, 0x0800, r) == 0x0800

    # at target the interval holds
    assert all(aimd(0x1234, 700, 700, 16, 255, 0x80, 0xFFFF, dither(n, 63)) == 0x1234
               for n in range(0, 16384, 13))

    # a zero step or gain never moves the interval
    assert aimd(0x1234, 0, 0xFFFF, 0, 16, 0x80, 0xFFFF, dither(77, 63)) == 0x1234
    assert aimd(0x1234, 0xFFF0, 0, 16, 0, 0x80, 0xFFFF, dither(77, 63)) == 0x1234


def test_aimd_needs_active_and_enable():
    registers = Registers()
    record = Record(interval=0x0400, average=0, next_eligible=0, active=0, scheduled=1)
    assert visit_alone(registers, record, 0, 0).record.interval == 0x0400

    registers.write(ADDR_RATE_CTRL, 0x0020)
    record = replace_active(record, 1)
    assert visit_alone(registers, record, 0, 0).record.interval == 0x0400

    registers.write(ADDR_RATE_CTRL, 0x0021)
    assert visit_alone(registers, record, 0, 0).record.interval < 0x0400


def on_time_slots(interval, count, start=37):
    # the visits of a queue served on time, interval apart, a parked queue
    # woken in time for its target
    registers = Registers()
    registers.write(ADDR_RATE_CTRL, 0x0020)
    record = Record(interval=interval, next_eligible=start << 4, active=1, scheduled=1)
    slot = start
    slots = []
    for _ in range(count):
        slots.append(slot)
        result = visit_alone(registers, record, 0, slot)
        record = replace(result.record, parked=0)
        slot = next_visit(result, slot)
    return slots


@pytest.mark.parametrize("interval", [0x0080, 0xFFF0])
@pytest.mark.parametrize("add_step", [1, 255])
def test_case3_additive_step_is_right_on_average(interval, add_step):
    exact = min(add_step * interval * interval / (1 << 20), interval >> 1)
    for queue in (0, 21, 63):
        slots = on_time_slots(interval, 4096)
        steps = [increase_step(add_step, interval, dither(slot, queue)) for slot in slots]
        mean = sum(steps) / len(steps)
        assert mean == pytest.approx(exact, rel=2e-3, abs=2e-4)


def test_case3_decrease_step_limited_to_half():
    for interval in (0x0080, 0x1001, 0xFFFF):
        for slot in range(0, 16384, 511):
            step = increase_step(255, interval, dither(slot, 63))
            assert step <= interval >> 1
    assert aimd(0xFFFF, 0, 0xFFFF, 255, 0, 0x80, 0xFFFF, dither(9, 9)) == 0xFFFF - (0xFFFF >> 1)


def test_case3_no_step_stuck_at_zero():
    slots = np.arange(16384, dtype=np.int64)
    high = (slots * 10125) % 16384
    for queue in (0, 63):
        r = (high << 6) | queue

        # rate increase at the shortest legal interval, every ADD_STEP
        add_step = np.arange(1, 256, dtype=np.int64)[:, None]
        product = add_step * 0x80 * 0x80
        mean = ((product + r[None, :]) >> 20).mean(axis=1)
        exact = product[:, 0] / (1 << 20)
        assert (mean > 0).all()
        assert np.abs(mean - exact).max() <= 1 / 16384 + 1e-12

        # rate decrease at the shortest interval and smallest overshoot
        gain = np.arange(1, 256, dtype=np.int64)[:, None]
        product = gain * 0x80 * 1
        mean = ((product + (r[None, :] >> 4)) >> 16).mean(axis=1)
        exact = product[:, 0] / (1 << 16)
        assert (mean > 0).all()
        assert np.abs(mean - exact).max() <= 1 / 16384 + 1e-12


def test_decrease_step_formula():
    assert decrease_step(1, 0x80, 1, 0) == 0
    largest = (255 * 0xFFFF * 0xFFF0 + 0xFFFF) >> 16
    assert decrease_step(255, 0xFFFF, 0xFFF0, (1 << 20) - 1) == largest


# ----------------------------------------------------------------------------
# Enqueue events
# ----------------------------------------------------------------------------
def test_mark_active_and_idle():
    model = CcuModel()
    model.registers.slot_now = 777
    insert = model.enqueue(enqueue_word(ENQ_ACTIVE, 42))
    assert insert == Insert(42, FIRST_INSERTABLE, 0)
    record = model.peek(42)
    assert (record.active, record.scheduled, record.next_eligible) == (1, 1, 777 << 4)
    assert (model.stored_word(42) >> 56) & 0x3F == 0x3F

    # a second mark-active finds the queue scheduled
    model.registers.slot_now = 900
    assert model.enqueue(enqueue_word(ENQ_ACTIVE, 42)) is None
    assert model.peek(42).next_eligible == 777 << 4

    assert model.enqueue(enqueue_word(ENQ_IDLE, 42)) is None
    record = model.peek(42)
    assert (record.active, record.scheduled) == (0, 1)
    assert (model.stored_word(42) >> 56) & 0x7 == 0


def test_first_visit_after_idle_issues_burst():
    model = CcuModel()
    model.registers.slot_now = 50
    model.enqueue(enqueue_word(ENQ_ACTIVE, 8))
    result = model.visit(8, 53, 0)
    assert decode_request(result.request).count == 1

    # left idle, the queue fills its bucket and leaves the wheel
    model.enqueue(enqueue_word(ENQ_IDLE, 8))
    slot = 53
    while result.insert is not None:
        slot = next_visit(result, slot)
        result = model.visit(8, slot, 0)
    assert model.peek(8).tokens == 8
    assert model.peek(8).scheduled == 0

    model.registers.slot_now = slot + 5000
    assert model.enqueue(enqueue_word(ENQ_ACTIVE, 8)) is not None
    result = model.visit(8, slot + 5003, 2)
    assert decode_request(result.request) == decode_request(request_word(8, 8, 2))


def test_other_enqueue_kinds_are_dropped():
    model = CcuModel()
    for kind in (0b00, 0b11):
        assert model.enqueue(enqueue_word(kind, 5)) is None
    assert model.registers.read(ADDR_CNT_ENQ_DROP) == 2
    assert model.stored_word(5) == DEFAULT_WORD


def test_release_and_mark_active_in_either_order():
    registers = Registers()
    leaving = Record(interval=0x80, tokens=7, next_eligible=0, active=0, scheduled=1)

    # release first: the queue leaves, and mark-active inserts it again
    first = visit_alone(registers, leaving, 0, 100)
    assert first.insert is None and first.record.scheduled == 0

    # mark-active first: the release finds it active and keeps it
    active = replace_active(leaving, 1)
    second = visit_alone(registers, active, 0, 100)
    assert second.insert is not None and second.record.scheduled == 1
    assert decode_request(second.request).count == 8


def test_defer_counts_and_carries_lateness():
    model = CcuModel()
    assert model.defer(4, 9) == Insert(4, FIRST_INSERTABLE, 9)
    assert model.defer(4, 30) == Insert(4, FIRST_INSERTABLE, 15)
    assert model.registers.read(ADDR_CNT_DEFER) == 2
    assert model.stored_word(4) == DEFAULT_WORD


# ----------------------------------------------------------------------------
# Rate scenarios
# ----------------------------------------------------------------------------
def test_r7_rate_falls_above_target():
    model = CcuModel()
    write_all_classes(model, 1, 0)
    for queue in range(QUEUES):
        model.return_record(latency_record(queue, 0, 4000))
    wheel = SlotWheel(model)
    for queue in range(QUEUES):
        activate(model, wheel, queue)

    first_turn = sum(result.request is not None for _ in range(1024) for result in wheel.step())
    for _ in range(3 * 1024):
        wheel.step()

    # all queues start together, so their eligible visits stay bunched and
    # the rate is taken over two whole intervals of 4,096 slots
    last_turns = sum(result.request is not None for _ in range(8 * 1024) for result in wheel.step())

    slot_cycles = model.registers.slot_cycles
    assert first_turn / (1024 * slot_cycles) > 1.9
    assert last_turns / (8 * 1024 * slot_cycles) < 0.6


def fast_queue_requests(model, wheel, steps):
    counts = [0] * QUEUES
    for _ in range(steps):
        for result in wheel.step():
            if result.request:
                request = decode_request(result.request)
                counts[request.queue] += request.count
    return counts


def test_case4_fast_queue_among_slow_queues():
    # 4,095 slow queues activated one per slot, so that they come due spread
    # over their interval of 4,096 slots, and queue 0 at 8 slots
    model = CcuModel()
    model.registers.write(ADDR_RATE_CTRL, 0x0020)
    wheel = SlotWheel(model)
    set_interval(model, 0, 0x0080)
    activate(model, wheel, 0)
    for queue in range(1, QUEUES):
        set_interval(model, queue, 0xFFFF)
        activate(model, wheel, queue)
        wheel.step()
    for _ in range(16):
        wheel.step()

    counts = fast_queue_requests(model, wheel, 4096)
    assert counts[0] >= 0.9 * 4096 / 8

    # each slow queue issues once in its interval, and every queue is either
    # parked or in exactly one wheel entry
    assert all(count == 1 for count in counts[1:])
    parked = sum(model.peek(queue).parked for queue in range(QUEUES))
    in_wheel = sum(len(slot) for slot in wheel.entries) + len(wheel.waiting)
    assert parked > 3000
    assert parked + in_wheel == QUEUES


def test_case4_slow_queues_due_together():
    # All activated at once, the slow queues come due four to a slot over
    # one wheel turn in every 4,096 slots. Woken WAKE_SLOTS early, they fill
    # the slots ahead of the fast queue for that turn, which costs it about a
    # quarter of its visits. Hops would have filled the whole wheel.
    model = CcuModel()
    model.registers.write(ADDR_RATE_CTRL, 0x0020)
    wheel = SlotWheel(model)
    for queue in range(QUEUES):
        set_interval(model, queue, 0x0080 if queue == 0 else 0xFFFF)
        activate(model, wheel, queue)

    for _ in range(2048):
        wheel.step()
    counts = fast_queue_requests(model, wheel, 4096)
    assert counts[0] >= 0.75 * 4096 / 8
    assert all(count == 1 for count in counts[1:])


# ----------------------------------------------------------------------------
# Registers and port words
# ----------------------------------------------------------------------------
RESET_VALUES = {
    ADDR_RATE_CTRL:    0x0021,
    ADDR_STALE_LIMIT:  0xFFFF,
    ADDR_STATUS:       0b100,
    ADDR_CNT_RESERVED: 0,
    ADDR_CNT_STALE:    0,
    ADDR_CNT_PARITY:   0,
    ADDR_CNT_ENQ_DROP: 0,
    ADDR_CNT_DEFER:    0,
    ADDR_TIME_LO:      0,
    ADDR_TIME_HI:      0,
    ADDR_SLOT_NOW:     0,
    ADDR_ID:           0xCC01,
}
CLASS_RESETS = [0x0640, 3, 16, 16, 8, 0x0080, 0xFFFF, 0]


def test_register_reset_values():
    registers = Registers()
    for c in range(8):
        for offset, value in enumerate(CLASS_RESETS):
            assert registers.read(8 * c + offset) == value
    for address, value in RESET_VALUES.items():
        assert registers.read(address) == value
    for address in (0x04B, 0x04C, 0x04D, 0x04E, 0x050, 0x100, 0x1FFF):
        assert registers.read(address) == 0


def test_class_register_writes_keep_field_width():
    registers = Registers()
    widths = [16, 4, 8, 8, 6, 16, 16]
    for offset, width in enumerate(widths):
        address = 8 * 5 + offset
        registers.write(address, 0xFFFF)
        assert registers.read(address) == (1 << width) - 1
        registers.write(address, 0xA5A5)
        assert registers.read(address) == 0xA5A5 & ((1 << width) - 1)
    assert registers.read(8 * 4 + 1) == 3

    registers.write(8 * 5 + 1, 12)
    assert registers.weight(5) == 8
    registers.write(8 * 5 + 7, 0x1234)
    assert registers.read(8 * 5 + 7) == 0


def test_rate_ctrl():
    registers = Registers()
    registers.write(ADDR_RATE_CTRL, 0xFFFF)
    assert registers.read(ADDR_RATE_CTRL) == 0x00F1
    registers.write(ADDR_RATE_CTRL, 0x0000)
    assert registers.read(ADDR_RATE_CTRL) == 0x0010
    assert registers.slot_cycles == 1
    registers.write(ADDR_RATE_CTRL, 0xF0A0)
    assert registers.read(ADDR_RATE_CTRL) == 0x00A0


def test_read_only_registers():
    registers = Registers()
    registers.time_now = 0xABCDEF
    registers.slot_now = 0x2345
    registers.ts_running = True
    for address in (ADDR_TIME_LO, ADDR_TIME_HI, ADDR_SLOT_NOW, ADDR_ID):
        before = registers.read(address)
        registers.write(address, 0x5A5A)
        assert registers.read(address) == before
    assert registers.read(ADDR_TIME_LO) == 0xCDEF
    assert registers.read(ADDR_TIME_HI) == 0xAB
    assert registers.read(ADDR_SLOT_NOW) == 0x2345


def test_status():
    registers = Registers()
    registers.ts_running = True
    registers.parity_err = 1
    assert registers.read(ADDR_STATUS) == 0b111
    registers.write(ADDR_STATUS, 0b110)
    assert registers.read(ADDR_STATUS) == 0b111
    registers.write(ADDR_STATUS, 0b001)
    assert registers.read(ADDR_STATUS) == 0b110


@pytest.mark.parametrize("address", sorted({ADDR_CNT_RESERVED, ADDR_CNT_STALE,
                                            ADDR_CNT_PARITY, ADDR_CNT_ENQ_DROP,
                                            ADDR_CNT_DEFER}))
def test_counters_saturate_and_clear(address):
    model = CcuModel()
    name = {ADDR_CNT_RESERVED: "reserved", ADDR_CNT_STALE: "stale",
            ADDR_CNT_PARITY: "parity", ADDR_CNT_ENQ_DROP: "enq_drop",
            ADDR_CNT_DEFER: "defer"}[address]
    model.registers.count(name, 0xFFFE)
    model.registers.count(name)
    model.registers.count(name)
    assert model.registers.read(address) == 0xFFFF
    response = model.return_record(config_record(True, address, 0x0000))
    assert response == response_word(True, address, 0)
    assert model.registers.read(address) == 0


def test_config_records_and_responses():
    model = CcuModel()
    records = [
        config_record(False, ADDR_ID),
        config_record(True, 8 * 3 + 4, 0x00FF),
        config_record(False, 8 * 3 + 4),
        config_record(True, ADDR_ID, 0x1111),
        config_record(True, 0x07F, 0x1111),
        config_record(False, 0x1FFF) | 0x1FFF_FFFF_0000,
    ]
    responses = [model.return_record(record) for record in records]
    assert responses == [
        0x8000_0000 | (ADDR_ID << 16) | 0xCC01,
        0xA000_0000 | (0x1C << 16) | 0x3F,
        0x8000_0000 | (0x1C << 16) | 0x3F,
        0xA000_0000 | (ADDR_ID << 16) | 0xCC01,
        0xA000_0000 | (0x07F << 16),
        0x8000_0000 | (0x1FFF << 16),
    ]
    assert model.responses == responses


def test_request_word():
    word = request_word(0xFED, 63, 15)
    assert word == (1 << 30) | (0xFED << 18) | (63 << 10) | (15 << 6)
    assert decode_request(word).queue == 0xFED
    assert response_word(False, 0x1ABC, 0x1234) == 0x8000_0000 | (0x1ABC << 16) | 0x1234
