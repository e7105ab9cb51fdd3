import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import backlog as bl  # noqa: E402


@pytest.fixture(scope="module")
def tail():
    return bl.RUNS["tail_beyond"]()


@pytest.fixture(scope="module")
def group():
    return bl.RUNS["one_group"]()


def entry(order, carrier, rank, popped=0):
    return bl.Entry(order, bl.Departure(carrier, rank, False, False), popped)


# ISSUE MECHANICS

def test_pick_by_class_and_by_age():
    queue = [entry(0, 5, 2), entry(1, 5, 0), entry(2, 7, 1), entry(3, 9, 0)]
    free_at = [0] * 32
    assert bl.pick(queue, 100, free_at, "oldest").order == 0
    assert bl.pick(queue, 100, free_at, "class").order == 3
    free_at[9] = 101
    assert bl.pick(queue, 100, free_at, "class").order == 2
    free_at[5] = free_at[7] = 101
    assert bl.pick(queue, 100, free_at, "class") is None


def test_overdue_entry_goes_first():
    queue = [entry(0, 5, 3), entry(1, 7, 0)]
    free_at = [0] * 32
    enter = queue[0].enter
    assert bl.pick(queue, enter + 440, free_at, "class").order == 1
    assert bl.pick(queue, enter + 512, free_at, "class").order == 0
    free_at[5] = enter + 513
    assert bl.pick(queue, enter + 512, free_at, "class").order == 1


def test_new_entry_waits_for_the_pick():
    queue = [entry(0, 3, 0, popped=90)]
    assert bl.pick(queue, queue[0].enter + 1, [0] * 32, "class") is None
    assert bl.pick(queue, queue[0].enter + 2, [0] * 32, "class") is queue[0]


def test_issue_spacing_and_carrier_order(tail):
    for rule in bl.RULES:
        issues = []
        bl.run(tail, rule, issues=issues)
        times = [time for time, _, _ in issues]
        assert all(later - earlier >= bl.ISSUE_SPACING for earlier, later in zip(times, times[1:]))
        previous = {}
        for time, carrier, order in issues:
            if carrier in previous:
                assert time - previous[carrier][0] >= bl.WRITEBACK_FREE
                assert order > previous[carrier][1]
            previous[carrier] = (time, order)
        assert len(issues) == len(tail.departures)


# PRESENT DESIGN

def test_present_design_matches_the_testbench_in_tail_beyond(tail):
    result = bl.run(tail, "class", None)
    assert result.drops == 9
    assert result.carriers_cut == 3
    assert result.queue_overflows == 0


def test_tail_bound_needs_no_store():
    traffic = bl.RUNS["tail_bound"]()
    for rule in bl.RULES:
        for store in (None, bl.DEFAULT_STORE):
            result = bl.run(traffic, rule, store)
            assert result.drops == 0
            assert result.deepest_store == 0


def test_oldest_first_drops_in_one_group_without_a_store(group):
    assert bl.run(group, "class", None).drops == 0
    assert bl.run(group, "oldest", None).drops > 0


# BACKLOG STORE

def test_store_carries_the_tail(tail):
    bound = bl.DELAY_PAIRS * (1 - bl.FAST_PERIOD / 64)
    for rule in bl.RULES:
        result = bl.run(tail, rule)
        assert result.words_dropped == 0
        assert 0 < result.deepest_store <= bound
        assert result.lost_behind == 0


def test_measured_depth_is_enough(tail):
    depth = bl.run(tail, "class").deepest_store
    result = bl.run(tail, "class", depth)
    assert result.words_dropped == 0


def test_one_group_with_a_store(group):
    by_class = bl.run(group, "class")
    oldest = bl.run(group, "oldest")
    assert by_class.lost_cycles == 0
    assert by_class.deepest_store == 0
    assert oldest.lost_slots > 0
    assert oldest.deepest_store > 0
    assert oldest.words_dropped == 0


def test_hand_over_stays_within_the_delay_line_bound():
    traffic = bl.hand_over("hand_over_check", 210, [1875] * 27, bl.slow_numbers(27))
    results = [bl.run(traffic, rule) for rule in bl.RULES]
    assert results[0].deepest_store == results[1].deepest_store
    for result in results:
        assert result.words_dropped == 0
        assert result.lost_behind == 0
        assert result.most_waiting <= traffic.bound


def test_long_waits_reach_the_next_seed():
    traffic = bl.hand_over("seed_check", 211, [1875] * 27, bl.slow_numbers(27), fast_length=40, fast_count=25)
    assert bl.run(traffic, "oldest").seed_overwrites > 0
