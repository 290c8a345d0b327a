# ============================================================================
# ccu_model.py : transaction-level reference model of the CCU
# ============================================================================
"""Bit-exact reference model of the CCU at the level of its ports.

Order that the model cannot know is left to the caller. Where the
specification leaves an order free, the docstring of the method says so, and a
checker must accept every outcome listed there.
"""

from __future__ import annotations

import bisect
from dataclasses import dataclass, replace
from typing import NamedTuple, Optional

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
QUEUES          = 4096
CLASSES         = 8
BANKS           = 16
BANK_WORDS      = 256
WHEEL_SLOTS     = 1024
SLOT_ENTRIES    = 4
SLOT_MODULUS    = 1 << 14
NE_MODULUS      = 1 << 18
TIME_MODULUS    = 1 << 24
MAX_SAMPLE      = 4095
TRAIL_SLOTS     = 64
PARK_SLOTS      = WHEEL_SLOTS - 1 - TRAIL_SLOTS
WAKE_SLOTS      = 512
RECOVER_SLOTS   = 1536
MAX_LATENESS    = 15
MAX_WEIGHT      = 8
CLAMP_BEHIND    = 1024 * 16
WRAPPED_LEAD    = 2048 * 16
HOP_SLOTS       = 1024
DRIFT_SLOTS     = 5120
PASSED_AHEAD    = 4608
DITHER_STRIDE   = 10125

# ----------------------------------------------------------------------------
# Word types
# ----------------------------------------------------------------------------
RET_NULL        = 0b00
RET_LATENCY     = 0b01
RET_CONFIG      = 0b10
RET_RESERVED    = 0b11

ENQ_ACTIVE      = 0b01
ENQ_IDLE        = 0b10

REQ_TAG         = 0b01
RESP_TAG        = 0b10

# ----------------------------------------------------------------------------
# Register addresses
# ----------------------------------------------------------------------------
REG_TARGET      = 0
REG_WEIGHT      = 1
REG_ADD_STEP    = 2
REG_DEC_GAIN    = 3
REG_BURST       = 4
REG_IMIN        = 5
REG_IMAX        = 6

ADDR_RATE_CTRL    = 0x040
ADDR_STALE_LIMIT  = 0x041
ADDR_STATUS       = 0x042
ADDR_CNT_RESERVED = 0x043
ADDR_CNT_STALE    = 0x044
ADDR_CNT_PARITY   = 0x045
ADDR_CNT_ENQ_DROP = 0x046
ADDR_CNT_DEFER    = 0x047
ADDR_TIME_LO      = 0x048
ADDR_TIME_HI      = 0x049
ADDR_SLOT_NOW     = 0x04A
ADDR_ID           = 0x04F

BLOCK_ID        = 0xCC01
COUNTER_MAX     = 0xFFFF

# width and reset value of each class register, by offset
CLASS_FIELDS = {
    REG_TARGET:   (16, 0x0640),
    REG_WEIGHT:   (4,  3),
    REG_ADD_STEP: (8,  16),
    REG_DEC_GAIN: (8,  16),
    REG_BURST:    (6,  8),
    REG_IMIN:     (16, 0x0080),
    REG_IMAX:     (16, 0xFFFF),
}

COUNTER_NAMES = {
    ADDR_CNT_RESERVED: "reserved",
    ADDR_CNT_STALE:    "stale",
    ADDR_CNT_PARITY:   "parity",
    ADDR_CNT_ENQ_DROP: "enq_drop",
    ADDR_CNT_DEFER:    "defer",
}


def field(word: int, high: int, low: int) -> int:
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Queue placement
# ----------------------------------------------------------------------------
def queue_class(queue: int) -> int:
    return queue & 0x7


def bank_of(queue: int) -> int:
    return (queue ^ (queue >> 4) ^ (queue >> 8)) & 0xF


def word_of(queue: int) -> int:
    return (queue >> 4) & 0xFF


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
DEFAULT_INTERVAL = 0x0400


@dataclass(frozen=True)
class Record:
    average: int = 0
    interval: int = DEFAULT_INTERVAL
    next_eligible: int = 0
    tokens: int = 0
    active: int = 0
    scheduled: int = 0
    parked: int = 0


def majority(copies: int) -> int:
    a, b, c = copies & 1, (copies >> 1) & 1, (copies >> 2) & 1
    return (a & b) | (a & c) | (b & c)


def parity(word: int) -> int:
    return bin(word & ((1 << 63) - 1)).count("1") & 1


def pack(record: Record) -> int:
    word = record.average & 0xFFFF
    word |= (record.interval & 0xFFFF) << 16
    word |= (record.next_eligible & (NE_MODULUS - 1)) << 32
    word |= (record.tokens & 0x3F) << 50
    word |= (0b111 if record.active else 0) << 56
    word |= (0b111 if record.scheduled else 0) << 59
    word |= (record.parked & 1) << 62
    return word | (parity(word) << 63)


def parity_ok(word: int) -> bool:
    return parity(word) == field(word, 63, 63)


