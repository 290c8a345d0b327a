# ============================================================================
# test_late_bank.py : bank port of the second stepping
# ============================================================================
import itertools

import pytest

from ccu_model import (
    INTAKE_WRITE, LANE0, LANE1, MAX_LATENESS, PEEK, PHASES, READ, WHEEL,
    WHEEL_WRITE, WRITE, MarkedBank, late_mark,
)

# ----------------------------------------------------------------------------
# Inputs and figures
# ----------------------------------------------------------------------------
# A cycle's inputs are (mark, lane 0 ready, lane 1 ready, wheel asks, sweep
# wants). The sweep stays free in the saturated case, so the search covers
# every peek that the busy-run rule allows.
INPUTS    = list(itertools.product((False, True), repeat=5))
MARKED    = [inputs for inputs in INPUTS if inputs[0]]
UNMARKED  = [inputs for inputs in INPUTS if not inputs[0]]
WANTING   = [inputs for inputs in INPUTS if inputs[4]]
SATURATED = [(True, True, True, True, wants) for wants in (False, True)]
LANES     = (LANE0, LANE1)

OP_WAIT       = 11
LANE_GAP      = 12
EIGHTH_GRANT  = 83
SEVENTH_GRANT = 71
PEEK_SPACING  = 18
SWEEP_GAP     = 26
SEARCH_LIMIT  = 300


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
    edges = [(bank, following, weight(grant))
             for bank, _, following, grant in transitions(banks, inputs)]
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


@pytest.fixture(scope="module")
def reachable():
    return closure([MarkedBank()], INPUTS)


@pytest.fixture(scope="module")
def settled(reachable):
    # every state of a bank marked in each of its last 8 cycles
    banks = reachable
    for _ in range(8):
        banks = {bank.step(*cycle)[0] for bank in banks for cycle in MARKED}
    return banks


# ----------------------------------------------------------------------------
# Phases
# ----------------------------------------------------------------------------
def test_phase_counts_from_reset():
    bank = MarkedBank()
    for cycle_number in range(9):
        assert bank.phase == cycle_number % PHASES
        bank, _ = bank.step(False, False, False, False, False)


def test_marked_bank_separates_intake_and_wheel(reachable):
    intake_cycles = set()
    wheel_cycles = set()
    for bank, _, _, grant in transitions(reachable, MARKED):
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
    held = 0
    for bank, cycle, _, grant in transitions(settled, MARKED):
        if bank.phase != 0:
            continue
        peek = bank.port[1] == PEEK
        held += peek
        assert bank.intake_open(True) != peek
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
        for cycle in MARKED:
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
def test_turn_rule(reachable):
    for bank, cycle, following, grant in transitions(reachable, INPUTS):
        _, ready0, ready1, _, _ = cycle
        if bank.turn:
            assert grant != LANE0
            if ready0 and bank.intake_open(cycle[0]):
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


@pytest.mark.parametrize("inputs", [SATURATED, MARKED], ids=["saturated", "any"])
def test_marked_bank_serves_one_op_of_each_kind_per_4_cycles(settled, inputs):
    assert not has_cycle_above(settled, inputs, lambda grant: 4 * (grant == WHEEL) - 1)
    assert not has_cycle_above(settled, inputs, lambda grant: 4 * (grant in LANES) - 1)


# ----------------------------------------------------------------------------
# LATE_SLOTS 15
# ----------------------------------------------------------------------------
def test_late_slots_15_marks_no_bank():
    assert not any(late_mark(late, MAX_LATENESS) for late in range(64))
    assert late_mark(1, 0) and not late_mark(0, 0)


def test_unmarked_bank_gives_intake_every_cycle_it_can(reachable):
    for bank, cycle, _, grant in transitions(reachable, UNMARKED):
        _, ready0, ready1, _, _ = cycle
        intake = bank.intake_open(False)
        assert intake == (bank.port[1] is None and bank.port[INTAKE_WRITE] is None)
        if intake and (ready1 or (ready0 and not bank.turn)):
            assert grant in LANES
        if grant == WHEEL:
            assert not (intake and (ready0 or ready1))
