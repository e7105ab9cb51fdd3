import argparse
import bisect
import copy
import math
import os
import sys
from collections import deque
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from brx_model import DELAY_PAIRS, BrxModel, CarrierEntry  # noqa: E402
from gen_cases import (FAST_SPREAD, Case, alternate_delay, burst_load_peak, burst_times,  # noqa: E402
                       full_bound, one_group, period_class, stream_samples, tail_beyond, tail_bound)
from stimulus import CORE_NS, SMP_NS, Burst, CarrierStream, schedule  # noqa: E402

FIFO_DEPTH = 16
QUEUE_DEPTH = 16
WRITE_SYNC = 2          # clk_core edges for the FIFO write pointer
READ_SYNC = 2           # smp_clk edges for the FIFO read pointer
ARRIVAL = 3             # FIFO pop to the scheduler's arrival stage
ENTRY = 4               # arrival to the queue write
ISSUE_SPACING = 6
WRITEBACK_FREE = 21     # issue to the carrier's next possible issue
WRITEBACK_SHIFT = 18    # an issue this much later delays the write-back by a cycle
ESTIMATE_CYCLES = 117   # fastest estimate, request to seed write
DEFAULT_STORE = 4096
FAST_PERIOD = 30
FAST_LENGTH = 1000
SLOW_LENGTH = 100
LEAD_SYMBOLS = 8
RULES = ("class", "oldest")
AGE_TICK = 64            # an entry waiting 8 ticks in the queue is overdue
AGE_TICKS = 8


# TRAFFIC

@dataclass
class Departure:
    carrier: int
    rank: int                   # period class latched at the burst's detection
    seed: bool
    last: bool


@dataclass
class Traffic:
    name: str
    lines: list                 # (valid, word) per smp_clk cycle
    departures: dict            # accepted word index to Departure
    requests: dict              # accepted word index to carrier, estimate requests
    smp_ppm: float = 0.0
    core_ppm: float = 0.0
    bound: float = None         # pairs that the slow bursts hand over on top of a full load
    port_load: float = 0.0      # Msym/s at the port
    queue_load: float = 0.0     # Msym/s as the pairs leave the delay line
    late_intervals: float = 0.0  # longest wait for the port, in sample intervals


class DepartureModel(BrxModel):
    """Reference model that keeps each queued pair's carrier, class and seed flag in
    place of running the carrier pipeline."""

    def __init__(self, config, changes=None):
        super().__init__(config)
        self.changes = changes or {}
        self.latched = [[] for _ in range(32)]
        self.current = [0] * 32
        self.departures = {}
        self.requests = {}

    def push(self, word):
        position = self.pushed
        for carrier, entry in self.changes.get(position, ()):
            self.config.carriers[carrier] = entry
        detections = len(self.detections)
        estimates = len(self.estimates)
        super().push(word)
        carrier = (word >> 3) & 31
        if len(self.detections) > detections:
            self.latched[carrier].append(period_class(self.config.carriers[carrier].period))
        if len(self.estimates) > estimates:
            self.requests[position] = carrier

    def issue(self, entry):
        carrier = entry.carrier
        if entry.seed:
            self.current[carrier] = self.latched[carrier].pop(0)
        self.departures[self.pushed - 1] = Departure(carrier, self.current[carrier], entry.seed, entry.last)


def traffic_from_case(case, changes=(), smp_ppm=0.0, core_ppm=0.0, bound=None):
    """Schedule a case on the sample port and mark the even samples that queue a pair.

    changes lists (ns, carrier, CarrierEntry) table writes, applied before the first word
    on a port line at or after ns.
    """
    lines, _, lateness = schedule(case.streams, case.config.uw_pattern, case.pause)
    words = [word for valid, word in lines if valid]
    lines_of_words = [line for line, (valid, _) in enumerate(lines) if valid]
    at_position = {}
    for ns, carrier, entry in changes:
        position = bisect.bisect_left(lines_of_words, int(math.ceil(ns / SMP_NS)))
        at_position.setdefault(position, []).append((carrier, entry))
    model = DepartureModel(copy.deepcopy(case.config), at_position)
    model.run(words)

    # Every burst read out whole
    expected = [0] * 32
    for stream in case.streams:
        for burst in stream.bursts:
            expected[stream.number] += burst.length + 2
    found = [0] * 32
    for departure in model.departures.values():
        found[departure.carrier] += 1
    assert found == expected, (case.name, found, expected)

    interval = {}
    for stream in case.streams:
        interval[stream.number] = min(interval.get(stream.number, math.inf), stream.sample_ns)
    late = max(lateness[c] / interval[c] for c in lateness)
    return Traffic(case.name, lines, model.departures, model.requests, smp_ppm, core_ppm, bound,
                   burst_load_peak(case, False) * 120.0, burst_load_peak(case, True) * 120.0, late)


