# ============================================================================
# test_late_bank.py : bank port of the second stepping
# ============================================================================
import itertools
from array import array

import pytest

from ccu_model import (
    INTAKE_WRITE, LANE0, LANE1, MAX_LATENESS, PEEK, PHASES, READ, WHEEL,
    WHEEL_WRITE, WRITE, MarkedBank, late_mark,
)

# ----------------------------------------------------------------------------
# Inputs and figures
# ----------------------------------------------------------------------------
# A cycle's inputs are (pick, lane 0 ready, lane 1 ready, wheel asks, sweep
# wants). The sweep stays free in the saturated case, so the search covers
# every peek that the busy-run rule allows.
INPUTS    = list(itertools.product((False, True), repeat=5))
PICKED    = [inputs for inputs in INPUTS if inputs[0]]
UNPICKED  = [inputs for inputs in INPUTS if not inputs[0]]
WANTING   = [inputs for inputs in INPUTS if inputs[4]]
SATURATED = [(True, True, True, True, wants) for wants in (False, True)]
LANES     = (LANE0, LANE1)
GRANTS    = (None, LANE0, LANE1, WHEEL)

# Any mix of picks under a wheel that always asks, with the sweep free
MIXED          = [inputs for inputs in INPUTS if inputs[1] and inputs[2] and inputs[3]]
MIXED_ONE_LANE = [[inputs for inputs in INPUTS if inputs[1 + lane] and not inputs[2 - lane] and inputs[3]]
                  for lane in range(len(LANES))]

# Everything free but the readiness of the lane under test
LANE_READY = [[inputs for inputs in INPUTS if inputs[1 + lane]] for lane in range(len(LANES))]
LANE_ALONE = [[inputs for inputs in INPUTS if inputs[1 + lane] and not inputs[2 - lane]]
              for lane in range(len(LANES))]

# bank marked in every cycle
OP_WAIT       = 11
LANE_GAP      = 12
EIGHTH_GRANT  = 83
SEVENTH_GRANT = 71
PEEK_SPACING  = 18
SWEEP_GAP     = 26
SEARCH_LIMIT  = 300

# any mix of picks, by lane (lane 0, lane 1)
MIXED_OP_WAIT          = (20, 28)
MIXED_ONE_LANE_OP_WAIT = (18, 18)
MIXED_LANE_GAP         = (21, 21)
MIXED_SEVENTH_GRANT    = (119, 127)
MIXED_EIGHTH_GRANT     = (135, 143)

# Wheel traffic that shuts intake out of a bank with one-cycle marks, as
# offsets in a repeating pattern whose offset 0 falls in a cycle of phase 3
PATTERN_LENGTH = 16
LATE_OFFSETS   = (6, 7, 10, 11)
TIMELY_OFFSETS = (1, 13, 14)
PATTERN_SHIFT  = 1


class OneCycleBank(MarkedBank):
    """Bank port under the earlier rule, in which a mark lasts one cycle."""

    __slots__ = ()

    def next_mark(self, pick: bool, grant) -> bool:
        return pick


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------
def closure(starts, inputs):
    seen = set(starts)
    todo = list(seen)
    while todo:
        bank = todo.pop()
        for cycle in inputs:
            following, _ = bank.step(*cycle)
            if following not in seen:
                seen.add(following)
                todo.append(following)
    return seen


def transitions(banks, inputs):
    for bank in banks:
        for cycle in inputs:
            following, grant = bank.step(*cycle)
            yield bank, cycle, following, grant


def worst_waits(starts):
    # Both lanes always hold a ready op, so a lane's next op is its oldest
    # from the cycle after its grant. Returns the worst wait and grant gap.
    first = {(bank, 0, 0, False, False) for bank in starts}
    seen = set(first)
    todo = list(first)
    wait = gap = 0
    while todo:
        bank, age0, age1, granted0, granted1 = todo.pop()
        for cycle in SATURATED:
            following, grant = bank.step(*cycle)
            # the bound is for a bank marked in every cycle
            if not following.mark:
                continue
            ages = [age0, age1]
            granted = [granted0, granted1]
            for lane, name in enumerate(LANES):
                if grant == name:
                    wait = max(wait, ages[lane])
                    if granted[lane]:
                        gap = max(gap, ages[lane] + 1)
                    ages[lane] = 0
                    granted[lane] = True
                else:
                    ages[lane] += 1
            assert max(ages) < SEARCH_LIMIT
            state = (following, ages[0], ages[1], granted[0], granted[1])
            if state not in seen:
                seen.add(state)
                todo.append(state)
    return wait, gap


