"""Generate every testbench case into tests/cases/ with fixed seeds."""

import argparse
import bisect
import copy
import itertools
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from brx_model import (DELAY_PAIRS, PREROLL, REG_LLR_SCALE, REG_LMS_STEP, REG_LOOP_GAINS, REG_UW_LO,  # noqa: E402
                       BrxModel, CarrierEntry, Config, simulate)
from stimulus import CORE_NS, SMP_NS, Burst, CarrierStream, schedule  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"
PATTERN = 0x1FFF7BCF8E316209
TAIL_PAIRS = 72
FLUSH_CYCLES = 200
SETTLE = 4
PAUSE_LINES = 600

# Carriers faster than 2 Msym/s, at most two to a delay-line bank (carrier bits [4:3])
FAST_SPREAD = (0, 1, 8, 9, 16)
EDF_FAST = (7, 15, 23, 31)


# CASE BUILDING

class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.rng = np.random.default_rng(seed)
        self.config = Config(uw_pattern=PATTERN, run=True)
        self.streams = []
        self.notes = []
        self.pause = None
        self.flush = FLUSH_CYCLES
        self.checked = set()
        self.cut = set()
        self.ended = set()
        self.lost = []
        self.watch = []
        self.report = None
        self.rate_beyond = False
        self.writes = []
        self.outcomes = None
        self.base = None

    def carrier(self, number, period, samples, offset_ns=0.0, noise=3.0, enable=True, length=None):
        stream = CarrierStream(number, period, samples, offset_ns=offset_ns, noise=noise,
                               noise_seed=self.seed * 100 + number)
        self.streams.append(stream)
        self.config.carriers[number] = CarrierEntry(enable, length or 0, period)
        return stream

    def burst(self, stream, start, length, freq=None, phase=None, check=True, cut=False, ended=False,
              **extra):
        """Add a burst at sample position start (pair index * 2 + timing offset).

        A burst with check set is delivered whole by the model. One with cut set is
        delivered only when the stream runs without the case's soft reset. One with ended
        set is delivered in part, up to a record with last and err (a range error or a
        pairing loss).
        """
        if freq is None:
            freq = float(self.rng.uniform(-0.003, 0.003))
        if phase is None:
            phase = float(self.rng.uniform(0, 2 * math.pi))
        burst = Burst(start=start, length=length, freq=freq, phase=phase,
                      seed=int(self.rng.integers(1 << 30)), **extra)
        stream.bursts.append(burst)
        table = self.config.carriers[stream.number]
        assert table.length in (0, length), "one burst length per carrier"
        table.length = length
        if check:
            self.checked.add(id(burst))
        if cut:
            self.cut.add(id(burst))
        if ended:
            self.ended.add(id(burst))
        return burst

    def random_timing(self):
        return float(self.rng.uniform(0.05, 1.95))


def stream_samples(period_ns_symbol, end_ns, offset_ns=0.0):
    return int(math.ceil((end_ns - offset_ns) / (period_ns_symbol / 2))) + 2 * TAIL_PAIRS


def burst_times(stream, burst):
    sample_ns = stream.sample_ns
    first = stream.offset_ns + burst.positions[0] * sample_ns
    last = stream.offset_ns + burst.positions[-1] * sample_ns + 2 * sample_ns
    return first, last


def period_class(period):
    """Issue priority of a carrier: the octave of its symbol period, below 64, 128, 256 cycles or longer."""
    return min(3, max(0, period.bit_length() - 6))


def queue_estimate(lines, model):
    """Rough issue model: pop every 2 cycles, issue every 6, write-back 24 cycles after issue.

    Among the carriers' oldest entries whose carrier is free, the shortest period class
    issues, the oldest among equals.

    Returns per carrier the most entries ahead of one of its pairs and its longest wait in
    clk_core cycles, the deepest queue, the fullest input FIFO and the first clk_core cycle
    in which more than 16 words wait (None if never).
    """
    arrival = []
    for line, (valid, _) in enumerate(lines):
        if valid:
            arrival.append(int(math.ceil((line + 1) * SMP_NS / CORE_NS)) + 3)
    queued = dict(model.queued)
    rank = [period_class(entry.period) for entry in model.config.carriers]
    queue = []
    busy = {}
    ahead = {}
    wait = {}
    depth = 0
    fill = 0
    full = None
    time = 0
    last_pop = -2
    next_issue = 0
    position = 0
    while position < len(arrival) or queue:
        if not queue and arrival[position] > time:
            time = arrival[position]
        if time >= last_pop + 2 and position < len(arrival) and arrival[position] <= time:
            c = queued.get(position)
            if c is None or len(queue) < 16:
                if c is not None:
                    ahead[c] = max(ahead.get(c, 0), len(queue))
                    queue.append((c, time))
                    depth = max(depth, len(queue))
                position += 1
                last_pop = time
        arrived = bisect.bisect_right(arrival, time, lo=position)
        fill = max(fill, arrived - position)
        if full is None and arrived - position > 16:
            full = time
        if time >= next_issue:
            seen = set()
            best = None
            for k, (c, enqueued) in enumerate(queue):
                if c not in seen and busy.get(c, 0) <= time:
                    if best is None or rank[c] < rank[queue[best][0]]:
                        best = k
                seen.add(c)
            if best is not None:
                c, enqueued = queue.pop(best)
                wait[c] = max(wait.get(c, 0), time - enqueued)
                busy[c] = time + 24
                next_issue = time + 6
        time += 1
    return ahead, wait, depth, fill, full


def burst_load_peak(case, delayed):
    """Highest offered burst load in symbols per clk_core cycle, at nominal rates.

    A burst counts from its first pre-roll symbol to the end of its last symbol, at one
    symbol per period. With delayed set, each carrier's load is taken as its pairs leave
    the delay line, DELAY_PAIRS of its symbol periods after they arrive.
    """
    steps = []
    for stream in case.streams:
        if not case.config.carriers[stream.number].enable:
            continue
        rate = 1.0 / stream.period
        shift = DELAY_PAIRS * stream.period * CORE_NS if delayed else 0.0
        for burst in stream.bursts:
            begin = stream.offset_ns + (burst.start - 4.0) * stream.sample_ns + shift
            end = stream.offset_ns + (burst.start + 2.0 * burst.length) * stream.sample_ns + shift
            steps.append((begin, rate))
            steps.append((end, -rate))
    load = 0.0
    peak = 0.0
    for _, step in sorted(steps):
        load += step
        peak = max(peak, load)
    return peak


def check_rate(case):
    """The traffic statement's rate bound at the port. The load as the pairs leave the
    delay line is returned as a figure and is not bounded by the statement."""
    port = burst_load_peak(case, False)
    queue = burst_load_peak(case, True)
    if not case.rate_beyond:
        assert port <= 1.0 / 6 + 1e-9, (case.name, "port load", port * 6 * 20)
    return port, queue


def case_stream(case, number):
    return next(stream for stream in case.streams if stream.number == number)


def fmt_hex(value, digits):
    return format(value, "0{}X".format(digits))