# CYCLE MODEL

class Entry:
    __slots__ = ("order", "carrier", "rank", "seed", "last", "popped", "arrival", "enter")

    def __init__(self, order, departure, popped):
        self.order = order
        self.carrier = departure.carrier
        self.rank = departure.rank
        self.seed = departure.seed
        self.last = departure.last
        self.popped = popped
        self.arrival = popped + ARRIVAL
        self.enter = self.arrival + ENTRY


@dataclass
class Result:
    name: str
    rule: str
    store: int                  # backlog store entries, None for the present design
    deepest_store: int = 0
    deepest_queue: int = 0
    fifo_most: int = 0
    words_dropped: int = 0
    gap_events: int = 0
    pairing_losses: int = 0
    carriers_cut: int = 0
    first_drop: int = None
    lost_cycles: int = 0
    lost_behind: int = 0        # lost cycles with entries in the store
    longest_wait: int = 0
    longest_queue_wait: int = 0  # from the queue write to the issue
    wait_by_class: dict = field(default_factory=dict)
    most_waiting: int = 0
    carrier_most: int = 0
    carrier_most_id: int = None
    seed_overwrites: int = 0
    read_delays: int = 0
    queue_overflows: int = 0
    discarded: int = 0
    issued: int = 0
    cycles: int = 0

    @property
    def drops(self):
        return self.gap_events + self.pairing_losses

    @property
    def lost_slots(self):
        return self.lost_cycles / ISSUE_SPACING


def overdue(entry, time):
    """Eight ticks of the scheduler's 64-cycle count since the entry reached the queue."""
    return time // AGE_TICK - entry.enter // AGE_TICK >= AGE_TICKS


def pick(queue, time, free_at, rule, aging=True):
    """aging: overdue entries go first, as in the design with the backlog store; the
    present design (release 1.1) has no such rule."""
    seen = set()
    best = None
    for entry in queue:
        carrier = entry.carrier
        if carrier in seen:
            continue
        seen.add(carrier)
        if entry.enter > time - 2 or free_at[carrier] > time:
            continue
        if aging and rule == "class" and overdue(entry, time):
            return entry
        if best is None:
            best = entry
            if rule == "oldest":
                break
        elif entry.rank < best.rank:
            best = entry
    return best