def worst_grant_cycles(starts, count):
    # Cycle, counted from the start, of each lane's first `count` grants
    # on the slowest path.
    worst = {}
    frontier = {(bank, 0, 0) for bank in starts}
    cycle_number = 0
    while frontier:
        assert cycle_number < SEARCH_LIMIT
        following_frontier = set()
        for bank, count0, count1 in frontier:
            for cycle in SATURATED:
                following, grant = bank.step(*cycle)
                if not following.mark:
                    continue
                counts = [count0, count1]
                for lane, name in enumerate(LANES):
                    if grant == name:
                        counts[lane] += 1
                        key = (lane, counts[lane])
                        worst[key] = max(worst.get(key, 0), cycle_number)
                if min(counts) < count:
                    following_frontier.add((following, min(counts[0], count),
                                            min(counts[1], count)))
        frontier = following_frontier
        cycle_number += 1
    return worst


def has_cycle_above(banks, inputs, weight):
    # Longest-path relaxation finds a cycle of positive weight.
    # Edges that leave the set, such as those of a bank whose mark ends,
    # are not followed.
    edges = [(bank, following, weight(grant))
             for bank, _, following, grant in transitions(banks, inputs) if following in banks]
    distance = dict.fromkeys(banks, 0)
    for _ in range(len(banks) + 1):
        changed = False
        for bank, following, step in edges:
            if distance[bank] + step > distance[following]:
                distance[following] = distance[bank] + step
                changed = True
        if not changed:
            return False
    return True


# ----------------------------------------------------------------------------
# Search over numbered states
# ----------------------------------------------------------------------------
class Graph:
    """Every state reachable from one start, with its successor under each input."""

    def __init__(self, start):
        self.banks = [start]
        index = {start: 0}
        self.following = [array("i") for _ in INPUTS]
        self.grant = [array("b") for _ in INPUTS]
        number = 0
        while number < len(self.banks):
            bank = self.banks[number]
            for input_number, cycle in enumerate(INPUTS):
                following, grant = bank.step(*cycle)
                if following not in index:
                    index[following] = len(self.banks)
                    self.banks.append(following)
                self.following[input_number].append(index[following])
                self.grant[input_number].append(GRANTS.index(grant))
            number += 1

    def transitions(self, inputs):
        for cycle in inputs:
            choice = INPUTS.index(cycle)
            for number, bank in enumerate(self.banks):
                following = self.banks[self.following[choice][number]]
                yield bank, cycle, following, GRANTS[self.grant[choice][number]]


def waits_or_loop(graph, inputs, lane):
    # Worst number of cycles before the lane's next grant from each state,
    # by depth-first search. A path back onto the search stack is a loop
    # without that grant, returned as its (bank, inputs) steps instead.
    code = GRANTS.index(LANES[lane])
    numbers = [INPUTS.index(cycle) for cycle in inputs]
    count = len(graph.banks)
    waits = [0] * count
    state = bytearray(count)
    for root in range(count):
        if state[root]:
            continue
        state[root] = 1
        stack = [[root, 0]]
        while stack:
            top = stack[-1]
            number, position = top
            if position < len(numbers):
                top[1] += 1
                choice = numbers[position]
                if graph.grant[choice][number] == code:
                    continue
                following = graph.following[choice][number]
                if state[following] == 1:
                    path = [entry[0] for entry in stack]
                    start = path.index(following)
                    return None, [(graph.banks[entry[0]], INPUTS[numbers[entry[1] - 1]])
                                  for entry in stack[start:]]
                if state[following] == 0:
                    state[following] = 1
                    stack.append([following, 0])
                continue
            worst = 0
            for choice in numbers:
                if graph.grant[choice][number] != code:
                    worst = max(worst, 1 + waits[graph.following[choice][number]])
            waits[number] = worst
            state[number] = 2
            stack.pop()
    return waits, None