def unpack(word: int, slot_now: int = 0) -> tuple[Record, bool]:
    """Decode a stored word and report whether its parity was good.

    Active and scheduled are always taken by majority vote of their copies.
    With bad parity every other field takes its default value, except NE,
    which is taken as four slots before the slot counter so that a visit is
    eligible. Every other operation parks the record instead (``recover``).
    """
    active = majority(field(word, 58, 56))
    scheduled = majority(field(word, 61, 59))
    parked = field(word, 62, 62)
    if not parity_ok(word):
        next_eligible = ((slot_now - 4) << 4) % NE_MODULUS
        return Record(active=active, scheduled=scheduled,
                      next_eligible=next_eligible), False
    record = Record(
        average=field(word, 15, 0),
        interval=field(word, 31, 16),
        next_eligible=field(word, 49, 32),
        tokens=field(word, 55, 50),
        active=active,
        scheduled=scheduled,
        parked=parked,
    )
    return record, True


DEFAULT_WORD = pack(Record())

# ----------------------------------------------------------------------------
# Returns and the average
# ----------------------------------------------------------------------------
def latency_sample(send: int, arrival: int) -> int:
    counts = (arrival - send) % TIME_MODULUS
    return min(counts, MAX_SAMPLE) << 4


def is_stale(time_now: int, arrival: int, stale_limit: int, ts_running: bool) -> bool:
    if not ts_running:
        return False
    return (time_now - arrival) % TIME_MODULUS > stale_limit


def effective_weight(weight: int) -> int:
    return min(weight, MAX_WEIGHT)


def ewma(average: int, sample: int, weight: int) -> int:
    # Python's >> on a negative int rounds towards minus infinity, as the
    # arithmetic shift does
    return average + ((sample - average) >> effective_weight(weight))


# ----------------------------------------------------------------------------
# Rate law
# ----------------------------------------------------------------------------
def dither(slot: int, queue: int) -> int:
    return (((slot * DITHER_STRIDE) % SLOT_MODULUS) << 6) | (queue & 0x3F)


def has_wrapped(next_eligible: int, slot: int, parked: int) -> bool:
    """NE read ahead of a visit further than any target in the wheel lies.

    A visit comes at or after its target, or up to HOP_SLOTS early when the
    insert search went round the wheel, and a parity repair, which sets P,
    puts NE at most 1,536 slots ahead. NE more than HOP_SLOTS ahead with P
    clear, or 2,048 slots or more ahead with P set, has wrapped from a target
    passed long ago."""
    lead = signed(next_eligible - (slot << 4), 18)
    return lead >= WRAPPED_LEAD or (not parked and lead > HOP_SLOTS * 16)


def is_eligible(next_eligible: int, slot: int, parked: int) -> bool:
    lead = signed(next_eligible - (slot << 4), 18)
    return lead <= 0 or has_wrapped(next_eligible, slot, parked)


def advance_next_eligible(next_eligible: int, interval: int, slot: int,
                          parked: int) -> int:
    slot16 = slot << 4
    value = (next_eligible + interval) % NE_MODULUS
    if has_wrapped(next_eligible, slot, parked) or signed(slot16 - value, 18) > CLAMP_BEHIND:
        value = (slot16 - CLAMP_BEHIND) % NE_MODULUS
    return value


def ne_drifted(next_eligible: int, slot: int, parked: int = 0) -> bool:
    """NE of a scheduled queue more than DRIFT_SLOTS behind N, or further
    ahead than its target can lie (HOP_SLOTS with P clear, PASSED_AHEAD with
    P set), as after a release deferred again and again. An intake
    operation brings it up to DRIFT_SLOTS behind N."""
    lag = signed((slot << 4) - next_eligible, 18)
    ahead = PASSED_AHEAD if parked else HOP_SLOTS
    return lag < -ahead * 16 or lag > DRIFT_SLOTS * 16


def bring_up(record: Record, slot: int) -> Record:
    """The record that an intake operation writes: a drifted NE of a scheduled
    queue is set DRIFT_SLOTS behind N. A visit then clamps it as it would
    have clamped the old NE, and a parked queue is woken as passed."""
    slot %= SLOT_MODULUS
    if record.scheduled and ne_drifted(record.next_eligible, slot, record.parked):
        return replace(record, next_eligible=((slot - DRIFT_SLOTS) % SLOT_MODULUS) << 4)
    return record


def increase_step(add_step: int, interval: int, r: int) -> int:
    step = (add_step * interval * interval + r) >> 20
    return min(step, interval >> 1)


def decrease_step(dec_gain: int, interval: int, overshoot: int, r: int) -> int:
    return (dec_gain * interval * overshoot + (r >> 4)) >> 16


def aimd(interval: int, average: int, target: int, add_step: int,
         dec_gain: int, imin: int, imax: int, r: int) -> int:
    """New interval after one AIMD step.

    Both bounds are applied at full width. I + step can pass 16 bits before
    the IMAX bound brings it back.
    """
    if average < target:
        return max(imin, interval - increase_step(add_step, interval, r))
    step = decrease_step(dec_gain, interval, average - target, r)
    return min(imax, interval + step)


FIRST_INSERTABLE = None


def due_slot(next_eligible: int) -> int:
    """The slot in which NE falls due, ceil(NE / 16)."""
    return ((next_eligible + 15) >> 4) % SLOT_MODULUS


def target_ahead(next_eligible: int, slot: int) -> int:
    """Slots from N to the target, signed modulo 16,384 (-8,192 to 8,191)."""
    return signed(due_slot(next_eligible) - slot, 14)