def write_case(case):
    lines, placement, lateness = schedule(case.streams, case.config.uw_pattern, case.pause)
    lost_lines = []
    for key in case.lost:
        lost_lines.append(placement.pop(key))
        lines[lost_lines[-1]] = (0, 0)
    words = [word for valid, word in lines if valid]

    # Channelizer order check
    for stream in case.streams:
        assert lateness.get(stream.number, 0.0) <= stream.sample_ns + 1e-6, (case.name, stream.number)

    port_load, queue_load = check_rate(case)

    reset_at = None
    reset_line = None
    if case.pause is not None:
        before = [cycle for (c, n), cycle in placement.items()
                  if n * case_stream(case, c).sample_ns + case_stream(case, c).offset_ns < case.pause[0]]
        reset_line = max(before) + 1
        resume_line = min(cycle for cycle in placement.values() if cycle >= reset_line)
        assert resume_line - reset_line >= PAUSE_LINES, (reset_line, resume_line)
        reset_at = len(before)
    lines.extend([(0, 0)] * case.flush)

    # The expected records are those of the whole stream without a reset. A case with a
    # soft reset also checks what the model delivers after it.
    case.words = words
    model = simulate(case.config, words) if case.base is None else case.base()
    records = model.records
    after = None
    if reset_at is not None:
        after = simulate(case.config, words, reset_at=reset_at)
        case.before_reset = simulate(case.config, words[:reset_at]).counters.symbols

    # Bursts against records
    expected_bursts = []
    for stream in case.streams:
        for burst in stream.bursts:
            if id(burst) in case.checked:
                expected_bursts.append((stream, burst))
    delivered = {}
    for c in range(32):
        runs = []
        current = []
        for record in records[c]:
            current.append(record)
            if record.last:
                runs.append(current)
                current = []
        assert not current, (case.name, c, "burst without last flag")
        delivered[c] = runs
    per_carrier = {}
    for stream, burst in expected_bursts:
        per_carrier.setdefault(stream.number, []).append(burst)
    for c in range(32):
        wanted = per_carrier.get(c, [])
        got = delivered[c]
        assert len(got) == len(wanted), (case.name, c, len(got), len(wanted))
        for burst, run in zip(wanted, got):
            if id(burst) in case.ended:
                assert len(run) < burst.length and run[-1].err, (case.name, c, "burst not ended early")
                assert run[0].first and not any(r.err for r in run[:-1]), (case.name, c)
                continue
            assert len(run) == burst.length, (case.name, c, len(run), burst.length)
            assert run[0].first and not any(r.err for r in run), (case.name, c)
            hard = [(int(r.llr1 < 0) << 1) | int(r.llr0 < 0) for r in run]
            wrong = [k for k in range(SETTLE, burst.length) if hard[k] != burst.dibits[k]]
            assert not wrong, (case.name, c, wrong[:10])
        if after is not None:
            kept = [r.word() for burst, run in zip(wanted, got) if id(burst) not in case.cut for r in run]
            assert [r.word() for r in after.records[c]] == kept, (case.name, c, "after the reset")

    # Registers written during the stream: every outcome of every burst
    outcome_count = 1
    per_record = False
    if case.outcomes is not None:
        records, outcome_count, per_record = case.outcomes(case, lines)

    # Window from the first burst symbol to the end of the last one
    spans = [burst_times(stream, burst) for stream, burst in expected_bursts]
    window = int(round(max(s[1] for s in spans) - min(s[0] for s in spans))) if spans else 0

    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    regs = case.config.writes()
    banner = "// Generated by {} ({}), do not edit\n".format(COMMAND, case.name)
    with open(os.path.join(folder, "regs.hex"), "w") as out:
        out.write(banner)
        for address, data in regs:
            out.write(fmt_hex((1 << 39) | (address << 32) | data, 10) + "\n")
        out.write("FFFFFFFFFF\n")
    with open(os.path.join(folder, "smp.hex"), "w") as out:
        out.write(banner)
        for valid, word in lines:
            out.write(fmt_hex((valid << 24) | word, 7) + "\n")
        out.write("FFFFFFF\n")
    total = 0
    index = []
    with open(os.path.join(folder, "exp.hex"), "w") as out:
        out.write(banner)
        for c in range(32):
            index.append((total, len(records[c])))
            for record in records[c]:
                out.write(fmt_hex(record.word(), 6) + "\n")
            total += len(records[c])
    assert total < 1 << 16
    with open(os.path.join(folder, "index.hex"), "w") as out:
        out.write(banner)
        for start, count in index:
            out.write(fmt_hex((start << 16) | count, 8) + "\n")
        out.write(fmt_hex(window, 8) + "\n")
        out.write(fmt_hex(len(lines), 8) + "\n")
        if case.outcomes is not None:
            out.write(fmt_hex((int(per_record) << 16) | outcome_count, 8) + "\n")
    if case.writes:
        with open(os.path.join(folder, "writes.hex"), "w") as out:
            out.write(banner)
            for edge_ns, address, data in case.writes:
                slot = int(round(edge_ns * 16 / SMP_NS))
                out.write(fmt_hex((slot << 40) | (address << 32) | data, 18) + "\n")
            out.write("F" * 18 + "\n")

    ahead, wait, depth, fill, full = queue_estimate(lines, model)
    counters = model.counters
    text = [
        "Generated by `{}` (case {}, seed {}).".format(COMMAND, case.name, case.seed),
        "",
        case.summary.strip(),
        "",
    ]
    if case.report is not None:
        case.notes += case.report(model, placement)
    for (c, n), line in zip(case.lost, lost_lines):
        case.notes.append("Sample {} of carrier {} is left out of the stream (smp.hex line {} is idle).".format(
            n, c, line))
    text += case.notes
    if case.notes:
        text.append("")
    text.append("Carriers (number, symbol period in clk_core cycles, samples sent, time of sample 0,")
    text.append("noise rms per axis), their bursts (first symbol at a sample position, Lb, frequency")
    text.append("offset as a fraction of the symbol rate, symbol clock error) and the model's estimate")
    text.append("for each detection (phase, frequency, timing and phase seeds):")
    estimates = {}
    for est in model.estimates:
        estimates.setdefault(est.carrier, []).append(est)
    for stream in case.streams:
        entry = case.config.carriers[stream.number]
        text.append("  carrier {:2d}: period {}, {} samples, offset {:.1f} ns, noise {:.1f}{}".format(
            stream.number, stream.period, stream.samples, stream.offset_ns, stream.noise,
            "" if entry.enable else ", disabled"))
        for burst in stream.bursts:
            mark = ""
            if id(burst) not in case.checked:
                mark = " (not delivered)"
            elif id(burst) in case.ended:
                mark = " (ended early with err)"
            elif id(burst) in case.cut:
                mark = " (cut by the soft reset)"
            text.append("    burst at {:.3f}, Lb {}, freq {:+.5f}, drift {:g} ppm{}{}".format(
                burst.start, burst.length, burst.freq, burst.drift_ppm,
                ", timing profile" if burst.profile else "", mark))
        for est in estimates.get(stream.number, []):
            text.append("    estimate: phase {}, w {}, mu_seed {} (/256 sample), phase_seed {}".format(
                est.phase, est.w, est.mu_seed, est.phase_seed))
    text += [
        "",
        "Sizes: {} smp.hex lines (cycles of smp_clk, terminator excluded), {} accepted samples,".format(
            len(lines), len(words)),
        "{} records in exp.hex, {} register writes in regs.hex.".format(total, len(regs)),
        "Offered burst window: {} ns.".format(window),
        "Highest offered burst load at nominal rates: {:.2f} Msym/s at the port{},".format(
            port_load * 120.0, " (beyond the traffic statement)" if case.rate_beyond else ""),
        "{:.2f} Msym/s as the pairs leave the delay line.".format(queue_load * 120.0),
        "Counters after the run: BURSTS {}, SYMBOLS {}, DROPS {}, LATE_SEED {}, RANGE_ERR {}.".format(
            counters.bursts, counters.symbols, counters.drops, counters.late_seed, counters.range_err),
        "A rough issue model (one FIFO pop per 2 cycles, one issue per 6, write-back 24 cycles",
        "after issue) gives a deepest symbol queue of {} entries and at most {} words waiting".format(
            depth, fill),
        "in the input FIFO.",
    ]
    if case.outcomes is not None:
        text += [
            "",
            "{} register writes in writes.hex, each with the time of its frame's 40th rising".format(
                len(case.writes)),
            "spi_sck edge in sixteenths of an smp_clk cycle after the rise of smp.hex line 0.",
            "exp.hex lists {} outcomes of every burst, one after another, repeated where fewer".format(
                outcome_count),
            "differ. Each record must equal the same record of one of its burst's outcomes." if per_record
            else "differ. Each burst must equal one of its outcomes.",
        ]
    if full is not None:
        text.append("Without drops more than 16 words would wait from about smp.hex line {}.".format(
            int(full * CORE_NS / SMP_NS)))
    for c in case.watch:
        text.append("Carrier {}: up to {} entries ahead of one of its pairs, longest wait {} cycles.".format(
            c, ahead.get(c, 0), wait.get(c, 0)))
    if reset_line is not None:
        text += [
            "",
            "Soft reset: smp.hex lines {} to {} are idle, and the stream resumes where it stopped.".format(
                reset_line, resume_line - 1),
            "The soft reset (CTRL = 0x00000003, then CTRL = 0x00000002) is applied and released",
            "within that pause, or the bench holds the stream at line {} until the release.".format(reset_line),
            "{} samples precede the reset.".format(reset_at),
            "",
            "exp.hex and the counters above are those of the whole stream without the reset, so",
            "they list every burst, including the ones marked as cut by the soft reset. With the",
            "reset in the pause, the model delivers after it exactly the other bursts as listed,",
            "{} records in all, and each carrier's records are the last ones of its list.".format(
                sum(len(run) for run in after.records)),
            "Before the reset the model sends {} records, a prefix of the bursts in delivery.".format(
                case.before_reset),
            "Records still queued when the reset takes effect are lost, so SYMBOLS and BURSTS",
            "depend on where the reset falls.",
        ]
    with open(os.path.join(folder, "case.txt"), "w") as out:
        out.write("\n".join(text) + "\n")
    print("{:13s} {:7d} lines {:6d} records  window {} ns".format(case.name, len(lines), total, window))
    return model


# CASES

def workload():
    case = Case("workload", 101, """
Sustained load for the throughput figure: five carriers at 4 Msym/s (0, 1, 8, 9 and 16, at
most two in a delay-line bank), one burst of the longest length (4095 symbols) each, all
starting at the same instant, so 20 Msym/s of burst symbols are offered over the whole
window. The window in index.hex is Lb symbol periods.
Samples of the five carriers interleave at 40 Msamples/s.""")
    period = 30
    symbol_ns = period * CORE_NS
    start_ns = 12 * symbol_ns
    length = 4095
    end_ns = start_ns + length * symbol_ns
    for i, c in enumerate(FAST_SPREAD):
        offset = i * 25.0
        stream = case.carrier(c, period, stream_samples(symbol_ns, end_ns, offset), offset, noise=4.0)
        case.burst(stream, (start_ns - offset) / (symbol_ns / 2), length)
    return case


def mixed():
    case = Case("mixed", 102, """
Carriers at six rates from 64 ksym/s to 4 Msym/s with short bursts, several bursts per fast
carrier with short guard times, a disabled carrier that carries a burst (no records), and
non-default UW_THRESH and LLR_SCALE written through regs.hex.""")
    case.config.uw_thresh = 6
    case.config.llr_scale = 12
    end_ns = 1.74e6
    plan = [  # carrier, period, offset, bursts (first symbol, Lb, count, guard)
        (0, 1875, 0.0, (3, 40, 1, 0)),
        (1, 960, 310.0, (6, 48, 2, 9)),
        (3, 480, 95.0, (5, 60, 3, 12)),
        (7, 120, 45.0, (8, 120, 6, 20)),
        (12, 60, 70.0, (10, 200, 6, 30)),
        (20, 30, 15.0, (12, 400, 5, 10)),
        (31, 30, 130.0, (40, 150, 10, 40)),
    ]
    for number, period, offset, (first, length, count, guard) in plan:
        symbol_ns = period * CORE_NS
        stream = case.carrier(number, period, stream_samples(symbol_ns, end_ns, offset) - 2 * TAIL_PAIRS,
                              offset, noise=float(case.rng.choice([3.0, 6.0])))
        for b in range(count):
            start = 2 * (first + b * (length + guard)) + case.random_timing()
            case.burst(stream, start, length)
    disabled = case.carrier(25, 60, stream_samples(60 * CORE_NS, end_ns, 20.0) - 2 * TAIL_PAIRS, 20.0,
                            enable=False, length=100)
    case.burst(disabled, 2 * 10 + 0.5, 100, check=False)
    return case


def all32():
    case = Case("all32", 103, """
Every carrier at 625 ksym/s with aligned pair parity (the even samples of all 32 carriers
back to back, then all odd samples), a burst each, all unique words ending within one
symbol, so 32 detections meet the estimator together and 20 Msym/s of burst symbols are
offered. Design review case DR-2.""")
    period = 192
    symbol_ns = period * CORE_NS
    length = 120
    end_ns = (8 + length) * symbol_ns
    for c in range(32):
        stream = case.carrier(c, period, stream_samples(symbol_ns, end_ns), 0.0)
        case.burst(stream, 2 * 8 + case.random_timing(), length)
    return case