def run(traffic, rule="class", store=DEFAULT_STORE, trace=None, trace_step=500, issues=None):
    """Clock the port lines through the input FIFO, the symbol queue, the backlog store
    (store entries, or None for the present design) and the issue.

    trace collects lines on lost issue cycles and every trace_step cycles, and issues
    collects (cycle, carrier, departure order) per issue.
    """
    core_ns = CORE_NS / (1.0 + traffic.core_ppm * 1e-6)
    smp_ns = SMP_NS / (1.0 + traffic.smp_ppm * 1e-6)
    words = [(line, word) for line, (valid, word) in enumerate(traffic.lines) if valid]
    count = len(words)
    write_ns = [(line + 1) * smp_ns for line, _ in words]
    write_cycle = [int(math.ceil(ns / core_ns - 1e-9)) for ns in write_ns]
    capacity = QUEUE_DEPTH + (store or 0)
    result = Result(traffic.name, rule, store)

    # Burst pairs per carrier
    ongoing = [[] for _ in range(32)]
    for index in sorted(traffic.departures):
        departure = traffic.departures[index]
        ongoing[departure.carrier].append((index, departure.seed))

    fifo = deque()
    gap = {}
    loss = {}
    missing = [0] * 32
    carriers_cut = set()
    gap_pending = False
    written = 0
    popped = 0
    pop_ns = []
    next_write = 0

    pending = deque()
    queue = []
    backlog = deque()
    reading = deque()
    free_at = [0] * 32
    issued_at = {}
    next_issue = 0
    removed = False
    cut = [False] * 32
    kill = [False] * 32
    order = 0
    waiting = [0] * 32
    waiting_total = 0
    requested = [-1] * 32

    time = write_cycle[0] if count else 0
    while next_write < count or fifo or pending or queue or backlog or reading:
        if not (fifo or pending or queue or backlog or reading) and write_cycle[next_write] > time:
            time = write_cycle[next_write]

        # Port writes
        while next_write < count and write_ns[next_write] <= time * core_ns + 1e-6:
            index = next_write
            next_write += 1
            carrier = (words[index][1] >> 3) & 31
            seen = bisect.bisect_right(pop_ns, write_ns[index] - READ_SYNC * smp_ns + 1e-6)
            if written - seen >= FIFO_DEPTH:
                result.words_dropped += 1
                missing[carrier] += 1
                gap_pending = True
                if result.first_drop is None:
                    result.first_drop = time
                continue
            fifo.append(index)
            gap[index] = gap_pending
            loss[index] = missing[carrier] % 4 != 0
            missing[carrier] = 0
            gap_pending = False
            written += 1
            result.fifo_most = max(result.fifo_most, written - popped)

        # Issue and killed entries
        entry = None
        if not removed:
            entry = pick(queue, time, free_at, rule, store is not None)
        if entry is not None and kill[entry.carrier] and not entry.seed:
            queue.remove(entry)
            removed = True
            waiting[entry.carrier] -= 1
            waiting_total -= 1
            result.discarded += 1
            entry = None
        else:
            removed = False
        if time >= next_issue:
            if entry is not None:
                queue.remove(entry)
                carrier = entry.carrier
                wait = time - entry.arrival
                result.longest_wait = max(result.longest_wait, wait)
                result.longest_queue_wait = max(result.longest_queue_wait, time - entry.enter)
                result.wait_by_class[entry.rank] = max(result.wait_by_class.get(entry.rank, 0), wait)
                free_at[carrier] = time + WRITEBACK_FREE
                earlier = issued_at.pop(time - WRITEBACK_SHIFT, None)
                if earlier is not None:
                    free_at[earlier] = max(free_at[earlier], time - WRITEBACK_SHIFT + WRITEBACK_FREE + 1)
                issued_at[time] = carrier
                for old in [t for t in issued_at if t < time - WRITEBACK_SHIFT]:
                    del issued_at[old]
                next_issue = time + ISSUE_SPACING
                if issues is not None:
                    issues.append((time, carrier, entry.order))
                waiting[carrier] -= 1
                waiting_total -= 1
                result.issued += 1
                if entry.seed:
                    kill[carrier] = False
                if cut[carrier] or entry.last:
                    cut[carrier] = False
                    kill[carrier] = True
                # A seed entry that issues after its carrier's next estimate may have
                # written word 1 loads the next burst's seed.
                request = requested[carrier]
                if entry.seed and request > entry.arrival and request + ESTIMATE_CYCLES <= time:
                    result.seed_overwrites += 1
                    if trace is not None:
                        trace.append("{} seed of carrier {} issued {} cycles after its next request".format(
                            time, carrier, time - requested[carrier]))
            elif any(e.enter <= time - 2 for e in queue) or backlog or reading:
                result.lost_cycles += 1
                if backlog or reading:
                    result.lost_behind += 1
                if trace is not None:
                    held = ",".join("{}{}".format(e.carrier, "*" if free_at[e.carrier] > time else "")
                                    for e in queue)
                    trace.append("{} lost, store {}, queue {}".format(time, len(backlog), held))

        # Store reads land
        while reading and reading[0][0] <= time:
            entry = reading.popleft()[1]
            entry.enter = time
            queue.append(entry)

        # Departures reach the queue or the store
        port_busy = False
        while pending and pending[0].enter <= time:
            entry = pending.popleft()
            if store is None or (not backlog and not reading and len(queue) < QUEUE_DEPTH):
                if len(queue) >= QUEUE_DEPTH:
                    result.queue_overflows += 1
                queue.append(entry)
            else:
                backlog.append(entry)
                port_busy = True

        # Store read into a free queue slot
        if backlog and len(queue) + len(reading) < QUEUE_DEPTH:
            if port_busy:
                result.read_delays += 1
            else:
                reading.append((time + 1, backlog.popleft()))

        # Core pop on the two-cycle grid
        if time % 2 == 0 and fifo and write_cycle[fifo[0]] + WRITE_SYNC <= time:
            index = fifo[0]
            carrier = (words[index][1] >> 3) & 31
            take = True
            if (words[index][1] >> 1) & 1 == 0:
                flight = sum(1 for e in pending if e.arrival <= time - 1)
                take = len(queue) + len(backlog) + len(reading) + flight <= capacity - 2
            if take:
                fifo.popleft()
                popped += 1
                pop_ns.append(time * core_ns)
                if gap[index]:
                    result.gap_events += 1
                if loss[index]:
                    result.pairing_losses += 1
                    carriers_cut.add(carrier)
                    later = ongoing[carrier]
                    position = bisect.bisect_right(later, (index, True))
                    if position < len(later) and not later[position][1]:
                        cut[carrier] = True
                departure = traffic.departures.get(index)
                if departure is not None:
                    entry = Entry(order, departure, time)
                    order += 1
                    pending.append(entry)
                    waiting[carrier] += 1
                    waiting_total += 1
                    if waiting[carrier] > result.carrier_most:
                        result.carrier_most = waiting[carrier]
                        result.carrier_most_id = carrier
                    result.most_waiting = max(result.most_waiting, waiting_total)
                if traffic.requests.get(index) is not None:
                    requested[carrier] = time + ARRIVAL

        # Depths
        result.deepest_queue = max(result.deepest_queue, len(queue))
        result.deepest_store = max(result.deepest_store, len(backlog))
        if trace is not None and time % trace_step == 0 and (backlog or queue):
            ranks = [0] * 4
            for e in queue:
                ranks[e.rank] += 1
            trace.append("{} store {} queue {} by class {} waiting {}".format(
                time, len(backlog), len(queue), ranks, waiting_total))
        time += 1

    result.cycles = time
    result.carriers_cut = len(carriers_cut)
    return result


