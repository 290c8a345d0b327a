# ============================================================================
# test_wake_port.py : wakes at the bank port against intake operations
# ============================================================================
import random
from dataclasses import replace

from ccu_model import (
    BANK_WORDS, INTAKE_READ_TO_WRITE, WAKE_SURE, Record, WakePort, pack, parity_ok,
    unpack,
)

SLOT   = 5000
TARGET = SLOT + 200
WORD   = 37


def bank(far_words=()):
    """A bank whose every word is an active queue in the wheel, except WORD,
    which is parked with its target near, and far_words, parked far ahead."""
    words = [pack(Record(next_eligible=(SLOT + 100) << 4, active=1, scheduled=1))] * BANK_WORDS
    words[WORD] = pack(Record(average=0x100, next_eligible=TARGET << 4, active=1,
                              scheduled=1, parked=1))
    for word in far_words:
        words[word] = pack(Record(next_eligible=(SLOT + 3000) << 4, active=1,
                                  scheduled=1, parked=1))
    return words


def run(port, reads, cycles, slot=SLOT, take_from=0):
    """Intake returns on the given words: each reads in its cycle and writes
    INTAKE_READ_TO_WRITE cycles later, adding 1 to the average of what it
    read, or of the unwritten result of an earlier return of its word, as
    the intake lanes forward it. P always comes from the return's own read,
    since forwarded results carry no P. The sweep takes every other cycle.
    The insert stage is emptied from cycle take_from on. Gives the inserts."""
    writes = {}
    inserts = []
    for cycle in range(cycles):
        access = None
        if cycle in writes:
            access = writes.pop(cycle)
        elif cycle in reads:
            access = ("read", reads[cycle])
        data = port.step(slot, access)
        if access is not None and access[0] == "read":
            pending = [w for c, w in sorted(writes.items()) if w[1] == access[1]]
            source = pending[-1][2] if pending else data
            record = replace(unpack(source)[0], parked=unpack(data)[0].parked)
            written = pack(replace(record, average=record.average + 1))
            assert cycle + INTAKE_READ_TO_WRITE not in writes
            writes[cycle + INTAKE_READ_TO_WRITE] = ("write", access[1], written, True)
        if cycle >= take_from:
            stage = port.take_insert()
            if stage is not None:
                inserts.append(stage)
    assert not writes
    return inserts


def test_wake_alone():
    port = WakePort(bank())
    inserts = run(port, {}, 600)
    assert [word for word, _ in inserts] == [WORD]
    record = unpack(port.words[WORD])[0]
    assert record.parked == 0 and record.average == 0x100
    assert parity_ok(port.words[WORD])


def test_return_at_every_offset_of_the_wake():
    # the first peek of WORD is in cycle WORD, so returns read from well
    # before it to well after the wake's write
    for offset in range(-12, 16):
        port = WakePort(bank())
        inserts = run(port, {WORD + offset: WORD}, 700)
        record = unpack(port.words[WORD])[0]
        assert record.average == 0x101, offset
        assert [word for word, _ in inserts] == [WORD], offset
        assert record.parked == 0, offset


def test_returns_in_random_cycles():
    generator = random.Random(7)
    for trial in range(300):
        port = WakePort(bank(far_words=(3, 90, 200)))
        reads = {}
        cycle = generator.randrange(0, 40)
        count = 0
        while cycle < 400:
            word = WORD if generator.random() < 0.5 else generator.randrange(BANK_WORDS)
            if not any(c in reads for c in range(cycle - INTAKE_READ_TO_WRITE, cycle + INTAKE_READ_TO_WRITE + 1)):
                reads[cycle] = word
                count += word == WORD
            cycle += generator.randrange(1, 9)
        inserts = run(port, reads, 1200)
        record = unpack(port.words[WORD])[0]
        assert record.average == 0x100 + count, trial
        assert [word for word, _ in inserts] == [WORD], trial
        assert record.parked == 0, trial
        for word in (3, 90, 200):
            assert unpack(port.words[word])[0].parked == 1


def test_without_the_merge_a_queue_is_doubled():
    # a return that reads before the wake's write and writes after it would
    # put P back while the queue is inserted, and the next pass inserts it
    # again
    doubled = []
    for offset in range(-12, 16):
        port = WakePort(bank(), force=False)
        inserts = run(port, {WORD + offset: WORD}, 700)
        if len(inserts) > 1:
            doubled.append(offset)
    # reads in these cycles fall before the wake's write, their writes after it
    assert doubled == [0, 1, 2, 3]


def test_bad_parity_is_repaired_and_not_inserted():
    words = bank()
    words[WORD] ^= 1 << 40
    port = WakePort(words)
    inserts = run(port, {}, 600)
    assert inserts == []
    record, good = unpack(port.words[WORD])
    assert good and record.parked == 1 and record.scheduled == 1
    assert (record.next_eligible >> 4) == (SLOT & ~0xF) + 1536


def test_far_target_waits_and_a_near_one_is_found_within_a_pass():
    port = WakePort(bank(far_words=(WORD,)))
    assert run(port, {}, 2 * BANK_WORDS) == []
    inserts = run(port, {}, 2 * BANK_WORDS, slot=SLOT + 3000 - WAKE_SURE)
    assert [word for word, _ in inserts] == [WORD]


def test_forwarded_returns_around_the_wake():
    # back-to-back returns of WORD, each taking the unwritten result of the
    # one before, keep P clear once the wake has written it
    for start in range(20, 50):
        reads = {start + 2 * k: WORD for k in range(6)}
        port = WakePort(bank())
        inserts = run(port, reads, 800)
        record = unpack(port.words[WORD])[0]
        assert record.average == 0x106, start
        assert [word for word, _ in inserts] == [WORD], start
        assert record.parked == 0, start


def test_returns_every_four_cycles():
    # a stream of returns into WORD, one every 4 cycles, writes the
    # candidate's word between its peek and its write; the candidate takes
    # the written record
    reads = {cycle: WORD for cycle in range(3, 1600, 4)}
    port = WakePort(bank(far_words=(3, 90, 200)))
    inserts = run(port, reads, 2400, slot=SLOT + 3000 - WAKE_SURE)
    assert [word for word, _ in inserts] == [3, WORD, 90, 200]
    record = unpack(port.words[WORD])[0]
    assert record.parked == 0 and record.average == 0x100 + len(reads)


def test_a_stream_into_a_woken_word_holds_back_no_other_wake():
    # each return takes the unwritten result of the one before for as long
    # as the stream lasts, yet the window closes 5 cycles after the wake, so
    # the other parked words of the bank are woken within the stream
    reads = {cycle: WORD for cycle in range(3, 1192, 4)}
    port = WakePort(bank(far_words=(3, 90, 200)))
    inserts = run(port, reads, 1200, slot=SLOT + 3000 - WAKE_SURE)
    assert [word for word, _ in inserts] == [3, WORD, 90, 200]
    record = unpack(port.words[WORD])[0]
    assert record.parked == 0 and record.average == 0x100 + len(reads)


def test_the_wake_ends_peeks_of_its_own_word():
    # with the insert stage full, the counter comes round to the candidate's
    # own word; a peek of it that lands after the wake's write raises nothing
    port = WakePort(bank(far_words=(WORD + 1,)))
    port.stage = (200, 0)
    inserts = run(port, {}, 1500, slot=SLOT + 3000 - WAKE_SURE, take_from=700)
    assert sorted(word for word, _ in inserts) == sorted([200, WORD, WORD + 1])