def three_fast():
    case = Case("three_fast", 104, """
Three carriers at 4 Msym/s among sixteen at 500 ksym/s, with bursts that are read out of
the delay line together and so offer 20 Msym/s to the symbol queue. The slow carriers share
sample instants in four groups of four, spread over their symbol period, so fast pairs queue
behind groups of slow ones. Design review case DR-2.""")
    slow_ns = 240 * CORE_NS
    fast_ns = 30 * CORE_NS
    end_ns = 8 * slow_ns + 75 * slow_ns
    for c in range(16):
        offset = 500.0 * (c // 4)
        stream = case.carrier(c + 8, 240, stream_samples(slow_ns, end_ns, offset), offset)
        case.burst(stream, 2 * 8 + case.random_timing(), 75)
    # Fast bursts start later by the difference of the delay-line latencies, so that
    # all bursts are read out of the delay line together.
    shift = DELAY_PAIRS * (slow_ns - fast_ns)
    case.watch = [1, 2, 30]
    for number, offset in ((1, 40.0), (2, 85.0), (30, 105.0)):
        stream = case.carrier(number, 30, stream_samples(fast_ns, end_ns + shift, offset), offset)
        start = (8 * slow_ns + shift - offset) / (fast_ns / 2) + case.random_timing()
        case.burst(stream, start, 590)
    return case


def one_group():
    case = Case("one_group", 121, """
Issue order: three carriers at 4 Msym/s among sixteen at 500 ksym/s that all share one
sample instant, with bursts that are read out of the delay line together and so offer
20 Msym/s to the symbol queue. The sixteen slow pairs enter the queue back to back once per
slow symbol. If they are issued ahead of the fast pairs that queue meanwhile, the three
fast carriers are left alone with a backlog that they can drain only in three slots of
four, and the input FIFO overflows. Design review case W-3.""")
    slow_ns = 240 * CORE_NS
    fast_ns = 30 * CORE_NS
    end_ns = 8 * slow_ns + 75 * slow_ns
    for c in range(16):
        stream = case.carrier(c + 8, 240, stream_samples(slow_ns, end_ns), 0.0)
        case.burst(stream, 2 * 8 + case.random_timing(), 75)
    shift = DELAY_PAIRS * (slow_ns - fast_ns)
    case.watch = [1, 2, 30]
    for number, offset in ((1, 40.0), (2, 85.0), (30, 105.0)):
        stream = case.carrier(number, 30, stream_samples(fast_ns, end_ns + shift, offset), offset)
        start = (8 * slow_ns + shift - offset) / (fast_ns / 2) + case.random_timing()
        case.burst(stream, start, 590)
    return case


def octave_edge():
    case = Case("octave_edge", 122, """
Issue order at the period class boundaries: three carriers at 4 Msym/s beside pairs of
carriers whose symbol periods sit just either side of 64, 128 and 256 cycles (63 and 65,
127 and 129, 255 and 257), 19.97 Msym/s in all. All but the fast carriers share one
sample instant, and all bursts are read out of the delay line together. The carriers of
each pair fall in neighbouring period classes, so the slightly slower one issues after
the other although their loads are nearly equal. Design review case W-3.""")
    slow_ns = 257 * CORE_NS
    span_ns = 60 * slow_ns
    plan = [  # carrier, period, offset
        (1, 30, 40.0), (2, 30, 85.0), (30, 30, 105.0),
        (5, 63, 0.0), (6, 65, 0.0), (11, 127, 0.0), (12, 129, 0.0),
        (17, 255, 0.0), (18, 255, 0.0), (23, 257, 0.0), (24, 257, 0.0), (25, 257, 0.0),
    ]
    case.watch = [1, 6, 12, 25]
    for number, period, offset in plan:
        symbol_ns = period * CORE_NS
        shift = DELAY_PAIRS * (slow_ns - symbol_ns)
        length = int(span_ns // symbol_ns)
        end_ns = 8 * slow_ns + span_ns + shift
        stream = case.carrier(number, period, stream_samples(symbol_ns, end_ns, offset), offset)
        start = (8 * slow_ns + shift - offset) / (symbol_ns / 2) + case.random_timing()
        case.burst(stream, start, length)
    return case


def edf():
    case = Case("edf", 105, """
Estimator order: 28 carriers at 64 ksym/s with slot-aligned bursts (same sample instants,
same burst timing) whose estimate requests are posted just before four 4 Msym/s bursts
whose unique words end together (carriers 7, 15, 23 and 31, one in each delay-line bank).
First-come service would make the fast seeds late, so the bursts are delivered only when
the estimator serves the earliest deadline first.
No LATE_SEED count may rise. Design review case DR-3.""")
    slow_ns = 1875 * CORE_NS
    slow_length = 33
    uw_start = 3
    # Slow requests post at the even sample after detection, one slow symbol after the end
    # of the slow unique word, spread over about 1.5 us by the fast samples. The fast unique
    # words end 1.8 us after the first of them.
    slow_request_ns = (uw_start + 31 + 1) * slow_ns
    end_ns = (uw_start + slow_length) * slow_ns
    for c in [c for c in range(32) if c not in EDF_FAST]:
        stream = case.carrier(c, 1875, stream_samples(slow_ns, end_ns), 0.0)
        case.burst(stream, 2 * uw_start + 0.1, slow_length, phase=float(case.rng.uniform(0, 6.28)))
    fast_ns = 30 * CORE_NS
    fast_length = 100
    for i, number in enumerate(EDF_FAST):
        offset = 30.0 + 25.0 * i
        uw_end_ns = slow_request_ns + 1800.0
        first_ns = uw_end_ns - 31 * fast_ns
        fast_end_ns = max(end_ns, first_ns + fast_length * fast_ns)
        stream = case.carrier(number, 30, stream_samples(fast_ns, fast_end_ns, offset), offset)
        case.burst(stream, (first_ns - offset) / (fast_ns / 2) + 0.1, fast_length)
    case.report = request_order
    return case


def request_order(model, placement):
    """Smp.hex lines at which the estimate requests are posted (even sample after detection)."""
    requests = sorted((placement[(c, 2 * (n + 1))], c) for c, _, n in model.detections)
    slow = [line for line, c in requests if c not in EDF_FAST]
    fast = [line for line, c in requests if c in EDF_FAST]
    return [
        "Estimate requests are posted at the carriers' even samples on smp.hex lines {} to {}".format(
            min(slow), max(slow)),
        "for the 28 slow carriers and {} to {} for the four fast ones.".format(min(fast), max(fast))]


def slip():
    case = Case("slip", 106, """
Timing range. Carrier 0 carries a burst whose symbol timing follows a half sine that moves
mu from about 0.8 across 1.0 to 1.2 and back inside the burst (design review case DR-6).
Carrier 1 carries a burst seeded near mu = 1.45 with a 30 ppm symbol clock error over 1000
symbols, so mu drifts past the seed range toward 1.51 and the burst must be delivered whole.""")
    period = 30
    symbol_ns = period * CORE_NS
    length = 1000
    end_ns = (10 + length) * symbol_ns
    stream = case.carrier(0, period, stream_samples(symbol_ns, end_ns), 0.0)
    excursion = 0.4
    case.burst(stream, 2 * 10 + 0.8, length,
               profile=lambda k: excursion * math.sin(math.pi * k / (length - 1)))
    stream = case.carrier(1, period, stream_samples(symbol_ns, end_ns, 60.0), 60.0)
    case.burst(stream, 2 * 10 + 1.45, length, drift_ppm=30.0)
    return case


def queue_wait():
    case = Case("queue_wait", 107, """
Queue wait: eighteen carriers at 1 Msym/s share one sample instant, so their burst pairs
enter the symbol queue back to back, and carrier 0 at 1.875 Msym/s is in the same period
class (64 to 127 cycles), so its pairs issue after the older ones of the cluster. Its even
samples come right behind a cluster once in every 960 cycles, and that pair then waits
behind six or more queued symbols, longer than one of its own symbol periods, so a
look-ahead read made at issue time would find the next pair already overwritten.
The offered load is 19.9 Msym/s.""")
    slow_ns = 120 * CORE_NS
    length = 80
    end_ns = (8 + length) * slow_ns
    for c in range(18):
        stream = case.carrier(c + 2, 120, stream_samples(slow_ns, end_ns), 0.0)
        case.burst(stream, 2 * 8 + case.random_timing(), length)
    case.watch = [0]
    fast_ns = 64 * CORE_NS
    offset = 390.0
    shift = DELAY_PAIRS * (slow_ns - fast_ns)
    stream = case.carrier(0, 64, stream_samples(fast_ns, end_ns + shift, offset), offset)
    start = (8 * slow_ns + shift - offset) / (fast_ns / 2) + case.random_timing()
    case.burst(stream, start, 150)
    return case


def back_to_back():
    case = Case("back_to_back", 108, """
Queue drain: five carriers at 4 Msym/s (0, 1, 8, 9 and 16), each with three bursts of 300
symbols separated by the minimum guard time of four symbols, all carriers in step, so the
queue fills at 20 Msym/s and may drain only in the guard times. Meant to run also with a slightly fast
smp_clk.""")
    period = 30
    symbol_ns = period * CORE_NS
    length = 300
    guard = 4
    first = 10
    end_ns = (first + 3 * (length + guard)) * symbol_ns
    for i, c in enumerate(FAST_SPREAD):
        offset = 25.0 * i
        stream = case.carrier(c, period, stream_samples(symbol_ns, end_ns, offset), offset)
        timing = case.random_timing()
        for b in range(3):
            start_ns = (first + b * (length + guard)) * symbol_ns
            case.burst(stream, (start_ns - offset) / (symbol_ns / 2) + timing, length)
    return case


def uw_soft():
    case = Case("uw_soft", 109, """
Soft reset in the middle of a unique word. Carrier 0 (4 Msym/s) is half-way through a
unique word and carrier 5 (4 Msym/s) is delivering a burst when the stream pauses for the
soft reset. Neither may produce a record after the reset from that traffic: the detector
words are stale and the remaining half of the unique word never matches. Later bursts on
both carriers, and a burst on carrier 9 that starts soon after the reset, are delivered.
Design review case DR-4.""")
    period = 30
    symbol_ns = period * CORE_NS
    pause_start = 120 * symbol_ns
    case.pause = (pause_start, (PAUSE_LINES + 10) * SMP_NS)
    end_ns = pause_start + 360 * symbol_ns
    streams = {}
    for number, offset in ((0, 10.0), (5, 70.0), (9, 45.0)):
        streams[number] = case.carrier(number, period, stream_samples(symbol_ns, end_ns, offset), offset)

    def position(stream, ns):
        return (ns - stream.offset_ns) / (symbol_ns / 2)

    # Cut unique word and its burst
    s0 = streams[0]
    case.burst(s0, position(s0, pause_start - 16 * symbol_ns), 150, cut=True)
    case.burst(s0, position(s0, pause_start + 160 * symbol_ns), 150)
    # Burst in delivery across the reset
    s5 = streams[5]
    case.burst(s5, position(s5, 30 * symbol_ns), 150, cut=True)
    case.burst(s5, position(s5, pause_start + 200 * symbol_ns), 150)
    # Burst soon after the reset
    s9 = streams[9]
    case.burst(s9, position(s9, pause_start + 6 * symbol_ns) + 0.3, 150)
    return case


def overflow():
    case = Case("overflow", 110, """
Overload within the backlog store: six carriers at 4 Msym/s with bursts of 120 symbols that
are read out of the delay line together, so 24 Msym/s of burst symbols are offered against
the 20 Msym/s that the pipeline issues for about 30 us. The symbol queue fills and the
backlog, about 120 entries at its deepest, waits in the backlog store, which holds 2,048.
The core keeps taking words, so no sample is dropped and every burst is delivered whole.
Carriers 0, 5 and 10 send a second burst after the first ones have been read out, 12 Msym/s
in all. The overload is too short to fill the store, so the input FIFO overflow that this
case used to show is now shown by store_full.""")
    case.rate_beyond = True
    period = 30
    length = 120
    first = 8
    second = first + length + DELAY_PAIRS + 48
    for i, number in enumerate((0, 5, 10, 17, 22, 31)):
        again = i < 3
        pairs = (second if again else first) + length + 66
        stream = case.carrier(number, period, 2 * pairs, 20.0 * i)
        case.burst(stream, 2 * first + case.random_timing(), length)
        if again:
            case.burst(stream, 2 * second + case.random_timing(), length)
    return case


def short():
    case = Case("short", 111, """
Short clean case for runs that are repeated around resets: three carriers at 4 Msym/s, one
short burst each, whose unique word starts five symbols after the carrier's first sample.
Each carrier's samples end at most one pair after the pair whose arrival reads the burst's
last pair out of the delay line, and every burst is delivered whole. The first sample is on
line 0. Every carrier sends a multiple of four samples, so its sequence number runs on
without a break when the case is replayed right after itself.""")
    case.flush = 40
    start = 5
    for number, offset, length, timing in ((3, 0.0, 40, 0.3), (12, 40.0, 36, 1.3), (26, 85.0, 33, 0.8)):
        pairs = start + length + DELAY_PAIRS
        stream = case.carrier(number, 30, 2 * (pairs + pairs % 2), offset)
        case.burst(stream, 2 * start + timing, length)

    # The port may refuse the first words after a soft reset, which takes each carrier's
    # sample 0 here. The records must not change.
    def refused_start(model, placement):
        refused = 3
        again = simulate(case.config, case.words[refused:])
        assert again.counters.drops == 0
        assert [[r.word() for r in run] for run in again.records] == \
            [[r.word() for r in run] for run in model.records], "records change without sample 0"
        return ["The model gives the same records when the first {} words are refused.".format(refused)]

    case.report = refused_start
    return case



# TUNING REGISTERS WRITTEN DURING TRAFFIC
# A symbol issued within 30 clk_core cycles of a write taking effect may use either value,
# and later ones the new value (interface document, section Requests that meet). The issue
# time and the time at which a write takes effect are estimated from the sample line, so
# that window is widened by TUNE_MARGIN cycles on either side. Every burst starts from its
# own seed and the centre tap, so its outcomes depend only on its own symbols.

ISSUE_CYCLES = 15      # a sample line's rising edge to the issue of the entry that its arrival queues
EFFECT_CYCLES = 4      # the frame's 40th rising spi_sck edge to the register's new value
TUNE_MARGIN = 12
FRAME_NS = 4250.0      # 40th edge to 40th edge, frames back to back
REGISTER_FIELDS = {REG_LLR_SCALE: "llr_scale", REG_LMS_STEP: "lms_step", REG_LOOP_GAINS: "loop_gains"}


class TunedModel(BrxModel):
    """The model with the tuning registers chosen for each issued symbol."""

    def __init__(self, config, choose=None):
        super().__init__(config)
        self.choose = choose
        self.symbols = []            # (word position, carrier, seed flag) of each issue

    def issue(self, entry):
        position = self.pushed - 1
        if self.choose is not None:
            for name, value in self.choose(position, entry).items():
                setattr(self.config, name, value)
        self.symbols.append((position, entry.carrier, entry.seed))
        super().issue(entry)


def word_lines(lines):
    return [line for line, (valid, _) in enumerate(lines) if valid]


def split_bursts(records):
    runs = []
    for record in records:
        if record.first or not runs:
            runs.append([])
        runs[-1].append(record.word())
    return runs


def gather_outcomes(runs_per_outcome):
    """Per carrier, every burst's distinct outcomes, padded to one count, one burst after another."""
    count = 1
    bursts = {}
    for c in range(32):
        per_run = [split_bursts(model.records[c]) for model in runs_per_outcome]
        assert len({len(runs) for runs in per_run}) == 1, c
        bursts[c] = []
        for b in range(len(per_run[0])):
            distinct = []
            for runs in per_run:
                if runs[b] not in distinct:
                    distinct.append(runs[b])
            bursts[c].append(distinct)
            count = max(count, len(distinct))
    out = []
    for c in range(32):
        words = []
        for distinct in bursts[c]:
            for k in range(count):
                words += distinct[min(k, len(distinct) - 1)]
        out.append([RawRecord(word) for word in words])
    return out, count


class RawRecord:
    def __init__(self, value):
        self.value = value

    def word(self):
        return self.value


def register_outcomes(case, lines):
    """Outcomes when each write's register value is taken by any symbol in its window."""
    positions = word_lines(lines)
    base = TunedModel(copy.deepcopy(case.config))
    base.run(case.words)
    window = (30 + TUNE_MARGIN) * CORE_NS
    effects = [(edge_ns + EFFECT_CYCLES * CORE_NS, REGISTER_FIELDS[address], data)
               for edge_ns, address, data in case.writes]
    name = effects[0][1]
    assert all(e[1] == name for e in effects)
    start = getattr(case.config, name)

    # Bursts as lists of (word position, issue time), and the switch choices of each write
    bursts = []
    for position, c, seed in base.symbols:
        if seed:
            bursts.append([])
        bursts[-1].append((position, positions[position] * SMP_NS + ISSUE_CYCLES * CORE_NS))
    choices = []
    for symbols in bursts:
        times = [t for _, t in symbols]
        touching = {}
        for i, (effect, _, _) in enumerate(effects):
            if effect - window <= times[-1] and effect + window >= times[0]:
                low = next((j for j, t in enumerate(times) if t > effect - window), len(times))
                high = next((j for j, t in enumerate(times) if t > effect + window), len(times))
                touching[i] = list(range(low, high + 1))
        keys = sorted(touching)
        choices.append([dict(zip(keys, pick)) for pick in itertools.product(*(touching[i] for i in keys))])
    count = max(len(c) for c in choices)
    owner = {}
    for b, symbols in enumerate(bursts):
        for j, (position, t) in enumerate(symbols):
            owner[position] = (b, j, t)

    runs = []
    for k in range(count):
        def choose(position, entry, k=k):
            b, j, t = owner[position]
            picks = choices[b][min(k, len(choices[b]) - 1)]
            value = start
            for i, (effect, _, data) in enumerate(effects):
                if i in picks:
                    applied = j >= picks[i]
                else:
                    applied = t > effect
                if applied:
                    value = data
            return {name: value}
        model = TunedModel(copy.deepcopy(case.config), choose)
        model.run(case.words)
        runs.append(model)
    records, count = gather_outcomes(runs)
    return records, count, False


def constant_outcomes(case, lines):
    """Outcomes with every symbol at one of the values written, record by record."""
    runs = []
    name = REGISTER_FIELDS[case.writes[0][1]]
    values = sorted({getattr(case.config, name)} | {data for _, _, data in case.writes})
    for value in values:
        config = copy.deepcopy(case.config)
        setattr(config, name, value)
        runs.append(simulate(config, case.words))
    records, count = gather_outcomes(runs)
    return records, count, True


def tune_llr():
    case = Case("tune_llr", 131, """
LLR_SCALE written back to back during traffic, alternately 29 and 3 (3 in regs.hex), with
three bursts of 1000 symbols on one 4 Msym/s carrier. The frames leave 200 to 450 ns
between them at random, because frames that follow each other exactly every 4.25 us
would meet the 4 Msym/s symbols at one phase only. The scale changes no state, so every
record must equal the same record at one of the two scales.""")
    period = 30
    symbol_ns = period * CORE_NS
    length = 1000
    guard = 10
    first = 10
    end_ns = (first + 3 * (length + guard) + 2) * symbol_ns
    stream = case.carrier(4, period, stream_samples(symbol_ns, end_ns, 15.0), 15.0)
    for b in range(3):
        case.burst(stream, 2 * (first + b * (length + guard)) + case.random_timing(), length)
    case.config.llr_scale = 3
    span_ns = end_ns + DELAY_PAIRS * symbol_ns
    edge_ns = 5000.0
    while edge_ns < span_ns:
        case.writes.append((edge_ns, REG_LLR_SCALE, 3 if case.writes and case.writes[-1][2] == 29 else 29))
        edge_ns += FRAME_NS + float(case.rng.uniform(0.0, 250.0))
    case.outcomes = constant_outcomes
    return case


def tune_lms():
    case = Case("tune_lms", 132, """
LMS_STEP written once per burst while the burst is issued, alternately 12 and 5 (5 in
regs.hex), on one 1 Msym/s carrier with twelve bursts of 64 symbols. Each write's frame
ends near the issue of the burst's symbol 12, a little later from burst to burst, so that
the writes sweep the cycles of the tap updates.""")
    period = 120
    symbol_ns = period * CORE_NS
    length = 64
    guard = 12
    first = 8
    count = 12
    end_ns = (first + count * (length + guard) + 2) * symbol_ns
    stream = case.carrier(6, period, stream_samples(symbol_ns, end_ns, 35.0), 35.0)
    for b in range(count):
        case.burst(stream, 2 * (first + b * (length + guard)) + case.random_timing(), length)
    case.config.lms_step = 5

    # The writes follow the issue of each burst's symbol 12, which the model gives as a word
    # position.
    lines, _, _ = schedule(case.streams, PATTERN, case.pause)
    positions = word_lines(lines)
    words = [word for valid, word in lines if valid]
    probe = TunedModel(copy.deepcopy(case.config))
    probe.run(words)
    starts = [k for k, (_, _, seed) in enumerate(probe.symbols) if seed]
    for b, k in enumerate(starts):
        issue_ns = positions[probe.symbols[k + 14][0]] * SMP_NS + ISSUE_CYCLES * CORE_NS
        offset = 10.5 - 11 + 2 * b
        edge_ns = issue_ns + (offset - EFFECT_CYCLES) * CORE_NS
        case.writes.append((edge_ns, REG_LMS_STEP, 12 if b % 2 == 0 else 5))
    case.outcomes = register_outcomes
    return case


def tune_gains():
    case = Case("tune_gains", 133, """
LOOP_GAINS written during traffic, alternately 0x5761 and 0x7983 (the reset value), with a
random 515 to 1,200 clk_core cycles from one frame's 40th rising spi_sck edge to the
next (a frame with its 200 ns gap takes 510), on one 4 Msym/s carrier with twenty bursts
of 48 symbols.""")
    period = 30
    symbol_ns = period * CORE_NS
    length = 48
    guard = 8
    first = 10
    count = 20
    end_ns = (first + count * (length + guard) + 2) * symbol_ns
    stream = case.carrier(9, period, stream_samples(symbol_ns, end_ns, 55.0), 55.0)
    for b in range(count):
        case.burst(stream, 2 * (first + b * (length + guard)) + case.random_timing(), length)
    edge_ns = (first + DELAY_PAIRS) * symbol_ns
    stop_ns = end_ns + DELAY_PAIRS * symbol_ns
    k = 0
    while edge_ns < stop_ns:
        case.writes.append((edge_ns, REG_LOOP_GAINS, 0x5761 if k % 2 == 0 else 0x7983))
        edge_ns += int(case.rng.integers(515, 1201)) * CORE_NS
        k += 1
    case.outcomes = register_outcomes
    return case


UW_CHAIN = 8


def uw_run(case, words, late):
    """Each round's estimates under the pattern before its write, or after it (late)."""
    config = copy.deepcopy(case.config)
    model = BrxModel(config)
    model.posted = []               # word positions of the estimate requests
    round_number = 0
    for position, word in enumerate(words):
        before = len(model.estimates)
        model.push(word)
        if len(model.estimates) > before:
            model.posted.append(position)
        if round_number < len(case.patterns):
            done = len(model.detections) if late else len(model.estimates)
            if done >= UW_CHAIN * (round_number + 1):
                assert len(model.detections) == UW_CHAIN * (round_number + 1)
                assert len(model.estimates) == UW_CHAIN * (round_number + int(not late))
                config.uw_pattern = case.patterns[round_number]
                round_number += 1
    return model


def uw_outcomes(case, lines):
    records, count = gather_outcomes([uw_run(case, case.words, late) for late in (False, True)])
    return records, count, False


def tune_uw():
    case = Case("tune_uw", 134, """
UW_LO written with every bit flipped in the middle of a chain of eight estimates: eight
carriers at 500 ksym/s whose unique words end together on the same sample, in four rounds. The bursts of
every other round carry the flipped word, and the write in each chain flips it, 30 cycles
later in the chain from round to round, so that the writes fall at every point of an
estimate. Each burst must equal the one seeded by the pattern before the write or by the
pattern after it.""")
    period = 240
    symbol_ns = period * CORE_NS
    length = 40
    first = 8
    rounds = 4
    spacing = length + DELAY_PAIRS
    end_ns = (first + rounds * spacing + 4) * symbol_ns
    flipped = PATTERN ^ 0xFFFFFFFF
    case.patterns = [flipped if r % 2 == 0 else PATTERN for r in range(rounds)]
    numbers = [2, 6, 11, 13, 19, 20, 26, 29]
    timing = case.random_timing()
    for c in numbers:
        stream = case.carrier(c, period, stream_samples(symbol_ns, end_ns), 0.0)
        for r in range(rounds):
            case.burst(stream, 2 * (first + r * spacing) + timing, length,
                       pattern=flipped if r % 2 else None)

    # Requests are posted with the even sample after the detection. The first estimate
    # starts within about 65 cycles, and each takes about 119, with its word reads from
    # its 2nd to its 66th cycle. The writes fall from the fifth estimate's 20th cycle on.
    lines, _, _ = schedule(case.streams, PATTERN, case.pause)
    positions = word_lines(lines)
    words = [word for valid, word in lines if valid]
    model = uw_run(case, words, False)
    posted = [positions[position] * SMP_NS for position in model.posted]
    for r in range(rounds):
        start_ns = min(posted[UW_CHAIN * r:UW_CHAIN * (r + 1)]) + (ISSUE_CYCLES + 50) * CORE_NS
        effect_ns = start_ns + (4 * 119 + 20 + 30 * r) * CORE_NS
        case.writes.append((effect_ns - EFFECT_CYCLES * CORE_NS, REG_UW_LO, case.patterns[r] & 0xFFFFFFFF))
    case.outcomes = uw_outcomes
    case.base = lambda: uw_run(case, case.words, False)
    return case


# TRAFFIC BOUNDS
# Cases at and just beyond the traffic statement's bounds on clock offset, arrival jitter
# and the seed deadline (design review W-4 to W-6). tb/run.sh gives each its clocks.

FULL_PERIOD = 192


def alternate_delay(delay_ns):
    return lambda n: delay_ns if (n // 2) % 2 == 0 else 0.0


def aligned_load(case, period, carriers, length, count=1, guard=4, delay_ns=0.0):
    symbol_ns = period * CORE_NS
    first = 8
    end_ns = (first + count * (length + guard)) * symbol_ns
    for c in range(carriers):
        stream = case.carrier(c, period, stream_samples(symbol_ns, end_ns), 0.0)
        if delay_ns:
            stream.jitter = alternate_delay(delay_ns)
        timing = case.random_timing()
        for b in range(count):
            case.burst(stream, 2 * (first + b * (length + guard)) + timing, length)
    return case


def full_bound():
    case = Case("full_bound", 121, """
Full aligned load at the traffic statement's bounds: 32 carriers at 625 ksym/s with aligned
pair parity, three bursts each of 154 symbols at the minimum guard time, so each stretch of
full load (two pre-roll symbols and Lb) lasts 249.6 us, within the 0.25 ms over which the
offered load may exceed one symbol per six clk_core cycles. Every other pair of every carrier
arrives 50 ns late (the jitter bound). Run with smp_clk 100 ppm fast and clk_core 100 ppm
slow. Every burst is delivered whole.""")
    return aligned_load(case, FULL_PERIOD, 32, 154, count=3, delay_ns=50.0)


def long_stretch():
    case = Case("long_stretch", 122, """
Beyond the clock bound: the aligned full load of full_bound with one burst of 520 symbols
per carrier (0.84 ms of full load) and no jitter, run with smp_clk 100 ppm fast and
clk_core 100 ppm slow. The backlog grows by 4 pairs per millisecond and passes what the
symbol queue and the input FIFO hold beyond the worst pattern after about 0.76 ms. The
backlog store takes those few pairs, so no sample is dropped and every burst is delivered
whole.""")
    return aligned_load(case, FULL_PERIOD, 32, 520)


def jitter_beyond():
    case = Case("jitter_beyond", 123, """
Beyond the jitter bound: the aligned full load of full_bound at nominal clocks, one burst of
200 symbols per carrier, with every other pair of every carrier 150 ns late. The late pairs
add about three pairs to the backlog, more than the symbol queue and the input FIFO hold
beyond the worst pattern. The backlog store takes them, so no sample is dropped and every
burst is delivered whole.""")
    return aligned_load(case, FULL_PERIOD, 32, 200, delay_ns=150.0)


def queue_full():
    case = Case("queue_full", 127, """
Beyond the rate bound: carriers 0 and 1 send their samples at 10 Msym/s (one symbol every
12 clk_core cycles) with aligned pair parity, while their table entries give the minimum
period of 30 cycles. A carrier issues again only after its write-back, so with entries of
these two carriers alone the issue loses slots and the symbol queue fills to all 16 entries.
The backlog beyond the queue, about 90 entries, waits in the backlog store, which holds
2,048, so no sample is dropped and both bursts are delivered whole.""")
    period = 12
    length = 100
    symbol_ns = period * CORE_NS
    end_ns = (8 + length + DELAY_PAIRS + 8) * symbol_ns
    for c in range(2):
        stream = case.carrier(c, period, stream_samples(symbol_ns, end_ns), 20.0 * c)
        case.burst(stream, 2 * 8 + case.random_timing(), length)
        case.config.carriers[c].period = FAST_PERIOD
    return case


def longest():
    case = Case("longest", 124, """
Longest bursts at full aligned load and nominal clocks: 16 carriers at 1.25 Msym/s with
aligned pair parity, one burst of 4095 symbols each, 3.28 ms of 20 Msym/s. Every burst is
delivered whole.""")
    return aligned_load(case, 96, 16, 4095)


SLOW_PERIOD = 1875
FAST_PERIOD = 30


def seed_group(case, fast, slow, clear_ns, length=300, guard=4):
    """Slow bursts of 33 symbols whose unique words end together, then five 4 Msym/s
    carriers with two bursts each at the minimum guard time.

    With clear_ns positive the first fast bursts start that long after the slow unique
    words end. With clear_ns negative the slow unique words end that long before the
    second fast bursts start.
    """
    slow_ns = SLOW_PERIOD * CORE_NS
    fast_ns = FAST_PERIOD * CORE_NS
    uw_start = 3
    slow_uw_end = (uw_start + 31) * slow_ns
    if clear_ns >= 0:
        first_ns = slow_uw_end + clear_ns + 2 * fast_ns
    else:
        first_ns = slow_uw_end - clear_ns + 2 * fast_ns - (length + guard) * fast_ns
    slow_end = (uw_start + 33) * slow_ns
    for c in slow:
        stream = case.carrier(c, SLOW_PERIOD, stream_samples(slow_ns, slow_end), 0.0)
        case.burst(stream, 2 * uw_start + 0.1, 33)
    fast_end = first_ns + 2 * (length + guard) * fast_ns
    for i, c in enumerate(fast):
        offset = 30.0 + 25.0 * i
        stream = case.carrier(c, FAST_PERIOD, stream_samples(fast_ns, fast_end, offset), offset)
        stream.jitter = alternate_delay(50.0)
        timing = case.random_timing()
        for b in range(2):
            start_ns = first_ns + b * (length + guard) * fast_ns
            case.burst(stream, (start_ns - offset) / (fast_ns / 2) + timing, length)
    case.report = request_times
    return case


def request_times(model, placement):
    requests = sorted((placement[(c, 2 * (n + 1))], c) for c, _, n in model.detections)
    return ["Estimate requests (smp.hex line, carrier): " + ", ".join(
        "{} {}".format(line, c) for line, c in requests)]


def seed_bound():
    case = Case("seed_bound", 125, """
Seed deadline at the traffic statement's bounds: 27 carriers at 64 ksym/s whose unique words
end together, and 50 us later five carriers at 4 Msym/s (0, 1, 8, 9 and 16, at most two in a
delay-line bank) start two bursts of 300 symbols each at the minimum guard time, with every
other pair 50 ns late. The second bursts' estimates run while the first bursts are read out
of the same banks. Run with smp_clk 100 ppm fast and clk_core 100 ppm slow. No seed may be
late and every burst is delivered whole.""")
    slow = [c for c in range(32) if c not in FAST_SPREAD]
    return seed_group(case, FAST_SPREAD, slow, 50000.0)


def seed_late():
    case = Case("seed_late", 126, """
Beyond the seed rules: five carriers at 4 Msym/s in one delay-line bank (0 to 4) send two
bursts each at the minimum guard time, and the unique words of 27 carriers at 64 ksym/s end
20.89 us before the second bursts start. The fast requests come just after the dispatch's
last full sweep before a slow estimate ends, so another slow estimate starts first, and
every fast estimate waits for the first bursts' pair reads in its bank. The last seed
comes late: LATE_SEED counts it, STATUS.late_seed sets and every record of that burst
carries err. The slow bursts' data overlap the fast bursts at the port, 21.7 Msym/s there.""")
    case.rate_beyond = True
    slow = [c for c in range(32) if c > 4]

    # The last estimate ends just after its seed pair arrives. Between 19.0 and 22.0 us,
    # run in 20 ns steps, only offsets from 20.878 to 20.905 us and from 21.876 to
    # 21.908 us give a late seed, one slow estimate apart. Recheck the offset after any
    # change to the issue order, the estimator, the backlog store or the burst timeline.
    return seed_group(case, (4, 3, 2, 1, 0), slow, -20891.0)


# UNIQUE WORD IN THE DATA AND TIMING AT THE DETECTOR'S LIMIT

def uw_in_data(case, lengths, timings, pattern):
    """One carrier at period 120 per length, a burst whose data ends in the unique word's
    dibits, then a normal burst 40 symbols after it. The timings keep the seed within
    half a sample of the detecting sample."""
    case.config.uw_pattern = pattern
    uw = [None] + [(pattern >> (2 * (31 - k))) & 3 for k in range(1, 32)]
    period = 120
    symbol_ns = period * CORE_NS
    first = 8
    for i, length in enumerate(lengths):
        offset = 35.0 * i
        end_ns = (first + 2 * length + 80) * symbol_ns
        stream = case.carrier(i, period, stream_samples(symbol_ns, end_ns, offset), offset, length=length)
        timing = timings[i]
        tail = {length - 32 + k: uw[k] for k in range(1, 32)}
        case.burst(stream, 2 * first + timing, length, data=tail)
        case.burst(stream, 2 * (first + length + 40) + timing, length)
    return case


def uw_in_data_a():
    case = Case("uw_in_data_a", 128, """
A unique word in a burst's own data. Carriers 0 to 2 (period 120) each carry a burst whose
last 31 dibit transitions (into symbols Lb - 31 to Lb - 1) are the unique word's u_1 to
u_31, for Lb of 68, 63 and 120, then a normal burst 40 symbols after its end. The word
in the data must neither take the carrier from the burst nor start a burst of its own.""")
    return uw_in_data(case, (68, 63, 120), (0.2, 0.35, 1.3), PATTERN)


def uw_in_data_b():
    case = Case("uw_in_data_b", 129, """
A unique word whose dibits repeat every 8 (u_k = u_(k+8)) and a burst of 40 symbols whose
data goes on with that period, so that the last 31 transitions at symbol 39 equal the word
again, 8 symbols after the word's own end. A normal burst follows 40 symbols later. The
burst found first is delivered whole and the match in its data starts nothing.""")
    rng = np.random.default_rng(129)
    period8 = [int(d) for d in rng.integers(0, 4, 8)]
    pattern = 0
    for k in range(1, 32):
        pattern |= period8[(k - 1) % 8] << (2 * (31 - k))
    case = uw_in_data(case, (40,), (1.2,), pattern)
    stream = case.streams[0]
    burst = stream.bursts[0]
    burst.data = {k: period8[(k - 1) % 8] for k in range(32, 40)}
    return case


def timing_late():
    case = Case("timing_late", 130, """
Timing at the detector's limit over the longest burst. Carrier 0 (4 Msym/s, Lb 4095) has
its symbol instants 0.4 sample before the even samples and a symbol clock 50 ppm slow,
so the instants move 0.41 sample later over the burst. The odd sample before the unique
word's last symbol matches first, and the seed moves the burst one pair later. Carrier 8
(4 Msym/s, Lb 4095) has its instants 0.3 sample before the even samples and a symbol
clock 50 ppm fast, so the moved burst's timing starts near -0.3 sample and ends near
-0.7. Both bursts are delivered whole.""")
    period = 30
    symbol_ns = period * CORE_NS
    length = 4095
    first = 40
    end_ns = (first + length + 10) * symbol_ns
    for number, offset, early, ppm in ((0, 0.0, 0.4, 50.0), (8, 25.0, 0.3, -50.0)):
        stream = case.carrier(number, period, stream_samples(symbol_ns, end_ns, offset), offset,
                              noise=0.0)
        # unique-word symbol 31 lies `early` samples before the even sample of its pair
        start = 2 * (first + 31) - early - 62 * (1 + ppm * 1e-6)
        case.burst(stream, start, length, freq=0.001, drift_ppm=ppm)
    return case


def tail_case(case, gap_ns):
    """Carrier 24 at 1.875 Msym/s ends a burst, and gap_ns later five 4 Msym/s bursts start."""
    slow_ns = 64 * CORE_NS
    fast_ns = 30 * CORE_NS
    length = 400
    slow_end_ns = (40 + 130) * slow_ns
    fast_start_ns = slow_end_ns + gap_ns
    end_ns = fast_start_ns + (length + 2) * fast_ns
    slow = case.carrier(24, 64, stream_samples(slow_ns, end_ns), 0.0)
    case.burst(slow, 2 * 40 + 0.05, 130)
    for i, c in enumerate(FAST_SPREAD):
        offset = 25.0 * i
        stream = case.carrier(c, 30, stream_samples(fast_ns, end_ns, offset), offset)
        case.burst(stream, (fast_start_ns - offset) / (fast_ns / 2) + 4.0 + case.random_timing(), length)
    return case


def tail_bound():
    case = Case("tail_bound", 128, """
A slower burst handed over to faster ones after its last pair has left the delay line:
carrier 24 at 1.875 Msym/s sends a burst of 130 symbols, and five carriers at 4 Msym/s (0,
1, 8, 9 and 16) start bursts of 400 symbols 18.2 us after its last symbol. The load is
20 Msym/s at the port and as the pairs leave the delay line. Every burst is delivered whole.""")
    return tail_case(case, DELAY_PAIRS * (64 - 30) * CORE_NS + 50.0)


def tail_beyond():
    case = Case("tail_beyond", 129, """
A slower burst handed over to faster ones within the traffic statement: as tail_bound, but
the five fast bursts start 0.25 us after the last symbol of carrier 24. The port carries
20 Msym/s at most, and carrier 24's last 34 pairs leave the delay line while the fast
bursts' pairs do, 21.9 Msym/s for about 18 us. exp.hex holds every record of every burst.
The backlog store takes the pairs that the symbol queue cannot. Without it (release 1.1)
the input FIFO overflows, and the drops end bursts with the error flag.""")
    return tail_case(case, 250.0)


# BACKLOG STORE
# Slower bursts handed over to a full load of faster ones, whose backlog the store behind
# the symbol queue must carry (design review, row B-3), and an overload beyond the store.

HANDOVER_PERIOD = 648      # 27 carriers at 185.2 ksym/s fill what five at 4 Msym/s leave of the port
STORE_ENTRIES = 2064       # backlog store and symbol queue


def store_backlog(case, model, placement):
    """Deepest backlog behind the issue with no limit on the queue.

    Each pair joins as its carrier's even sample is taken, and one pair issues every 6
    clk_core cycles while any waits. A burst's seed joins as an entry of its own with the
    burst's first pre-roll pair and leaves without an issue slot. Entries leave in arrival
    order here, but while no issue slot is lost the depth is the same in any order.
    Returns the deepest backlog in entries, the seeds among them and the smp.hex line
    where it is reached.
    """
    entries, leaves = backlog_entries(case, model, placement)
    deepest = (0, 0, 0)
    for k, (cycle, _) in enumerate(entries):
        gone = bisect.bisect_right(leaves, cycle)
        if k + 1 - gone > deepest[0]:
            seeds = sum(1 for _, seed in entries[gone:k + 1] if seed)
            deepest = (k + 1 - gone, seeds, int(cycle * CORE_NS / SMP_NS))
    return deepest


def backlog_entries(case, model, placement):
    """Each entry's clk_core cycle of arrival and seed flag, and its cycle of leaving, as
    store_backlog takes them."""
    lines = sorted(placement.values())
    taken = [0] * 32
    entries = []
    for position, c in model.queued:
        cycle = int(math.ceil((lines[position] + 1) * SMP_NS / CORE_NS)) + 3
        if taken[c] % (case.config.carriers[c].length + PREROLL) == 0:
            entries.append((cycle, True))
        entries.append((cycle, False))
        taken[c] += 1
    leaves = []
    last_issue = -6
    for cycle, seed in entries:
        head = leaves[-1] if leaves else cycle
        if seed:
            leave = max(cycle, head)
        else:
            leave = max(cycle, head, last_issue + 6)
            last_issue = leave
        leaves.append(leave)
    return entries, leaves


def backlog_at(case, model, placement, line):
    """Entries waiting behind the issue, as store_backlog takes them, when smp.hex line
    line is taken."""
    entries, leaves = backlog_entries(case, model, placement)
    cycle = int(math.ceil((line + 1) * SMP_NS / CORE_NS)) + 3
    arrived = bisect.bisect_right([arrival for arrival, _ in entries], cycle)
    return arrived - bisect.bisect_right(leaves, cycle)


def backlog_report(case):
    def report(model, placement):
        entries, seeds, line = store_backlog(case, model, placement)
        return [
            "With one issue per 6 clk_core cycles, no issue slot lost and no limit on the queue, the",
            "backlog behind the issue is deepest near smp.hex line {}: {} entries, {} pairs and {} seeds.".format(
                line, entries, entries - seeds, seeds),
            "The backlog store and the symbol queue hold {:,} entries.".format(STORE_ENTRIES)]
    return report


def handover_case(case, fast_length, guard, count, fast=FAST_SPREAD, spare=()):
    """Carriers outside fast and spare at HANDOVER_PERIOD each send a burst that fills the
    delay line, all ending within half a symbol, and 0.25 us after the last of them the
    4 Msym/s carriers in fast start count bursts of fast_length at the given guard time,
    which holds the next burst's pre-roll.

    The slow carriers send until their last pairs have left the delay line, and the fast
    bursts go on beyond that, so every slow pair reaches the queue on top of the fast load.
    """
    slow_ns = HANDOVER_PERIOD * CORE_NS
    fast_ns = FAST_PERIOD * CORE_NS
    first = 4
    slow = [c for c in range(32) if c not in fast and c not in spare]
    assert 2 * len(slow) / slow_ns + 2 * len(fast) / fast_ns <= 1.0 / SMP_NS + 1e-12

    # Slow bursts, one sample instant every 100 ns
    timing = case.random_timing()
    slow_end_ns = 0.0
    slow_leave_ns = 0.0
    for k, c in enumerate(slow):
        offset = 100.0 * k
        stream = case.carrier(c, HANDOVER_PERIOD, 2 * (first + DELAY_PAIRS + DELAY_PAIRS + 4), offset)
        burst = case.burst(stream, 2 * first + timing, DELAY_PAIRS)
        slow_end_ns = max(slow_end_ns, offset + (burst.start + 2 * burst.length) * stream.sample_ns)
        last_pair = int(math.ceil(burst.start / 2)) + burst.length
        slow_leave_ns = max(slow_leave_ns, offset + 2 * (last_pair + DELAY_PAIRS) * stream.sample_ns)

    # Fast bursts from 0.25 us after the last slow symbol, each stream 8 symbols ahead
    fast_start_ns = slow_end_ns + 250.0
    fast_end_ns = fast_start_ns + (count * (fast_length + guard) - guard + PREROLL) * fast_ns
    assert fast_end_ns > slow_leave_ns + 2 * fast_ns, (fast_end_ns, slow_leave_ns)
    for i, c in enumerate(fast):
        offset = fast_start_ns - 8 * fast_ns + 25.0 * i
        stream = case.carrier(c, FAST_PERIOD, stream_samples(fast_ns, fast_end_ns, offset), offset)
        timing = case.random_timing()
        for b in range(count):
            start_ns = fast_start_ns + b * (fast_length + guard) * fast_ns
            case.burst(stream, (start_ns - offset) / (fast_ns / 2) + 2 * PREROLL + timing, fast_length)
    case.report = backlog_report(case)
    return case


def handover():
    case = Case("handover", 135, """
A full hand-over within the traffic statement: 27 carriers at 185.2 ksym/s (period 648, 5 Msym/s
together) each send a burst of 64 symbols, which fills the delay line, all ending within half
a symbol. 0.25 us after the last of them the five carriers at 4 Msym/s (0, 1, 8, 9 and 16)
start bursts of 1,400 symbols, which last until every slow pair has left the delay line. The
port carries 50 Msamples/s and at most 20 Msym/s of bursts, but as the pairs leave the delay
line the slow carriers' last 61 pairs each come on top of the fast load, 25 Msym/s for about
330 us. The backlog store carries that backlog, and every burst is delivered whole.""")
    return handover_case(case, 1400, 4, 1)


def handover_short():
    case = Case("handover_short", 136, """
The hand-over of handover with short fast bursts: the five carriers at 4 Msym/s send 32 bursts
of 40 symbols each at the minimum guard time of 4 symbols, 19.1 Msym/s. A burst's pairs wait
in the backlog store for up to about 65 us, while its carrier is re-armed 11 symbol periods
after its seed pair is queued and its next estimate is posted 14 symbol periods (3.5 us)
after it. Each burst's seed must therefore wait in the store with its pairs and not be
overwritten by the next one. Every burst is delivered whole.""")
    return handover_case(case, 40, 4, 32)


def store_full():
    case = Case("store_full", 137, """
Beyond the rate bound and beyond the backlog store: six carriers at 4 Msym/s (0, 5, 10, 17, 22
and 31) send bursts of 2,400 symbols that are read out of the delay line together, 24 Msym/s
against the 20 Msym/s that the pipeline issues. The backlog grows by one entry per 250 ns and
passes the 2,064 entries of the backlog store and the symbol queue after about 520 us. The
core then stops taking words, the input FIFO overflows, and every drop is counted, sets
STATUS.overflow and ends its carrier's burst with the error flag. Once the store has drained,
carriers 12 and 29 at 4 Msym/s send a burst of 120 symbols each, and these are delivered
whole. exp.hex holds the records that the model delivers with no sample lost.""")
    case.rate_beyond = True
    fast_ns = FAST_PERIOD * CORE_NS
    length = 2400
    first = 8
    for i, number in enumerate((0, 5, 10, 17, 22, 31)):
        stream = case.carrier(number, FAST_PERIOD, 2 * (first + length + DELAY_PAIRS + 2), 20.0 * i)
        case.burst(stream, 2 * first + case.random_timing(), length)

    # The backlog drains in at most 120 us after the last overloaded pair has left the
    # delay line, and the later bursts start about 125 us after the overloaded ones end.
    again = 120
    second = first + length + 500
    for i, number in enumerate((12, 29)):
        offset = (second - 8) * fast_ns + 20.0 * i
        stream = case.carrier(number, FAST_PERIOD, 2 * (8 + again + DELAY_PAIRS + 2), offset)
        case.burst(stream, 2 * 8 + case.random_timing(), again)
    case.report = backlog_report(case)
    return case


# HAND-OVERS INTO ONE_GROUP AND BURST ENDS ON A DEEP STORE
# Backlog store cases of design review rows S-1, S-2 and S-4.

GROUP_PERIOD = 240         # one_group's sixteen carriers at 500 ksym/s
GROUP_FAST = ((1, 40.0), (2, 85.0), (30, 105.0))


def group_handover(case, period, numbers, length=118, group_length=574, fast_length=2300, guard=4):
    """Carriers in numbers at period end bursts of length symbols within half a symbol, and
    as the last of them ends one_group's traffic starts: sixteen carriers at 500 ksym/s on
    one sample instant with one burst of group_length each, and three at 4 Msym/s with two
    bursts of fast_length at the given guard time, all read out of the delay line together.

    The handing-over carriers send until their last pairs have left the delay line, so
    those pairs reach the queue on top of the full load.
    """
    symbol_ns = period * CORE_NS
    group_ns = GROUP_PERIOD * CORE_NS
    fast_ns = FAST_PERIOD * CORE_NS
    lead = 8

    # Handing-over bursts, one sample instant every 100 ns
    timing = case.random_timing()
    handover_ns = 0.0
    streams = []
    for k, c in enumerate(numbers):
        stream = case.carrier(c, period, 0, 100.0 * k)
        burst = case.burst(stream, 2 * lead + timing, length)
        handover_ns = max(handover_ns, stream.offset_ns + (burst.start + 2 * burst.length) * stream.sample_ns)
        streams.append(stream)
    for stream in streams:
        stream.samples = stream_samples(symbol_ns, handover_ns, stream.offset_ns)

    # one_group, its first pre-roll symbols from the end of the last handing-over symbol
    group_offset = handover_ns - (lead - PREROLL) * group_ns
    group_end_ns = group_offset + (lead + group_length) * group_ns
    for c in range(16):
        stream = case.carrier(c + 8, GROUP_PERIOD, stream_samples(group_ns, group_end_ns, group_offset),
                              group_offset)
        case.burst(stream, 2 * lead + case.random_timing(), group_length)
    fast_start_ns = group_offset + lead * group_ns + DELAY_PAIRS * (group_ns - fast_ns)
    fast_end_ns = fast_start_ns + 2 * (fast_length + guard) * fast_ns
    for number, spacing in GROUP_FAST:
        offset = fast_start_ns - lead * fast_ns + spacing
        stream = case.carrier(number, FAST_PERIOD, stream_samples(fast_ns, fast_end_ns, offset), offset)
        timing = case.random_timing()
        for b in range(2):
            start_ns = fast_start_ns + b * (fast_length + guard) * fast_ns
            case.burst(stream, (start_ns - offset) / (fast_ns / 2) + timing, fast_length)
    case.report = backlog_report(case)
    return case


def handover_group():
    case = Case("handover_group", 138, """
The one_group pattern on a non-empty backlog store: carrier 24 at 250 ksym/s ends a burst of
118 symbols as one_group's traffic starts at the port, sixteen carriers at 500 ksym/s on one
sample instant (one burst of 574 symbols each) and three at 4 Msym/s (1, 2 and 30, two bursts
of 2,300 symbols at the minimum guard time), all read out of the delay line together at
20 Msym/s. Carrier 24's last 32 pairs leave the delay line on top of that load and go into
the store, and the one_group pattern then runs on a non-empty store for about 1.1 ms, with
the period-class rule of the issue at that depth. Carrier 24's entries are of a slower class
and wait until the load falls. Every burst is delivered whole. Design review case S-1.""")
    return group_handover(case, 480, [24])


def group_375k():
    case = Case("group_375k", 139, """
The hand-over of handover_group from thirteen carriers at 375 ksym/s (0, 3 to 7, 24 to 29
and 31, bursts of 118 symbols ending within half a symbol) into one_group's traffic. Their
last 16 pairs each leave the delay line on top of the full load, about 190 entries of
backlog, and the store stays non-empty for about 1.1 ms. Every burst is delivered whole.
Design review case S-1.""")
    numbers = [c for c in range(32) if c not in (number for number, _ in GROUP_FAST) and not 8 <= c < 24]
    return group_handover(case, 320, numbers)


KILL_PERIOD = 120          # 1 Msym/s
KILL_LENGTH = 100


def seed_kill():
    case = Case("seed_kill", 140, """
Seed entries against the kill flag. Carrier 16 at 1 Msym/s sends bursts of 100 symbols in
two pairs, each pair 40 symbols of guard apart and with opposite frequency offsets: the
first pair while 26 carriers at 185.2 ksym/s send their bursts of 64 symbols and the store
is empty, the second beside four carriers at 4 Msym/s (0, 1, 8 and 9, bursts of 1,400
symbols) that take over from them, while the slow carriers' last pairs fill the store. Each
second burst's seed entry comes after the first burst's last issue, which closes the
burst, and before the second burst's seed pair. It must reach word 1 of ST0 and ST1, so
that the second burst runs on its own seed. Carrier 24 at 1 Msym/s sends, beside the fast
carriers, a burst whose symbol timing runs away by 0.025 sample a symbol, so that it ends
with a range error, and a second burst 4 symbols after its last symbol. The second burst is
detected while the cut burst's last 31 pairs are still queued, and no record of the cut
burst may come after its err record. Every other burst is delivered whole. Design review
case S-2.""")
    handover_case(case, 1400, 4, 1, fast=(0, 1, 8, 9), spare=(16, 24))
    handover_ns = max(stream.offset_ns + (stream.bursts[0].start + 2 * stream.bursts[0].length) * stream.sample_ns
                      for stream in case.streams if stream.period == HANDOVER_PERIOD)
    symbol_ns = KILL_PERIOD * CORE_NS
    after = int(math.ceil(handover_ns / symbol_ns)) + PREROLL

    # Two pairs of bursts 40 symbols apart, before and after the hand-over
    starts = [6, 6 + KILL_LENGTH + 40, after, after + KILL_LENGTH + 40]
    end_ns = (starts[-1] + KILL_LENGTH) * symbol_ns
    stream = case.carrier(16, KILL_PERIOD, stream_samples(symbol_ns, end_ns, 30.0), 30.0)
    timing = case.random_timing()
    for k, start in enumerate(starts):
        case.burst(stream, 2 * start + timing, KILL_LENGTH, freq=0.0025 if k % 2 == 0 else -0.0025)

    # A range error, and the next burst 4 symbols after the cut burst's last symbol, which
    # its timing has moved 1.2 symbols late
    second = after + 10 + KILL_LENGTH + 6
    end_ns = (second + KILL_LENGTH) * symbol_ns
    stream = case.carrier(24, KILL_PERIOD, stream_samples(symbol_ns, end_ns, 70.0), 70.0)
    case.burst(stream, 2 * (after + 10) + 1.0, KILL_LENGTH, ended=True, profile=lambda k: 0.025 * k)
    case.burst(stream, 2 * second + case.random_timing(), KILL_LENGTH)

    report = backlog_report(case)

    def kill_report(model, placement):
        lines = report(model, placement)
        waiting = []
        for c, _, n in model.detections:
            if c == 16:
                line = placement[(c, 2 * (n + 1))]
                waiting.append("{} on line {}".format(backlog_at(case, model, placement, line), line))
        lines.append("Entries waiting as carrier 16's four estimate requests are posted: {}.".format(
            ", ".join(waiting)))
        records = model.records[24]
        cut = next(k for k, record in enumerate(records) if record.last)
        n = [n for c, _, n in model.detections if c == 24][1]
        line = placement[(24, 2 * (n + 1))]
        word_lines = sorted(placement.values())
        queued = sum(1 for position, c in model.queued if c == 24 and word_lines[position] <= line)
        lines.append("Carrier 24's first burst ends with err on its record {} (a range error). The next".format(cut))
        lines.append("burst's estimate request is posted on smp.hex line {}, with {} of the cut burst's".format(
            line, KILL_LENGTH + PREROLL - queued))
        lines.append("{} pairs still to be queued.".format(KILL_LENGTH + PREROLL))
        return lines

    case.report = kill_report
    return case


def pair_loss_deep():
    case = Case("pair_loss_deep", 141, """
Bursts cut by pairing losses while the backlog store is deep: the hand-over of handover, in
which one odd sample of carrier 8 and, 2 us later, one even sample of carrier 16 are left
out of the stream about 150 us after the fast bursts start, when the store holds several
hundred entries. Each loss counts once in DROPS and sets STATUS.overflow. The next record of
each of the two carriers has last and err, and every later entry of their bursts, most of
them in the store, is dropped without an issue slot. Every record of the other carriers
comes, in order.""")
    handover_case(case, 1400, 4, 1)

    # Each fast stream starts 8 symbols ahead of its burst
    fast_ns = FAST_PERIOD * CORE_NS
    for c, after_ns, phase in ((8, 150000.0, 1), (16, 152000.0, 0)):
        case.lost.append((c, 2 * int(round(8 + after_ns / fast_ns)) + phase))
        case.ended.add(id(case_stream(case, c).bursts[0]))
    report = backlog_report(case)

    def loss_report(model, placement):
        lines = report(model, placement)
        for c, n in case.lost:
            line = placement[(c, n + 1)]
            lines.append("Carrier {} loses its pairing on smp.hex line {}, with about {} entries waiting.".format(
                c, line, backlog_at(case, model, placement, line)))
        return lines

    case.report = loss_report
    return case


# A FULL LOAD THAT LASTS AFTER A HAND-OVER
# The backlog of a hand-over held through 1.5 ms of full load, against the bound on the time
# from the port word that queues a pair to its record (interface document, section Bursts as
# records).

LASTING_FIRST = 40         # carrier symbol of unique-word symbol 0, pre-roll from 38
LASTING_TAIL = 70          # symbols that a slower carrier sends after its burst
LASTING_SPACING = 70.0     # ns between the slower bursts' ends
LASTING_LENGTH = 2000
LASTING_BURSTS = 3
LATENCY_CYCLES = 11400


def handover_lasting():
    case = Case("handover_lasting", 142, """
A hand-over followed by a full load that lasts: 27 carriers at 185.2 ksym/s (period 648) send
one burst each of 48 to 100 symbols, with the pre-roll from carrier symbol 38 and the unique
word at symbols 40 to 71, and their last symbols end within the 2 us before the hand-over
instant E. Each sends 70 symbols after its burst. From 0.25 to 0.75 us after E the five
carriers at 4 Msym/s (0, 1, 8, 9 and 16) send three bursts of 2,000 symbols each at the
minimum guard time, so the full load lasts about 1.5 ms. The port carries 50 Msamples/s
during the hand-over, and the slower unique words end at least 80 us before the fast bursts
start. The slower carriers' last pairs leave the delay line on top of the full load, and
the backlog stays in the store until the load ends. Every record must still leave the east
port within 95 us (11,400 clk_core cycles) of the port word that queues its pair, and every
burst is delivered whole.""")
    slow_ns = HANDOVER_PERIOD * CORE_NS
    fast_ns = FAST_PERIOD * CORE_NS
    slow = [c for c in range(32) if c not in FAST_SPREAD]

    # Slower bursts, each ending LASTING_SPACING before the one ahead of it
    plan = []
    for k, c in enumerate(slow):
        length = int(case.rng.integers(48, 101))
        timing = float(case.rng.uniform(0.1, 1.4))
        plan.append((c, length, timing, (LASTING_FIRST + length + timing / 2) * slow_ns + LASTING_SPACING * k))
    handover_ns = math.ceil(max(span for *_, span in plan) / 1000.0) * 1000.0
    uw_end_ns = 0.0
    for c, length, timing, span in plan:
        offset = handover_ns - span
        stream = case.carrier(c, HANDOVER_PERIOD, 2 * (LASTING_FIRST + length + LASTING_TAIL + 1), offset)
        case.burst(stream, 2 * LASTING_FIRST + timing, length)
        uw_end_ns = max(uw_end_ns, offset + (LASTING_FIRST + 32 + timing / 2) * slow_ns)

    # Fast bursts from 0.25 us after E, each stream 8 symbols ahead
    fast_start_ns = handover_ns + 250.0
    assert fast_start_ns - uw_end_ns >= 80000.0, fast_start_ns - uw_end_ns
    fast_end_ns = fast_start_ns + (LASTING_BURSTS * (LASTING_LENGTH + 4) - 4 + PREROLL) * fast_ns
    for i, c in enumerate(FAST_SPREAD):
        offset = fast_start_ns - 8 * fast_ns + 25.0 * i
        stream = case.carrier(c, FAST_PERIOD, stream_samples(fast_ns, fast_end_ns, offset), offset)
        timing = case.random_timing()
        for b in range(LASTING_BURSTS):
            start_ns = fast_start_ns + b * (LASTING_LENGTH + 4) * fast_ns
            case.burst(stream, (start_ns - offset) / (fast_ns / 2) + 2 * PREROLL + timing, LASTING_LENGTH)

    report = backlog_report(case)

    def lasting_report(model, placement):
        lines = report(model, placement)
        lines.append("The hand-over instant E is {:.1f} ns after smp.hex line 0, and the slower unique".format(
            handover_ns))
        lines.append("words end {:.1f} us before the fast bursts start.".format((fast_start_ns - uw_end_ns) / 1000.0))
        lines += latency_report(case)
        return lines

    case.report = lasting_report
    return case


def latency_report(case):
    """Longest wait from the rising smp_clk edge of the word that queues a pair to the pair's
    issue, in the project's queue model with the specification's issue rule."""
    from backlog import run, traffic_from_case

    traffic = traffic_from_case(case)
    issues = []
    run(traffic, "class", STORE_ENTRIES - 16, issues=issues)
    word_lines = [line for line, (valid, _) in enumerate(traffic.lines) if valid]
    queued = sorted(traffic.departures)
    longest = {}
    for cycle, c, order in issues:
        wait = int(math.floor(cycle - word_lines[queued[order]] * SMP_NS / CORE_NS))
        slower = case.config.carriers[c].period != FAST_PERIOD
        longest[slower] = max(longest.get(slower, (0, 0)), (wait, c))
    text = ["In the project's queue model (model/backlog.py) the longest wait from the rising smp_clk"]
    text.append("edge of the word that queues a pair to the pair's issue is {} cycles (carrier {}) for".format(
        *longest[False]))
    text.append("the fast carriers and {} cycles (carrier {}) for the slower ones, against {:,} cycles".format(
        *longest[True], LATENCY_CYCLES))
    text.append("to the record at the east port.")
    return text


BUILDERS = [workload, mixed, all32, three_fast, edf, slip, queue_wait, back_to_back, uw_soft, overflow,
            short]
BUILDERS += [one_group, octave_edge]
BUILDERS += [full_bound, long_stretch, jitter_beyond, longest, seed_bound, seed_late]
BUILDERS += [queue_full]
BUILDERS += [tail_bound, tail_beyond]
BUILDERS += [uw_in_data_a, uw_in_data_b, timing_late]
BUILDERS += [tune_llr, tune_lms, tune_gains, tune_uw]
BUILDERS += [handover, handover_short, store_full]
BUILDERS += [handover_group, group_375k, seed_kill, pair_loss_deep]
BUILDERS += [handover_lasting]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()
    for builder in BUILDERS:
        if args.cases and builder.__name__ not in args.cases:
            continue
        write_case(builder())


if __name__ == "__main__":
    main()