# HAND-OVER CASES

def slow_numbers(count):
    others = [c for c in range(32) if c not in FAST_SPREAD]
    return others[:count]


def add_burst(case, stream, start, length):
    burst = Burst(start=start, length=length, freq=float(case.rng.uniform(-0.003, 0.003)),
                  phase=float(case.rng.uniform(0, 2 * math.pi)), seed=int(case.rng.integers(1 << 30)))
    stream.bursts.append(burst)
    return burst


def hand_over(name, seed, periods, numbers, gap_ns=250.0, fast_length=FAST_LENGTH,
              slow_length=SLOW_LENGTH, fast_count=1, fast_guard=4, reuse_gap_ns=500.0):
    """Slow bursts on the given carriers and periods, all ending together, then five
    4 Msym/s carriers that start bursts gap_ns after the slow bursts' last symbols.

    A fast carrier that also sent a slow burst changes rate as that burst ends, and its
    table entry is rewritten there. Its gap is reuse_gap_ns, because the guard time
    between two bursts of one carrier applies to it.
    """
    case = Case(name, seed, "Hand-over from slow bursts to five 4 Msym/s carriers.")
    first = 8
    end_cycle = max(periods) * (first + slow_length)
    changes = []
    slow_end_ns = 0.0
    slow_streams = {}
    for number, period in zip(numbers, periods):
        symbol_ns = period * CORE_NS
        start_symbol = end_cycle / period - slow_length
        offset = (start_symbol - math.floor(start_symbol)) * symbol_ns
        start = 2 * math.floor(start_symbol)
        stream = case.carrier(number, period, 0, offset, length=slow_length)
        burst = add_burst(case, stream, start + 0.1, slow_length)
        burst.timing()
        slow_end_ns = max(slow_end_ns, burst_times(stream, burst)[1])
        slow_streams[number] = stream

    fast_ns = FAST_PERIOD * CORE_NS
    fast_span = fast_count * (fast_length + fast_guard) * fast_ns
    final_ns = slow_end_ns + max(gap_ns, reuse_gap_ns) + fast_span
    for number, stream in slow_streams.items():
        stream.samples = stream_samples(stream.period * CORE_NS, slow_end_ns, stream.offset_ns)
    for i, number in enumerate(FAST_SPREAD):
        reused = number in slow_streams
        fast_start = slow_end_ns + (reuse_gap_ns if reused else gap_ns)
        offset = fast_start - LEAD_SYMBOLS * fast_ns + 25.0 * i
        first_sample = 0
        if reused:
            slow = slow_streams[number]
            offset = max(offset, slow_end_ns + 25.0 * i)
            slow.samples = 2 * int((offset - slow.offset_ns) / (2 * slow.sample_ns))
            first_sample = slow.samples
            entry = CarrierEntry(True, fast_length, FAST_PERIOD)
            changes.append((offset, number, entry))
        else:
            case.config.carriers[number] = CarrierEntry(True, fast_length, FAST_PERIOD)
        samples = stream_samples(fast_ns, final_ns, offset)
        stream = CarrierStream(number, FAST_PERIOD, samples, offset_ns=offset, noise=3.0,
                               noise_seed=seed * 100 + number + 50, first_sample=first_sample)
        case.streams.append(stream)
        timing = case.random_timing()
        for b in range(fast_count):
            start = (fast_start + b * (fast_length + fast_guard) * fast_ns - offset) / (fast_ns / 2)
            add_burst(case, stream, start + 4.0 + timing, fast_length)

    bound = sum(DELAY_PAIRS * (1.0 - FAST_PERIOD / period)
                for number, period in zip(numbers, periods) if number not in FAST_SPREAD)
    return traffic_from_case(case, changes, bound=bound)