def parks(next_eligible: int, slot: int) -> bool:
    """A target more than PARK_SLOTS after N keeps the queue off the wheel.
    The release pointer trails N by up to TRAIL_SLOTS, so every kept target
    lies less than one turn after the pointer."""
    return target_ahead(next_eligible, slot) > PARK_SLOTS


def recover(record: Record, slot: int) -> Record:
    """The record that an operation other than a visit writes after reading
    bad parity: parked, with its target RECOVER_SLOTS after N."""
    next_eligible = ((slot + RECOVER_SLOTS) % SLOT_MODULUS) << 4
    return replace(record, parked=1, next_eligible=next_eligible)


def reschedule_target(next_eligible: int, slot: int) -> Optional[int]:
    """Target slot of an insert, or FIRST_INSERTABLE for a target at or
    before N. The caller parks the queue instead where ``parks`` holds."""
    if target_ahead(next_eligible, slot) <= 0:
        return FIRST_INSERTABLE
    return due_slot(next_eligible)


def wake_lateness(next_eligible: int, slot: int) -> int:
    """Lateness carried by a wake: how far its target has passed."""
    return min(MAX_LATENESS, max(0, -target_ahead(next_eligible, slot)))


def lateness(slot: int, due_slot: int, carried: int) -> int:
    return min(MAX_LATENESS, (slot - due_slot) % SLOT_MODULUS + carried)


# ----------------------------------------------------------------------------
# Port words
# ----------------------------------------------------------------------------
def request_word(queue: int, count: int, late: int) -> int:
    assert 1 <= count <= 63 and 0 <= late <= MAX_LATENESS
    return (REQ_TAG << 30) | (queue << 18) | (count << 10) | (late << 6)


def response_word(write: bool, address: int, value: int) -> int:
    return (RESP_TAG << 30) | (int(write) << 29) | (address << 16) | (value & 0xFFFF)


def latency_record(queue: int, send: int, arrival: int) -> int:
    return ((RET_LATENCY << 62) | (queue << 50)
            | ((send % TIME_MODULUS) << 26) | ((arrival % TIME_MODULUS) << 2))


def config_record(write: bool, address: int, data: int = 0) -> int:
    return (RET_CONFIG << 62) | (int(write) << 61) | (address << 48) | (data & 0xFFFF)


def enqueue_word(kind: int, queue: int) -> int:
    return (kind << 30) | queue


@dataclass(frozen=True)
class Request:
    queue: int
    count: int
    lateness: int


def decode_request(word: int) -> Request:
    assert field(word, 31, 30) == REQ_TAG and field(word, 5, 0) == 0
    return Request(field(word, 29, 18), field(word, 17, 10), field(word, 9, 6))


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
class Registers:
    """Register map with its read and write rules.

    An unlisted address reads as zero. Counter events and a write that
    clears the counter in one cycle are applied in the order the caller
    gives, because the specification does not fix it.
    """

    def __init__(self) -> None:
        self.classes = [{offset: reset for offset, (_, reset) in CLASS_FIELDS.items()}
                        for _ in range(CLASSES)]
        self.aimd_en = 1
        self.slot_cycles = 2
        self.stale_limit = 0xFFFF
        self.parity_err = 0
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}
        self.time_now = 0
        self.ts_running = False
        self.ready = True
        self.slot_now = 0

    # per-class values used by the rate law
    def target(self, c: int) -> int:
        return self.classes[c][REG_TARGET]

    def weight(self, c: int) -> int:
        return effective_weight(self.classes[c][REG_WEIGHT])

    def add_step(self, c: int) -> int:
        return self.classes[c][REG_ADD_STEP]

    def dec_gain(self, c: int) -> int:
        return self.classes[c][REG_DEC_GAIN]

    def burst(self, c: int) -> int:
        return self.classes[c][REG_BURST]

    def imin(self, c: int) -> int:
        return self.classes[c][REG_IMIN]

    def imax(self, c: int) -> int:
        return self.classes[c][REG_IMAX]

    def count(self, name: str, events: int = 1) -> None:
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + events)

    def read(self, address: int) -> int:
        if address < 8 * CLASSES:
            offset = address & 0x7
            if offset == 7:
                return 0
            return self.classes[address >> 3][offset]
        if address == ADDR_RATE_CTRL:
            return self.aimd_en | (self.slot_cycles << 4)
        if address == ADDR_STALE_LIMIT:
            return self.stale_limit
        if address == ADDR_STATUS:
            return self.parity_err | (int(self.ts_running) << 1) | (int(self.ready) << 2)
        if address in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[address]]
        if address == ADDR_TIME_LO:
            return self.time_now & 0xFFFF
        if address == ADDR_TIME_HI:
            return (self.time_now >> 16) & 0xFF
        if address == ADDR_SLOT_NOW:
            return self.slot_now & (SLOT_MODULUS - 1)
        if address == ADDR_ID:
            return BLOCK_ID
        return 0

    def write(self, address: int, data: int) -> None:
        data &= 0xFFFF
        if address < 8 * CLASSES:
            offset = address & 0x7
            if offset in CLASS_FIELDS:
                width = CLASS_FIELDS[offset][0]
                self.classes[address >> 3][offset] = data & ((1 << width) - 1)
        elif address == ADDR_RATE_CTRL:
            self.aimd_en = data & 1
            self.slot_cycles = field(data, 7, 4) or 1
        elif address == ADDR_STALE_LIMIT:
            self.stale_limit = data
        elif address == ADDR_STATUS:
            if data & 1:
                self.parity_err = 0
        elif address in COUNTER_NAMES:
            self.counters[COUNTER_NAMES[address]] = 0

    def access(self, write: bool, address: int, data: int) -> int:
        """Apply one config record and return its response word."""
        if write:
            self.write(address, data)
        return response_word(write, address, self.read(address))