def lane_gap(graph, inputs, lane, waits):
    code = GRANTS.index(LANES[lane])
    numbers = [INPUTS.index(cycle) for cycle in inputs]
    return max(1 + waits[graph.following[choice][number]]
               for choice in numbers for number in range(len(graph.banks))
               if graph.grant[choice][number] == code)


def grant_cycles(graph, inputs, lane, waits, count):
    # Worst cycle of the lane's k-th grant from each state, k = 1 .. count.
    # The wait falls along every edge without the grant, so states taken in
    # order of wait come after their successors.
    code = GRANTS.index(LANES[lane])
    numbers = [INPUTS.index(cycle) for cycle in inputs]
    order = sorted(range(len(graph.banks)), key=waits.__getitem__)
    cycles = [None, waits]
    for _ in range(2, count + 1):
        previous = cycles[-1]
        current = [0] * len(graph.banks)
        for number in order:
            for choice in numbers:
                following = graph.following[choice][number]
                grown = previous if graph.grant[choice][number] == code else current
                current[number] = max(current[number], 1 + grown[following])
        cycles.append(current)
    return cycles


def pattern_inputs(cycle_number, ready):
    offset = (cycle_number + PATTERN_SHIFT) % PATTERN_LENGTH
    late = offset in LATE_OFFSETS
    return (late, ready[0], ready[1], late or offset in TIMELY_OFFSETS, False)


@pytest.fixture(scope="module")
def graph():
    return Graph(MarkedBank())


@pytest.fixture(scope="module")
def one_cycle_graph():
    return Graph(OneCycleBank())


@pytest.fixture(scope="module")
def settled(graph):
    # every state of a bank marked in this cycle and each of its last 8
    numbers = range(len(graph.banks))
    choices = [INPUTS.index(cycle) for cycle in PICKED]
    for _ in range(9):
        numbers = {graph.following[choice][number] for number in numbers for choice in choices
                   if graph.banks[graph.following[choice][number]].mark}
    return {graph.banks[number] for number in numbers}


@pytest.fixture(scope="module")
def mixed_waits(graph):
    found = []
    for lane in range(len(LANES)):
        waits, loop = waits_or_loop(graph, MIXED, lane)
        assert loop is None, loop
        found.append(waits)
    return found


# ----------------------------------------------------------------------------
# Phases and marks
# ----------------------------------------------------------------------------
def test_phase_counts_from_reset():
    bank = MarkedBank()
    for cycle_number in range(9):
        assert bank.phase == cycle_number % PHASES
        bank, _ = bank.step(False, False, False, False, False)


@pytest.mark.parametrize("phase", range(PHASES))
def test_mark_lasts_to_next_phase_2(phase):
    bank = MarkedBank()
    marks = []
    for cycle_number in range(12):
        marks.append(bank.mark)
        bank, _ = bank.step(cycle_number == phase, cycle_number == phase, False, False, False)
    last = next(number for number in range(phase + 1, 12) if number % PHASES == 1)
    assert marks == [phase < cycle_number <= last for cycle_number in range(12)]


@pytest.mark.parametrize("phase", range(PHASES))
def test_pick_marks_only_with_an_intake_grant(phase):
    # A pick with only wheel operations for the bank leaves it unmarked, and
    # one in a cycle of an intake grant marks it
    bank = MarkedBank()
    for cycle_number in range(8):
        bank, _ = bank.step(True, False, False, True, False)
        assert not bank.mark
    while bank.phase != phase or bank.port[1] is not None or bank.port[INTAKE_WRITE] is not None:
        bank, _ = bank.step(False, False, False, False, False)
    bank, grant = bank.step(True, True, False, False, False)
    assert grant == LANE0 and bank.mark


def test_mark_held_by_phase_0_intake():
    # A bank kept busy by intake operations and a late pick stays marked
    # across the ends of its groups; without the intake operations it is
    # free from the next group
    bank = MarkedBank()
    bank, _ = bank.step(True, True, False, False, False)
    for cycle_number in range(24):
        bank, _ = bank.step(True, True, False, False, False)
        assert bank.mark
    marks = []
    for cycle_number in range(8):
        bank, _ = bank.step(True, False, False, False, False)
        marks.append(bank.mark)
    assert not any(marks[4:])