def spread_periods(count, longest=1875, load=1.0 / 6):
    """count periods spaced evenly in log from the shortest that keeps the total load
    within load symbols per cycle up to longest."""
    low, high = float(FAST_PERIOD), float(longest)
    for _ in range(60):
        middle = (low + high) / 2
        periods = [round(middle * (longest / middle) ** (i / (count - 1))) for i in range(count)]
        if sum(1.0 / p for p in periods) > load:
            low = middle
        else:
            high = middle
    return [round(high * (longest / high) ** (i / (count - 1))) for i in range(count)]


def spread_numbers(periods):
    """Carriers for spread periods. Those faster than 2 Msym/s take the places where a
    bank has room beside the five fast carriers."""
    room = [17, 24, 25]
    others = [c for c in range(32) if c not in FAST_SPREAD and c not in room]
    numbers = []
    for period in periods:
        if period < 60 or not others:
            numbers.append(room.pop(0))
        else:
            numbers.append(others.pop(0))
    return numbers


# RUNS

def case_run(builder, smp_ppm=0.0, core_ppm=0.0):
    def build():
        return traffic_from_case(builder(), smp_ppm=smp_ppm, core_ppm=core_ppm)
    return build


def handover_625k():
    return hand_over("handover_625k", 201, [192] * 27, slow_numbers(27))


def handover_625k_reuse():
    return hand_over("handover_625k_reuse", 202, [192] * 32, list(range(32)))


def handover_1250k():
    return hand_over("handover_1250k", 203, [96] * 16, slow_numbers(16))


def handover_1905k():
    return hand_over("handover_1905k", 204, [63] * 10, slow_numbers(10))


def spread_mixed():
    periods = [120] * 2 + [240] * 3 + [1875] * 22
    return hand_over("spread_mixed", 213, periods, slow_numbers(27), fast_length=4095)


def handover_185k():
    return hand_over("handover_185k", 212, [648] * 27, slow_numbers(27), fast_length=4095)


def handover_64k():
    return hand_over("handover_64k", 205, [1875] * 27, slow_numbers(27), fast_length=4095)


def spread_full():
    periods = spread_periods(27)
    return hand_over("spread_full", 206, periods, spread_numbers(periods))


def spread_port():
    periods = spread_periods(27, load=5.0 / 120)
    return hand_over("spread_port", 207, periods, spread_numbers(periods), fast_length=4095)


def short_bursts():
    return hand_over("short_bursts", 208, [1875] * 27, slow_numbers(27), fast_length=40, fast_count=25)


def one_group_long():
    """one_group with every burst about seven times as long."""
    case = Case("one_group_long", 209, "one_group with long bursts.")
    slow_ns = 240 * CORE_NS
    fast_ns = 30 * CORE_NS
    slow_length = 500
    end_ns = 8 * slow_ns + slow_length * slow_ns
    for c in range(16):
        stream = case.carrier(c + 8, 240, stream_samples(slow_ns, end_ns), 0.0)
        case.burst(stream, 2 * 8 + case.random_timing(), slow_length)
    shift = DELAY_PAIRS * (slow_ns - fast_ns)
    for number, offset in ((1, 40.0), (2, 85.0), (30, 105.0)):
        stream = case.carrier(number, 30, stream_samples(fast_ns, end_ns + shift, offset), offset)
        start = (8 * slow_ns + shift - offset) / (fast_ns / 2) + case.random_timing()
        case.burst(stream, start, 3935)
    return traffic_from_case(case)