# ----------------------------------------------------------------------------
# Visits
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Insert:
    queue: int
    target: Optional[int]
    lateness: int = 0


@dataclass(frozen=True)
class Visit:
    record: Record
    eligible: bool
    request: Optional[int]
    insert: Optional[Insert]


def visit_record(record: Record, registers: Registers, queue: int,
                 slot: int, late: int) -> Visit:
    """Apply the four visit steps to a record that has already been read."""
    slot %= SLOT_MODULUS
    c = queue_class(queue)
    burst = registers.burst(c)
    tokens = record.tokens
    next_eligible = record.next_eligible
    interval = record.interval

    # eligibility
    eligible = is_eligible(next_eligible, slot, record.parked)
    if eligible:
        tokens = min(burst, tokens + 1)
        next_eligible = advance_next_eligible(next_eligible, interval, slot, record.parked)

    # request
    request = None
    if record.active and tokens >= 1:
        request = request_word(queue, tokens, late)
        tokens = 0

    # AIMD
    if record.active and registers.aimd_en:
        interval = aimd(interval, record.average, registers.target(c),
                        registers.add_step(c), registers.dec_gain(c),
                        registers.imin(c), registers.imax(c),
                        dither(slot, queue))

    # reschedule, park or leave
    insert = None
    scheduled = 0
    parked = 0
    if record.active or tokens < burst:
        scheduled = 1
        if parks(next_eligible, slot):
            parked = 1
        else:
            insert = Insert(queue, reschedule_target(next_eligible, slot), 0)

    record = replace(record, interval=interval, next_eligible=next_eligible,
                     tokens=tokens, scheduled=scheduled, parked=parked)
    return Visit(record, eligible, request, insert)


WAKE_GROUPS     = 32
WAKE_SURE       = WAKE_SLOTS - 17
PASSED_GROUPS   = 288
GROUP_COUNT     = 1024
MAX_AHEAD       = 1024


def wake_group_difference(next_eligible: int, slot: int) -> int:
    """Group of NE (floor(NE / 256)) less the group of N, modulo 1,024."""
    return ((next_eligible >> 8) - (slot >> 4)) % GROUP_COUNT


def wake_due(record: Record, slot: int) -> bool:
    """Whether the sweep raises a wake candidate for a record read at N.

    The record must be scheduled and parked, and its target near or passed.
    The compare is in groups of 16 slots: differences of 0 to 31 groups are
    near, and 288 to 1,023 are targets that have passed. No parked target
    lies more than 4,096 slots ahead, so 288 to 511 groups ahead can only be
    a target passed by more than 8,192 slots.
    """
    difference = wake_group_difference(record.next_eligible, slot)
    near = difference < WAKE_GROUPS or difference >= PASSED_GROUPS
    return bool(record.scheduled) and bool(record.parked) and near


DRIFT_FIRST_GROUP = 66
DRIFT_LAST_GROUP  = 702


def sweep_drifted(record: Record, slot: int) -> bool:
    """Whether the sweep finds a scheduled word with P clear drifted: its NE
    reads 66 to 702 groups ahead of N, more than HOP_SLOTS slots ahead or
    more than DRIFT_SLOTS behind, with N taken up to one slot late."""
    difference = wake_group_difference(record.next_eligible, slot)
    return (bool(record.scheduled) and not record.parked
            and DRIFT_FIRST_GROUP <= difference <= DRIFT_LAST_GROUP)


def wake_brings_up(record: Record, slot: int) -> bool:
    """Whether a wake writes NE DRIFT_SLOTS behind N: its target reads 288 to
    702 groups ahead, so it has passed by more than DRIFT_SLOTS slots."""
    difference = wake_group_difference(record.next_eligible, slot)
    return PASSED_GROUPS <= difference <= DRIFT_LAST_GROUP