def test_marked_bank_separates_intake_and_wheel(graph):
    intake_cycles = set()
    wheel_cycles = set()
    for bank, _, _, grant in graph.transitions(INPUTS):
        if not bank.mark:
            continue
        if grant in LANES:
            assert bank.phase == 0
            intake_cycles |= {(bank.phase + 1) % PHASES, (bank.phase + INTAKE_WRITE) % PHASES}
        elif grant == WHEEL:
            assert bank.phase in (2, 3)
            wheel_cycles |= {(bank.phase + 1) % PHASES, (bank.phase + WHEEL_WRITE) % PHASES}
    assert intake_cycles == {1, 2}
    assert wheel_cycles == {3, 0}


def test_phase0_of_settled_bank_takes_intake_unless_peek(settled):
    assert {bank.phase for bank in settled} == set(range(PHASES))
    assert all(bank.mark for bank in settled)
    held = 0
    for bank, cycle, _, grant in transitions(settled, PICKED):
        if bank.phase != 0:
            continue
        peek = bank.port[1] == PEEK
        held += peek
        assert bank.intake_open() != peek
        if cycle[2] or (cycle[1] and not bank.turn):
            assert (grant in LANES) != peek
    assert held


def test_peek_holds_of_marked_bank_are_18_apart(settled):
    # since counts the cycles from the last hold, up to PEEK_SPACING
    first = {(bank, PEEK_SPACING) for bank in settled}
    seen = set(first)
    todo = list(first)
    while todo:
        bank, since = todo.pop()
        held = bank.port[1] == PEEK
        assert not held or since >= PEEK_SPACING
        since = 1 if held else min(PEEK_SPACING, since + 1)
        for cycle in PICKED:
            state = (bank.step(*cycle)[0], since)
            if state not in seen:
                seen.add(state)
                todo.append(state)


def test_sweep_peeks_in_every_26_cycles():
    # A sweep that always wants to peek takes every cycle without access.
    first = (MarkedBank(), 0)
    seen = {first}
    todo = [first]
    longest = 0
    while todo:
        bank, run = todo.pop()
        run = run + 1 if bank.port[0] in (READ, WRITE) else 0
        longest = max(longest, run)
        assert run < SEARCH_LIMIT
        for cycle in WANTING:
            state = (bank.step(*cycle)[0], run)
            if state not in seen:
                seen.add(state)
                todo.append(state)
    assert longest < SWEEP_GAP, longest


# ----------------------------------------------------------------------------
# Turn of lane 1
# ----------------------------------------------------------------------------
def test_turn_rule(graph):
    for bank, cycle, following, grant in graph.transitions(INPUTS):
        _, ready0, ready1, _, _ = cycle
        if bank.turn:
            assert grant != LANE0
            if ready0 and bank.intake_open():
                assert grant != WHEEL
        if bank.turn and ready1 and grant != LANE1:
            assert following.turn
        if following.turn and not bank.turn:
            assert grant == LANE0 and ready1
        if bank.turn and not following.turn:
            assert grant == LANE1 or not ready1


def test_turn_survives_closed_cycles():
    bank = MarkedBank()
    grants = []
    turns = []
    for _ in range(12):
        bank, grant = bank.step(True, True, True, False, False)
        grants.append(grant)
        turns.append(bank.turn)
    assert grants == [LANE0, None, None, None, LANE1, None, None, None,
                      LANE0, None, None, None]
    assert turns == [True] * 4 + [False] * 4 + [True] * 4


# ----------------------------------------------------------------------------
# Bounds on a marked bank
# ----------------------------------------------------------------------------
def test_marked_bank_op_wait_and_lane_gap(settled):
    wait, gap = worst_waits(settled)
    assert wait <= OP_WAIT, wait
    assert gap <= LANE_GAP, gap


def test_marked_bank_eighth_and_seventh_grant(settled):
    worst = worst_grant_cycles(settled, 8)
    for lane in range(len(LANES)):
        assert worst[(lane, 8)] <= EIGHTH_GRANT, worst
        assert worst[(lane, 7)] <= SEVENTH_GRANT, worst