def tail_tolerance():
    """tail_beyond with every other pair 50 ns late and the clocks at their tolerance."""
    case = tail_beyond()
    for stream in case.streams:
        stream.jitter = alternate_delay(50.0)
    case.name = "tail_tolerance"
    return traffic_from_case(case, smp_ppm=100.0, core_ppm=-100.0)


RUNS = {
    "tail_bound": case_run(tail_bound),
    "tail_beyond": case_run(tail_beyond),
    "tail_tolerance": tail_tolerance,
    "handover_625k": handover_625k,
    "handover_625k_reuse": handover_625k_reuse,
    "handover_1250k": handover_1250k,
    "handover_1905k": handover_1905k,
    "one_group": case_run(one_group),
    "one_group_long": one_group_long,
    "full_bound": case_run(full_bound, smp_ppm=100.0, core_ppm=-100.0),
    "spread_full": spread_full,
    "spread_port": spread_port,
    "spread_mixed": spread_mixed,
    "handover_185k": handover_185k,
    "handover_64k": handover_64k,
    "short_bursts": short_bursts,
}


COLUMNS = [  # heading, width, format, value
    ("run", -19, "s", lambda t, r: t.name),
    ("rule", -6, "s", lambda t, r: r.rule),
    ("size", 4, "s", lambda t, r: "none" if r.store is None else str(r.store)),
    ("port", 5, ".1f", lambda t, r: t.port_load),
    ("delay", 5, ".1f", lambda t, r: t.queue_load),
    ("late", 5, ".1f", lambda t, r: t.late_intervals),
    ("store", 5, "d", lambda t, r: r.deepest_store),
    ("queue", 5, "d", lambda t, r: r.deepest_queue),
    ("waiting", 7, "d", lambda t, r: r.most_waiting),
    ("bound", 5, "s", lambda t, r: "" if t.bound is None else "{:.0f}".format(t.bound)),
    ("fifo", 4, "d", lambda t, r: r.fifo_most),
    ("words", 5, "d", lambda t, r: r.words_dropped),
    ("drops", 5, "d", lambda t, r: r.drops),
    ("gone", 5, "d", lambda t, r: r.discarded),
    ("slots", 5, ".1f", lambda t, r: r.lost_slots),
    ("behind", 6, ".1f", lambda t, r: r.lost_behind / ISSUE_SPACING),
    ("wait", 6, "d", lambda t, r: r.longest_wait),
    ("wait0", 5, "d", lambda t, r: r.wait_by_class.get(0, 0)),
    ("qwait", 5, "d", lambda t, r: r.longest_queue_wait),
    ("carrier", 7, "s", lambda t, r: "{}@{}".format(r.carrier_most, r.carrier_most_id)),
    ("seeds", 5, "d", lambda t, r: r.seed_overwrites),
    ("reads", 5, "d", lambda t, r: r.read_delays),
]


def format_row(traffic, result):
    cells = []
    for _, width, form, value in COLUMNS:
        align = "<" if width < 0 else ">"
        cells.append("{:{}{}{}}".format(value(traffic, result), align, abs(width), form))
    return " ".join(cells)


def format_header():
    return " ".join("{:{}{}}".format(name, "<" if width < 0 else ">", abs(width))
                    for name, width, _, _ in COLUMNS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="run names (default: all)")
    parser.add_argument("--rule", choices=RULES, help="one issue rule (default: both)")
    parser.add_argument("--present", action="store_true", help="no backlog store")
    parser.add_argument("--store", type=int, default=DEFAULT_STORE, help="backlog store entries")
    parser.add_argument("--trace", help="folder for trace files")
    args = parser.parse_args()
    print(format_header())
    for name, build in RUNS.items():
        if args.runs and name not in args.runs:
            continue
        traffic = build()
        for rule in [args.rule] if args.rule else RULES:
            trace = [] if args.trace else None
            result = run(traffic, rule, None if args.present else args.store, trace)
            print(format_row(traffic, result), flush=True)
            if trace is not None:
                os.makedirs(args.trace, exist_ok=True)
                label = "present" if args.present else "store"
                with open(os.path.join(args.trace, "{}_{}_{}.txt".format(name, rule, label)), "w") as out:
                    out.write("\n".join(trace) + "\n")


if __name__ == "__main__":
    main()