def sweep_bring_up(record: Record, slot: int) -> Record:
    """The record that the sweep writes for a drifted word: NE DRIFT_SLOTS
    behind N, with N taken as its group of 16 slots."""
    return replace(record, next_eligible=(((slot >> 4) - DRIFT_SLOTS // 16) % GROUP_COUNT) << 8)


def sweep_raises(word: int, slot: int) -> bool:
    """Whether a peek of a stored word raises a candidate at N. A word with
    bad parity is raised whatever it holds, so that its rewrite repairs it,
    and a drifted word so that its rewrite brings NE up."""
    record, good = unpack(word, slot)
    return not good or wake_due(record, slot) or sweep_drifted(record, slot)


def wake_insert(queue: int, next_eligible: int, slot: int) -> Insert:
    """The insert of a woken queue, offered at slot counter ``slot``.

    A target up to MAX_AHEAD slots after N is kept with lateness 0. Any other
    target has passed, and the queue goes to the first insertable slot with
    the lateness saturated at 15.
    """
    target = due_slot(next_eligible)
    ahead = (target - slot) % SLOT_MODULUS
    if 0 < ahead <= MAX_AHEAD:
        return Insert(queue, target, 0)
    return Insert(queue, FIRST_INSERTABLE, min(MAX_LATENESS, (slot - target) % SLOT_MODULUS))


def wake_record(record: Record, queue: int, slot: int) -> Optional[tuple[Record, Insert]]:
    """Apply a wake to a record that the sweep peeked at slot counter ``slot``.

    A record that is not due to wake is left alone. Otherwise P is cleared
    and the queue is inserted as ``wake_insert`` gives, with the offer taken
    at the same N. No request, token, NE or AIMD change comes with it.
    """
    slot %= SLOT_MODULUS
    if not wake_due(record, slot):
        return None
    record = replace(sweep_bring_up(record, slot) if wake_brings_up(record, slot) else record,
                     parked=0)
    return record, wake_insert(queue, record.next_eligible, slot)


def wake_repair(record: Record, slot: int) -> Record:
    """The record that the sweep writes for a word with bad parity: parked,
    with N taken as its group of 16 slots."""
    return recover(record, slot & ~0xF)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
class CcuModel:
    """The CCU as seen at its ports, one operation at a time.

    The caller applies intake operations (returns, enqueue events and config
    records) in arrival order, lane 0 before lane 1 within a cycle, and wheel
    operations (visits and deferrals) where it sees them. The model then gives
    every average exactly, and the interval, tokens, NE and request of every
    visit.

    The following orders are free, and a checker must accept either outcome:

    * An intake operation and a visit of one queue. The RTL serializes them
      in either order, so a visit may see the average before or after a
      return, and a mark-active event may meet a queue that is leaving the
      wheel (no insert) or has already left it (new insert, NE = N).
      ``visit_record`` on a copy of the record gives both outcomes.
    * A return and an enqueue event of one queue. They write disjoint fields,
      so either order gives the same record.
    * The slot of a wake. The sweep reads each word in the state banks' idle
      cycles, so a parked queue is woken at some slot from its target less
      WAKE_SLOTS on, typically well before its target, and late if the banks
      stay busy. ``SlotWheel`` wakes at exactly target less WAKE_SURE.
    * A wake and an intake operation of one queue, as for a visit. A wake
      writes only P, so either order gives the same record.

    Two intake operations of different lanes that want one bank in one cycle
    belong to different queues, so which lane takes the bank changes only the
    cycle in which each is applied, and with it only values taken from the
    time (the NE of a mark-active event) or from registers written meanwhile.
    Lane 0 wins unless the bank is lane 1's turn, and a saturated bank
    alternates between the lanes.

    AIMD runs once per visit. A queue whose interval exceeds PARK_SLOTS is
    parked between its visits and is not visited in between, so it takes one
    AIMD step per interval, whatever the interval.

    An operation other than a visit that reads bad parity parks the queue
    (``recover``) and inserts nothing, so that a flipped bit, P included,
    never loses or doubles a queue.
    * The lane of a request or a config response. Only the order of
      responses is fixed.
    * Whether a register write reaches an operation already in flight. An
      operation uses the values at its compute stage, a few cycles after
      capture.
    * The stale check of a return whose age lies within a few cycles of
      STALE_LIMIT, and the time and slot values of TIME_LO, TIME_HI and
      SLOT_NOW. The caller sets ``registers.time_now``, ``ts_running`` and
      ``slot_now`` as the RTL sees them.
    """

    def __init__(self) -> None:
        self.reset()

    def reset(self) -> None:
        self.registers = Registers()
        self.banks = [[DEFAULT_WORD] * BANK_WORDS for _ in range(BANKS)]
        self.responses: list[int] = []

    # state access
    def stored_word(self, queue: int) -> int:
        return self.banks[bank_of(queue)][word_of(queue)]

    def peek(self, queue: int) -> Record:
        return unpack(self.stored_word(queue))[0]

    def flip(self, queue: int, mask: int) -> None:
        self.banks[bank_of(queue)][word_of(queue)] ^= mask

    def read_record(self, queue: int) -> Record:
        return self.read_checked(queue)[0]

    def read_checked(self, queue: int) -> tuple[Record, bool]:
        record, good = unpack(self.stored_word(queue), self.registers.slot_now)
        if not good:
            self.registers.count("parity")
            self.registers.parity_err = 1
        return record, good

    def write_record(self, queue: int, record: Record) -> None:
        self.banks[bank_of(queue)][word_of(queue)] = pack(record)

    # intake
    def return_record(self, word: int) -> Optional[int]:
        """Take one 64-bit return record; a config record gives its response."""
        kind = field(word, 63, 62)
        registers = self.registers

        if kind == RET_RESERVED:
            registers.count("reserved")
            return None

        if kind == RET_CONFIG:
            response = registers.access(bool(field(word, 61, 61)),
                                        field(word, 60, 48), field(word, 15, 0))
            self.responses.append(response)
            return response

        if kind == RET_LATENCY:
            queue = field(word, 61, 50)
            send = field(word, 49, 26)
            arrival = field(word, 25, 2)
            if is_stale(registers.time_now, arrival, registers.stale_limit,
                        registers.ts_running):
                registers.count("stale")
                return None
            record, good = self.read_checked(queue)
            average = ewma(record.average, latency_sample(send, arrival),
                           registers.weight(queue_class(queue)))
            record = bring_up(replace(record, average=average), registers.slot_now)
            if not good:
                record = recover(record, registers.slot_now)
            self.write_record(queue, record)

        return None

    def enqueue(self, word: int) -> Optional[Insert]:
        """Take one enqueue event at slot counter ``registers.slot_now``.

        A mark-active event of an unscheduled queue returns the activation
        insert, which goes to the first insertable slot with lateness 0. One
        that reads bad parity inserts nothing and parks the queue instead.
        """
        kind = field(word, 31, 30)
        queue = field(word, 11, 0)
        if kind not in (ENQ_ACTIVE, ENQ_IDLE):
            self.registers.count("enq_drop")
            return None

        record, good = self.read_checked(queue)
        insert = None
        if kind == ENQ_IDLE:
            record = replace(record, active=0)
        elif not good:
            record = replace(record, active=1, scheduled=1)
        elif record.scheduled:
            record = replace(record, active=1)
        else:
            slot16 = (self.registers.slot_now % SLOT_MODULUS) << 4
            record = replace(record, active=1, scheduled=1, next_eligible=slot16,
                             parked=0)
            insert = Insert(queue, FIRST_INSERTABLE, 0)
        record = bring_up(record, self.registers.slot_now)
        if not good:
            record = recover(record, self.registers.slot_now)
        self.write_record(queue, record)
        return insert

    # wheel
    def visit(self, queue: int, slot: int, late: int) -> Visit:
        """Visit a queue released from the wheel at slot counter ``slot``."""
        result = visit_record(self.read_record(queue), self.registers,
                              queue, slot, late)
        self.write_record(queue, result.record)
        return result

    def wake(self, queue: int, slot: int) -> Optional[Insert]:
        """Wake a parked queue whose word the sweep peeks at slot counter
        ``slot``; None if the wake inserts nothing. A word with bad parity is
        written back parked with a far target, a drifted word with NE brought
        up, and a peek is not counted in CNT_PARITY."""
        record, good = unpack(self.stored_word(queue), slot)
        if not good:
            self.write_record(queue, wake_repair(record, slot))
            return None
        if sweep_drifted(record, slot % SLOT_MODULUS):
            self.write_record(queue, sweep_bring_up(record, slot % SLOT_MODULUS))
            return None
        result = wake_record(record, queue, slot)
        if result is None:
            return None
        record, insert = result
        self.write_record(queue, record)
        return insert

    def defer(self, queue: int, late: int) -> Insert:
        """A release that got no bank in time. The record is untouched."""
        self.registers.count("defer")
        return Insert(queue, FIRST_INSERTABLE, min(late, MAX_LATENESS))


# ----------------------------------------------------------------------------
# Slot-level wheel
# ----------------------------------------------------------------------------
class SlotWheel:
    """A wheel stepped one slot at a time, for rate studies.

    Every entry of slot N is visited at N, and reinserts are placed at once.
    The first insertable slot is N + ``lead``, standing in for the prefetch
    window of the RTL, whose exact place depends on SLOT_CYCLES and
    pipeline depth. Entries are released in entry order. An insert that finds
    no free entry waits and is retried at the next slot, ahead of new ones.
    A parked queue is woken when N reaches its target less WAKE_SURE, ahead
    of the visits of that slot.
    """

    def __init__(self, model: CcuModel, lead: int = 3) -> None:
        self.model = model
        self.lead = lead
        self.slot = 0
        self.entries: list[list[tuple[int, int]]] = [[] for _ in range(WHEEL_SLOTS)]
        self.free = list(range(WHEEL_SLOTS))
        self.placed: dict[int, int] = {}
        self.waiting: list[Insert] = []
        self.parked: dict[int, list[int]] = {}

    def _distance(self, position: int) -> int:
        return (position - self.slot) % WHEEL_SLOTS or WHEEL_SLOTS

    def _search(self, request: Insert) -> Optional[int]:
        start = self.lead
        if request.target is not FIRST_INSERTABLE:
            start = max(self.lead, signed(request.target - self.slot, 14))
        first = (self.slot + start) % WHEEL_SLOTS
        index = bisect.bisect_left(self.free, first)
        for step in range(len(self.free)):
            position = self.free[(index + step) % len(self.free)]
            if self._distance(position) >= self.lead:
                return position
        return None

    def insert(self, request: Insert) -> Optional[int]:
        """Place an insert and return its absolute slot, or None if it waits."""
        assert request.queue not in self.placed, "queue inserted twice"
        position = self._search(request)
        if position is None:
            self.waiting.append(request)
            return None

        entries = self.entries[position]
        entries.append((request.queue, request.lateness))
        if len(entries) == SLOT_ENTRIES:
            self.free.remove(position)
        due = (self.slot + self._distance(position)) % SLOT_MODULUS
        self.placed[request.queue] = due
        return due

    def step(self) -> list[Visit]:
        """Advance N by one slot and visit every entry of the new slot."""
        self.slot = (self.slot + 1) % SLOT_MODULUS
        self.model.registers.slot_now = self.slot
        position = self.slot % WHEEL_SLOTS
        released, self.entries[position] = self.entries[position], []
        if len(released) == SLOT_ENTRIES:
            bisect.insort(self.free, position)

        waiting, self.waiting = self.waiting, []
        for request in waiting:
            self.insert(request)

        for queue in self.parked.pop(self.slot, []):
            insert = self.model.wake(queue, self.slot)
            if insert is not None:
                self.insert(insert)

        visits = []
        for queue, carried in released:
            due = self.placed.pop(queue)
            result = self.model.visit(queue, self.slot, lateness(self.slot, due, carried))
            if result.insert is not None:
                self.insert(result.insert)
            elif result.record.parked:
                wake = (due_slot(result.record.next_eligible) - WAKE_SURE) % SLOT_MODULUS
                self.parked.setdefault(wake, []).append(queue)
            visits.append(result)
        return visits


# ----------------------------------------------------------------------------
# Bank port of the second stepping
# ----------------------------------------------------------------------------
INTAKE_WRITE     = 6
WHEEL_WRITE      = 9
SWEEP_BUSY_LIMIT = 16
PEEK_AHEAD       = 2
PHASES           = 4

LANE0            = "lane 0"
LANE1            = "lane 1"
WHEEL            = "wheel"

READ             = "read"
WRITE            = "write"
PEEK             = "peek"


def late_mark(late: int, late_slots: int) -> bool:
    """Whether a lane's oldest asking entry marks its bank from the next cycle."""
    return min(late, MAX_LATENESS) > late_slots


class MarkedBank(NamedTuple):
    """One state bank's port in the second stepping, stepped one cycle at a time.

    A grant reads the bank in the next cycle. An intake operation writes it
    INTAKE_WRITE cycles after its grant and a wheel operation WHEEL_WRITE
    cycles after, and an operation is granted only where its read and write
    cycles are free. A bank with an access in each of the last
    SWEEP_BUSY_LIMIT cycles, whose sweep wants to peek, books the cycle after
    next for its peek if no write is booked there, and no read is granted into
    it.

    Cycles are numbered in phases 0 to 3 from phase 0 in the first cycle after
    the core reset. A cycle's pick is set when the oldest asking entry of some
    wheel lane is for the bank and more than LATE_SLOTS late. A pick marks the
    bank in a cycle in which an intake operation is granted it, or, for a
    marked bank, in which a write is booked INTAKE_D cycles ahead, as the one
    of an intake operation granted in phase 0 is in phase 1. The bank is
    marked from the cycle after such a pick up to the next cycle of phase 2,
    so a mark set in a group of cycles in phases 2, 3, 0 and 1 lasts to the
    end of the group. A marked bank takes intake operations in phase 0 only and wheel
    operations in phases 2 and 3 only. An unmarked bank follows the base
    rules.

    Lane 0 takes the bank unless it is lane 1's turn. The turn starts after a
    cycle in which lane 0 takes the bank while lane 1 holds an eligible
    operation for it, and ends after a cycle in which lane 1 takes the bank or
    holds no ready operation for it, so it lasts across the cycles in which
    the bank is closed. A wheel operation takes the bank when no intake
    operation does, except in a turn while lane 0 holds an eligible operation.

    ``step`` takes the pick of the cycle, whether each intake lane holds a
    ready operation for the bank, whether a wheel operation asks for it and
    whether the sweep wants to peek. It returns the next state and the grant
    (LANE0, LANE1, WHEEL or None). ``mark`` is the mark of the current cycle
    and ``port[k]`` the use of the bank k cycles from now. The state is
    immutable and hashable, so that tests can enumerate it.
    """

    phase: int = 0
    port: tuple = (None,) * (WHEEL_WRITE + 1)
    run: int = 0
    turn: bool = False
    mark: bool = False

    def intake_open(self) -> bool:
        if self.mark and self.phase != 0:
            return False
        return self.port[1] is None and self.port[INTAKE_WRITE] is None

    def wheel_open(self) -> bool:
        if self.mark and self.phase < 2:
            return False
        return self.port[1] is None and self.port[WHEEL_WRITE] is None

    def next_mark(self, pick: bool, grant: Optional[str]) -> bool:
        claimed = grant in (LANE0, LANE1) or (self.mark and self.port[INTAKE_WRITE - 1] == WRITE)
        return (pick and claimed) or (self.mark and self.phase != 1)

    def step(self, pick: bool, ready0: bool, ready1: bool, wheel_asks: bool,
             sweep_wants: bool) -> tuple["MarkedBank", Optional[str]]:
        port = list(self.port)

        # run of accessed cycles, this one included
        used = port[0] not in (None, PEEK)
        run = min(SWEEP_BUSY_LIMIT, self.run + 1) if used else 0

        # peek of a busy bank
        booked = PEEK in port or port[PEEK_AHEAD] is not None
        if run >= SWEEP_BUSY_LIMIT and sweep_wants and not booked:
            port[PEEK_AHEAD] = PEEK

        # intake picks, then the wheel
        intake = self.intake_open()
        kept = self.turn and intake and ready0
        grant = None
        if intake and ready0 and not self.turn:
            grant = LANE0
        elif intake and ready1:
            grant = LANE1
        elif wheel_asks and self.wheel_open() and not kept:
            grant = WHEEL
        next_turn = (self.turn or (grant == LANE0 and ready1)) and grant != LANE1 and ready1

        # book the read and the write
        if grant is not None:
            write = WHEEL_WRITE if grant == WHEEL else INTAKE_WRITE
            assert port[1] is None and port[write] is None
            port[1] = READ
            port[write] = WRITE

        bank = self._replace(phase=(self.phase + 1) % PHASES, port=tuple(port[1:]) + (None,),
                             run=run, turn=next_turn, mark=self.next_mark(pick, grant))
        return bank, grant


# ----------------------------------------------------------------------------
# Wakes at the bank port
# ----------------------------------------------------------------------------
INTAKE_READ_TO_WRITE = 5
FORCE_CYCLES         = 5
COMPARE_AGE          = 2


class WakePort:
    """One state bank's port and sweep, cycle by cycle.

    In each cycle the caller gives at most one access of a requestor, as the
    allocator grants them: a read of a word, or a write of a word with the
    data its operation computed and whether the operation is an intake one.
    A cycle without an access is the sweep's. It writes the candidate when
    there is one and the insert stage is free, and otherwise peeks the word
    that the counter names. A peek is compared COMPARE_AGE cycles later, at
    the slot counter of that cycle. A raised word becomes the candidate, or
    is dropped with the counter set back to it when a candidate is held.

    The candidate always holds the newest record of its word: a requestor
    write into the word of a peek in flight or of the candidate replaces the
    held record, and one into a candidate raised for bad parity or a drifted
    NE drops it. A
    candidate is written from the second cycle after its compare, and is
    held for one cycle after its write, so that a peek of its word that read
    it before the write is dropped and read again. For FORCE_CYCLES cycles
    after a wake, an intake write of the woken word writes P as 0. An intake
    operation takes P from its own read and writes INTAKE_READ_TO_WRITE
    cycles after it, so no later write can carry P from before the wake. A
    bank keeps one such window, and a wake of another word waits until it
    has closed.
    """

    def __init__(self, words: list[int], force: bool = True) -> None:
        self.words = list(words)
        self.force_enabled = force
        self.counter = 0
        self.flight: list[list] = []
        self.candidate: Optional[list] = None
        self.stage: Optional[tuple[int, int]] = None
        self.force_word = -1
        self.force_left = 0
        self.writes = 0
        self.written_last = False

    def _set_back(self, word: int) -> None:
        # every peek still in flight is younger than the dropped word
        self.counter = word
        self.flight = []

    def step(self, slot: int, access: Optional[tuple] = None) -> Optional[int]:
        """Run one cycle; a read returns the stored word."""
        for peek in self.flight:
            peek[2] -= 1
        result = None
        if access is not None and access[0] == "read":
            result = self.words[access[1]]
        elif access is not None:
            _, word, data, intake = access
            if intake and self.force_left and word == self.force_word:
                if self.force_enabled:
                    data = pack(replace(unpack(data)[0], parked=0))
            self.words[word] = data
            for peek in self.flight:
                if peek[0] == word:
                    peek[1] = data
            if self.candidate is not None and self.candidate[0] == word:
                if self.candidate[2]:
                    self.candidate = None
                else:
                    self.candidate[1] = pack(replace(unpack(data)[0], parked=0))
        elif self.candidate is not None and not self.written_last and self._may_write():
            word, data, repair, _young = self.candidate
            self.words[word] = data
            self.writes += 1
            if not repair:
                self.stage = (word, unpack(data)[0].next_eligible)
                self.force_word, self.force_left = word, FORCE_CYCLES + 1
            self.written_last = True
        else:
            self.flight.append([self.counter, self.words[self.counter], COMPARE_AGE])
            self.counter = (self.counter + 1) % BANK_WORDS

        held_after_write = self.written_last and self.candidate is not None
        for peek in list(self.flight):
            if peek[2] != 0 or peek not in self.flight:
                continue
            self.flight.remove(peek)
            word, data = peek[0], peek[1]
            if not sweep_raises(data, slot):
                continue
            if self.candidate is not None:
                self._set_back(word)
                break
            record, good = unpack(data, slot)
            if not good:
                self.candidate = [word, pack(wake_repair(record, slot)), True, 1]
            elif sweep_drifted(record, slot % SLOT_MODULUS):
                self.candidate = [word, pack(sweep_bring_up(record, slot % SLOT_MODULUS)), True, 1]
            else:
                if wake_brings_up(record, slot % SLOT_MODULUS):
                    record = sweep_bring_up(record, slot % SLOT_MODULUS)
                self.candidate = [word, pack(replace(record, parked=0)), False, 1]
        if held_after_write:
            self.candidate = None
            self.written_last = False
        elif self.candidate is not None and self.candidate[3]:
            self.candidate[3] -= 1
        if self.force_left:
            self.force_left -= 1
        return result

    def _may_write(self) -> bool:
        # one window per bank: a wake waits while another word's is open
        word, _, repair, young = self.candidate
        if young:
            return False
        if repair:
            return True
        return self.stage is None and (self.force_left == 0 or self.force_word == word)

    def take_insert(self) -> Optional[tuple[int, int]]:
        stage, self.stage = self.stage, None
        return stage