@pytest.mark.parametrize("inputs", [SATURATED, PICKED], ids=["saturated", "any"])
def test_marked_bank_serves_one_op_of_each_kind_per_4_cycles(settled, inputs):
    assert not has_cycle_above(settled, inputs, lambda grant: 4 * (grant == WHEEL) - 1)
    assert not has_cycle_above(settled, inputs, lambda grant: 4 * (grant in LANES) - 1)


# ----------------------------------------------------------------------------
# Bounds under any mix of picks
# ----------------------------------------------------------------------------
# An op becomes its lane's oldest ready op in any reachable state.
@pytest.mark.parametrize("lane", range(len(LANES)))
def test_no_reachable_loop_starves_a_ready_lane(graph, lane):
    # A wheel that always asks gives the worst wait here too.
    waits, loop = waits_or_loop(graph, LANE_READY[lane], lane)
    assert loop is None, loop
    assert max(waits) == MIXED_OP_WAIT[lane]


@pytest.mark.parametrize("lane", range(len(LANES)))
def test_mixed_op_wait_and_lane_gap(graph, mixed_waits, lane):
    waits = mixed_waits[lane]
    assert max(waits) == MIXED_OP_WAIT[lane]
    assert lane_gap(graph, MIXED, lane, waits) == MIXED_LANE_GAP[lane]


@pytest.mark.parametrize("lane", range(len(LANES)))
def test_mixed_op_wait_of_one_lane(graph, lane):
    waits, loop = waits_or_loop(graph, MIXED_ONE_LANE[lane], lane)
    assert loop is None, loop
    assert max(waits) == MIXED_ONE_LANE_OP_WAIT[lane]


@pytest.mark.parametrize("lane", range(len(LANES)))
def test_mixed_seventh_and_eighth_grant(graph, mixed_waits, lane):
    cycles = grant_cycles(graph, MIXED, lane, mixed_waits[lane], 8)
    assert max(cycles[7]) == MIXED_SEVENTH_GRANT[lane]
    assert max(cycles[8]) == MIXED_EIGHTH_GRANT[lane]


# ----------------------------------------------------------------------------
# One-cycle marks
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("lane", range(len(LANES)))
def test_one_cycle_marks_starve_a_lone_lane(one_cycle_graph, lane):
    _, loop = waits_or_loop(one_cycle_graph, LANE_ALONE[lane], lane)
    assert loop
    for (bank, cycle), (following, _) in zip(loop, loop[1:] + loop[:1]):
        successor, grant = bank.step(*cycle)
        assert successor == following and grant not in LANES


@pytest.mark.parametrize("ready", [(True, False), (False, True), (True, True)])
def test_wheel_pattern_shuts_intake_out_only_with_one_cycle_marks(ready):
    for start, starved in ((OneCycleBank(), True), (MarkedBank(), False)):
        bank = start
        states = []
        grants = []
        for cycle_number in range(6 * PATTERN_LENGTH):
            states.append(bank)
            bank, grant = bank.step(*pattern_inputs(cycle_number, ready))
            grants.append(grant)
        last = grants[-PATTERN_LENGTH:]
        assert states[-PATTERN_LENGTH] == states[-2 * PATTERN_LENGTH]
        assert any(grant in LANES for grant in last) != starved


# ----------------------------------------------------------------------------
# LATE_SLOTS 15
# ----------------------------------------------------------------------------
def test_late_slots_15_marks_no_bank():
    assert not any(late_mark(late, MAX_LATENESS) for late in range(64))
    assert late_mark(1, 0) and not late_mark(0, 0)
    assert not any(bank.mark for bank in closure([MarkedBank()], UNPICKED))


def test_unmarked_bank_gives_intake_every_cycle_it_can(graph):
    for bank, cycle, _, grant in graph.transitions(INPUTS):
        if bank.mark:
            continue
        _, ready0, ready1, _, _ = cycle
        intake = bank.intake_open()
        assert intake == (bank.port[1] is None and bank.port[INTAKE_WRITE] is None)
        if intake and (ready1 or (ready0 and not bank.turn)):
            assert grant in LANES
        if grant == WHEEL:
            assert not (intake and (ready0 or ready1))
