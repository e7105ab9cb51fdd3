"""Self-checks of the reference model: arithmetic pieces, demodulation, seeds, loops, resets and cases."""

import math
import os
import re
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brx_model as bm  # noqa: E402
from gen_cases import CASES, PATTERN  # noqa: E402
from stimulus import Burst, CarrierStream, schedule  # noqa: E402

SETTLE = 4


def single_burst(freq, phase, timing, noise, length=300, seed=1, drift_ppm=0.0, profile=None,
                 lead=40):
    config = bm.Config(uw_pattern=PATTERN, run=True)
    config.carriers[0] = bm.CarrierEntry(True, length, 30)
    burst = Burst(start=2 * lead + timing, length=length, freq=freq, phase=phase, seed=seed,
                  drift_ppm=drift_ppm, profile=profile)
    stream = CarrierStream(0, 30, 2 * (lead + length + 80), noise=noise, noise_seed=seed + 1000,
                           bursts=[burst])
    model = bm.simulate(config, stream.words(PATTERN), trace=True)
    return model, burst


def hard(record):
    return (int(record.llr1 < 0) << 1) | int(record.llr0 < 0)


def wrap_timing(value):
    return (value + 1.0) % 2.0 - 1.0


def random_bursts(count, seed):
    rng = np.random.default_rng(seed)
    return [(float(rng.uniform(-0.003, 0.003)), float(rng.uniform(0, 2 * math.pi)),
             float(rng.uniform(0, 2))) for _ in range(count)]


# ARITHMETIC

def test_cordic_angle_and_gain():
    rng = np.random.default_rng(3)
    for _ in range(200):
        x, y = (int(v) for v in rng.integers(-100000, 100000, 2))
        angle, magnitude = bm.cordic(x, y)
        true = math.atan2(y, x) * 65536 / (2 * math.pi) % 65536
        assert abs((angle - true + 32768) % 65536 - 32768) <= 4
        assert magnitude == pytest.approx(1.64676 * math.hypot(x, y), rel=2e-3, abs=24)


def test_nco_table_quadrants():
    assert bm.SINE[0] == 2 and bm.SINE[255] == 511 and bm.COSINE[0] == 511
    for ph in range(0, 65536, 97):
        c, s = bm.nco(ph)
        centre = ((ph >> 6) + 0.5) * 2 * math.pi / 1024
        assert abs(c - 511 * math.cos(centre)) <= 1 and abs(s - 511 * math.sin(centre)) <= 1


def test_farrow_interpolates_cubic():
    def curve(t):
        return 10 * t ** 3 - 20 * t + 5

    samples = [curve(t) for t in (-1, 0, 1, 2)]
    for f in range(0, 256, 15):
        y = bm.farrow(*samples, f)
        assert y == pytest.approx(6 * 171 / 256 * curve(f / 256), abs=3)


def test_record_layout():
    record = bm.Record(carrier=21, first=True, last=False, err=True, llr0=-3, llr1=7, index=300)
    beat0, beat1 = record.beats()
    assert beat0 == (21 << 7) | (1 << 6) | (1 << 4) | 0xD
    assert beat1 == (7 << 8) | 44
    assert record.word() == (beat0 << 12) | beat1


def test_state_word_layout():
    state = bm.LiveState(phi=0x1234, freq=-2, mu=-1, drift=5, h2=(1, -1), h1=(2, -2),
                         err=(-1, 3), dec=(1, 0), ptr=2)
    assert state.st0() == (0x1234 << 48) | (0xFFFE << 32) | (0x3FFFF << 14) | 5
    assert state.st1() == (0x01FF02FE << 32) | (0xFFF << 20) | (3 << 8) | (1 << 7) | (2 << 4)


def test_register_writes_round_trip():
    config = bm.Config(uw_pattern=PATTERN, uw_thresh=6, llr_scale=12, run=True)
    config.carriers[9] = bm.CarrierEntry(True, 4095, 1875)
    copy = bm.Config()
    for address, data in config.writes():
        copy.write(address, data)
    assert copy == config


# DEMODULATION

@pytest.mark.parametrize("noise", [0.0, 8.0])
def test_decisions_match_dibits(noise):
    for trial, (freq, phase, timing) in enumerate(random_bursts(10, 21)):
        model, burst = single_burst(freq, phase, timing, noise, seed=trial + 1)
        records = model.records[0]
        assert len(records) == burst.length
        assert records[0].first and records[-1].last and not any(r.err for r in records)
        assert [r.index for r in records] == [k & 255 for k in range(burst.length)]
        wrong = [k for k in range(SETTLE, burst.length) if hard(records[k]) != burst.dibits[k]]
        assert not wrong, (trial, freq, timing, wrong)


def test_seed_close_to_truth():
    for trial, (freq, phase, timing) in enumerate(random_bursts(12, 22)):
        model, _ = single_burst(freq, phase, timing, 4.0, length=120, seed=trial + 40)
        estimate = model.estimates[0]
        assert abs(estimate.w - freq * 65536) < 700
        assert abs(wrap_timing(estimate.mu_seed / 256 - timing)) < 0.3
        # Unique-word symbols land near the diagonal after the seeded derotation
        uw = [t.z for t in model.pipeline.trace[2:6]]
        offsets = [math.atan2(z[1], z[0]) % (math.pi / 2) - math.pi / 4 for z in uw]
        assert abs(math.degrees(sum(offsets) / len(offsets))) < 30


def test_loops_converge_and_stay_in_range():
    for trial, (freq, phase, timing) in enumerate(random_bursts(6, 23)):
        model, burst = single_burst(freq, phase, timing, 6.0, length=600, seed=trial + 60)
        states = [t.state for t in model.pipeline.trace]
        assert all(bm.MU_LOW <= s.mu < bm.MU_HIGH for s in states)
        tail = states[-100:]
        assert abs(wrap_timing(np.mean([s.mu for s in tail]) / 65536 - timing)) < 0.15
        assert abs(np.mean([s.freq for s in tail]) - freq * 65536) < 60
        errors = [math.hypot(*t.z) for t in model.pipeline.trace[-100:]]
        assert np.mean(errors) == pytest.approx(362, rel=0.1)


def test_drift_tracked_over_long_burst():
    model, burst = single_burst(0.002, 1.0, 1.2, 4.0, length=2000, seed=77, drift_ppm=100.0)
    records = model.records[0]
    assert len(records) == 2000
    assert not [k for k in range(SETTLE, 2000) if hard(records[k]) != burst.dibits[k]]
    mu = [t.state.mu / 65536 for t in model.pipeline.trace]
    assert mu[-1] - mu[2] == pytest.approx(0.4, abs=0.1)


def test_timing_slip_across_one_sample():
    profile = lambda k: 0.4 * math.sin(math.pi * k / 599)  # noqa: E731
    model, burst = single_burst(-0.001, 2.0, 0.8, 4.0, length=600, seed=78, profile=profile)
    mu = [t.state.mu / 65536 for t in model.pipeline.trace]
    assert min(mu) < 0.9 and max(mu) > 1.1 and mu[-1] < 0.95
    records = model.records[0]
    assert not [k for k in range(SETTLE, 600) if hard(records[k]) != burst.dibits[k]]


def test_seed_follows_detecting_sample():
    # The symbol centre against the detecting sample, and the seed against the true timing
    # of the seed pair, which is the detecting pair or, for a moved burst, the next one.
    rng = np.random.default_rng(31)
    centre = []
    for trial in range(300):
        timing = float(rng.uniform(0, 2))
        noise = float(rng.choice([0.0, 3.0, 6.0]))
        model, burst = single_burst(float(rng.uniform(-0.003, 0.003)), float(rng.uniform(0, 2 * math.pi)),
                                    timing, noise, length=40, seed=trial + 500)
        (_, phase, n_end), = model.detections
        estimate = model.estimates[0]
        symbol31 = burst.positions[31]
        centre.append(symbol31 - (2 * n_end + phase))
        truth = symbol31 - 2 * (n_end + estimate.moved)
        assert estimate.moved == (estimate.phase == 1 and estimate.t >= 128)
        assert -0.5 <= truth < 1.5
        assert abs(estimate.mu_seed / 256 - truth) < 0.1
        assert len(model.records[0]) == 40
    assert -0.3 < min(centre) < -0.2 and 0.7 < max(centre) < 0.8


def test_unique_word_in_data_is_ignored():
    config = bm.Config(uw_pattern=PATTERN, run=True)
    config.carriers[0] = bm.CarrierEntry(True, 68, 30)
    uw = bm.uw_dibits(PATTERN)
    first = Burst(start=2 * 10 + 0.3, length=68, seed=13, data={68 - 32 + k: uw[k] for k in range(1, 32)})
    second = Burst(start=2 * 120 + 0.3, length=68, seed=14)
    words = CarrierStream(0, 30, 2 * 260, noise=2.0, bursts=[first, second]).words(PATTERN)
    model = bm.simulate(config, words)
    assert [n for _, _, n in model.detections] == [41, 151]
    runs = [r for r in model.records[0]]
    assert len(runs) == 136 and runs[67].last and runs[68].first and runs[-1].last
    assert not any(r.err for r in runs)


def test_range_error_ends_burst():
    profile = lambda k: 0.01 * k  # noqa: E731
    model, _ = single_burst(0.0, 0.5, 1.6, 2.0, length=300, seed=79, profile=profile)
    records = model.records[0]
    assert model.counters.range_err == 1
    assert records[-1].last and records[-1].err and len(records) < 300
    assert not any(r.err for r in records[:-1])


# DETECTOR AND RESETS

def test_soft_reset_inside_unique_word_gives_no_match():
    config = bm.Config(uw_pattern=PATTERN, run=True)
    config.carriers[0] = bm.CarrierEntry(True, 100, 30)
    burst = Burst(start=2 * 60 + 0.3, length=100, freq=0.001, phase=0.4, seed=5)
    words = CarrierStream(0, 30, 500, noise=2.0, bursts=[burst]).words(PATTERN)
    assert bm.simulate(config, words).detections == [(0, 0, 91)]
    model = bm.simulate(config, words, reset_at=2 * 76)
    assert model.detections == [] and model.records[0] == []


def test_no_match_before_69_samples():
    config = bm.Config(uw_pattern=PATTERN, run=True)
    config.carriers[0] = bm.CarrierEntry(True, 40, 30)
    early = Burst(start=2 * 1 + 0.2, length=40, seed=6)
    words = CarrierStream(0, 30, 400, noise=2.0, bursts=[early]).words(PATTERN)
    assert bm.simulate(config, words).detections == []
    late = Burst(start=2 * 3 + 0.2, length=40, seed=6)
    words = CarrierStream(0, 30, 400, noise=2.0, bursts=[late]).words(PATTERN)
    assert bm.simulate(config, words).detections == [(0, 0, 34)]


def test_disabled_carrier_and_run_bit():
    burst = Burst(start=2 * 10 + 0.5, length=50, seed=7)
    words = CarrierStream(0, 30, 400, noise=2.0, bursts=[burst]).words(PATTERN)
    config = bm.Config(uw_pattern=PATTERN, run=False)
    config.carriers[0] = bm.CarrierEntry(True, 50, 30)
    assert bm.simulate(config, words).detections == []
    config.run = True
    config.carriers[0].enable = False
    assert bm.simulate(config, words).detections == []


def test_pairing_loss_marks_burst():
    config = bm.Config(uw_pattern=PATTERN, run=True)
    config.carriers[0] = bm.CarrierEntry(True, 200, 30)
    burst = Burst(start=2 * 10 + 0.5, length=200, seed=8)
    words = CarrierStream(0, 30, 700, noise=2.0, bursts=[burst]).words(PATTERN)
    del words[301]
    model = bm.simulate(config, words)
    records = model.records[0]
    assert model.counters.drops == 1
    assert records[-1].last and records[-1].err and len(records) < 200


def test_rearm_counts_even_arrivals_past_a_lost_sample():
    config = bm.Config(uw_pattern=PATTERN, run=True)
    config.carriers[0] = bm.CarrierEntry(True, 100, 30)
    first = Burst(start=2 * 10 + 0.4, length=100, freq=0.001, phase=0.3, seed=11)
    second = Burst(start=2 * 170 + 0.4, length=100, freq=-0.002, phase=2.0, seed=12)
    words = CarrierStream(0, 30, 2 * 340, noise=2.0, bursts=[first, second]).words(PATTERN)
    clean = bm.simulate(config, words)
    assert [n for _, _, n in clean.detections] == [41, 201]

    # Lose the even sample of the re-arming arrival, 31 pairs before the read-out ends
    rearm_pair = 41 + 100 + 2
    del words[2 * rearm_pair]
    model = bm.simulate(config, words)
    assert model.counters.drops == 1
    assert [n for _, _, n in model.detections] == [41, 201]
    records = model.records[0]
    cut = next(k for k, r in enumerate(records) if r.last)
    assert records[cut].err and cut < 99
    burst = records[cut + 1:]
    assert len(burst) == 100 and burst[0].first and burst[-1].last
    assert not any(r.err for r in burst)
    assert not [k for k in range(SETTLE, 100) if hard(burst[k]) != second.dibits[k]]


# GENERATED CASES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().splitlines() if not line.startswith("//")]


def load_case(name):
    folder = os.path.join(CASES, name)
    config = bm.Config()
    for value in read_hex(os.path.join(folder, "regs.hex"))[:-1]:
        config.write((value >> 32) & 127, value & 0xFFFFFFFF)
    lines = read_hex(os.path.join(folder, "smp.hex"))
    assert lines[-1] == 0xFFFFFFF
    words = [value & 0xFFFFFF for value in lines[:-1] if value >> 24 & 1]
    expected = read_hex(os.path.join(folder, "exp.hex"))
    index = read_hex(os.path.join(folder, "index.hex"))
    assert index[33] == len(lines) - 1
    per_carrier = [expected[(index[c] >> 16):(index[c] >> 16) + (index[c] & 0xFFFF)] for c in range(32)]
    with open(os.path.join(folder, "case.txt")) as handle:
        text = handle.read()
    return config, words, per_carrier, text


@pytest.mark.parametrize("name", ["queue_wait", "uw_soft", "overflow", "short", "uw_in_data_a", "uw_in_data_b"])
def test_case_files_reproduce(name):
    config, words, expected, _ = load_case(name)
    model = bm.simulate(config, words)
    assert model.counters.drops == 0
    for c in range(32):
        assert [r.word() for r in model.records[c]] == expected[c]


def test_soft_reset_case_keeps_the_later_bursts():
    config, words, expected, text = load_case("uw_soft")
    reset_at = int(re.search(r"(\d+) samples precede the reset", text).group(1))
    model = bm.simulate(config, words, reset_at=reset_at)
    for c in range(32):
        records = [r.word() for r in model.records[c]]
        assert records == expected[c][len(expected[c]) - len(records):]
    assert [len(model.records[c]) for c in (0, 5, 9)] == [150, 150, 150]
    assert [len(expected[c]) for c in (0, 5, 9)] == [300, 300, 150]


def test_short_case_fits_the_reset_runs():
    _, words, expected, _ = load_case("short")
    folder = os.path.join(CASES, "short")
    lines = read_hex(os.path.join(folder, "smp.hex"))[:-1]
    assert len(lines) < 1500 and lines[0] >> 24 & 1
    first = bm.split_sample(words[0])[2]
    sequence = [bm.split_sample(word)[3] for word in words if bm.split_sample(word)[2] == first]
    assert sequence[0] == 0 and sequence[-1] != 2
    for c in range(32):
        count = sum(1 for word in words if bm.split_sample(word)[2] == c)
        assert count % 4 == 0, (c, count)
    assert all(records and records[-1] & (1 << 17) for records in expected if records)


def test_schedule_keeps_channelizer_order():
    streams = [CarrierStream(c, 192, 64, offset_ns=0.0) for c in range(32)]
    lines, placement, lateness = schedule(streams, PATTERN)
    assert max(lateness.values()) < 800
    firsts = sorted(placement[(c, 0)] for c in range(32))
    assert firsts == list(range(32))


def test_rate_check_bounds_the_port_load():
    import gen_cases
    within = gen_cases.tail_beyond()
    port, queue = gen_cases.check_rate(within)
    assert port == pytest.approx(1.0 / 6)
    assert queue > 1.0 / 6
    over = gen_cases.seed_late()
    assert gen_cases.check_rate(over)[0] > 1.0 / 6
    over.rate_beyond = False
    with pytest.raises(AssertionError, match="port load"):
        gen_cases.check_rate(over)


def test_tuning_case_lists_both_scales():
    config, words, expected, _ = load_case("tune_llr")
    index = read_hex(os.path.join(CASES, "tune_llr", "index.hex"))
    assert index[34] == (1 << 16) | 2
    for outcome, scale in enumerate((3, 29)):
        config.llr_scale = scale
        model = bm.simulate(config, words)
        for c in range(32):
            bursts = [[]]
            for value in expected[c]:
                if value & (1 << 18) and bursts[-1]:
                    bursts.append([])
                bursts[-1].append(value)
            records = [r.word() for r in model.records[c]]
            assert [v for b in bursts[outcome::2] for v in b] == records


# BACKLOG STORE CASES

def backlog_line(text):
    found = re.search(r"deepest near smp\.hex line (\d+): (\d+) entries, (\d+) pairs and (\d+) seeds", text)
    return tuple(int(value) for value in found.groups())


@pytest.mark.parametrize("name", ["handover", "handover_short"])
def test_handover_within_the_statement(name):
    import gen_cases
    case = getattr(gen_cases, name)()
    port, queue = gen_cases.check_rate(case)
    assert port == pytest.approx(1.0 / 6)
    assert queue == pytest.approx(25.0 / 120)
    lines, placement, lateness = schedule(case.streams, PATTERN)
    assert all(lateness[stream.number] <= stream.sample_ns for stream in case.streams)
    fast = [stream for stream in case.streams if stream.period == gen_cases.FAST_PERIOD]
    assert sorted(stream.number for stream in fast) == sorted(gen_cases.FAST_SPREAD)
    assert len({stream.number >> 3 for stream in fast}) == 3


def test_handover_backlog_in_case_text():
    import gen_cases
    _, _, expected, text = load_case("handover")
    line, entries, pairs, seeds = backlog_line(text)
    assert 1500 < pairs < 27 * bm.DELAY_PAIRS and entries < gen_cases.STORE_ENTRIES
    case = gen_cases.handover()
    lines, placement, _ = schedule(case.streams, PATTERN)
    model = bm.simulate(case.config, [word for valid, word in lines if valid])
    assert gen_cases.store_backlog(case, model, placement) == (entries, seeds, line)
    assert model.counters.drops == 0
    for c in range(32):
        assert [r.word() for r in model.records[c]] == expected[c]


def test_handover_short_seeds_wait_in_the_backlog():
    import gen_cases
    config, words, expected, text = load_case("handover_short")
    _, entries, pairs, seeds = backlog_line(text)
    assert seeds > 0 and entries < gen_cases.STORE_ENTRIES
    for c in gen_cases.FAST_SPREAD:
        bursts = [value for value in expected[c] if value & (1 << 18)]
        assert len(bursts) == 32 and len(expected[c]) == 32 * 40

    # The next estimate is posted 14 symbol periods after a seed pair is queued, far less
    # than the issue takes to drain the deepest backlog.
    model = bm.simulate(config, words)
    detected = [n for c, _, n in model.detections if c == 0]
    assert [later - earlier for earlier, later in zip(detected, detected[1:])] == [44] * 31
    posted_after = detected[1] + 1 - (detected[0] - 31 - bm.PREROLL + bm.DELAY_PAIRS)
    assert posted_after == 14
    assert posted_after * gen_cases.FAST_PERIOD < pairs * 6


def test_store_full_passes_the_store():
    import gen_cases
    config, words, expected, text = load_case("store_full")
    entries = backlog_line(text)[1]
    assert entries > gen_cases.STORE_ENTRIES
    case = gen_cases.store_full()
    assert gen_cases.check_rate(case)[0] == pytest.approx(24.0 / 120)
    case.rate_beyond = False
    with pytest.raises(AssertionError, match="port load"):
        gen_cases.check_rate(case)
    model = bm.simulate(config, words)
    assert model.counters.drops == 0
    assert sum(1 for c in range(32) if expected[c]) == 8


def bursts_of(records):
    runs = [[]]
    for record in records:
        runs[-1].append(record)
        if record.last:
            runs.append([])
    return runs[:-1]


@pytest.mark.parametrize("name, period, count", [("handover_group", 480, 1), ("group_375k", 320, 13)])
def test_handover_group_spills_into_the_store(name, period, count):
    import gen_cases
    case = getattr(gen_cases, name)()
    port, queue = gen_cases.check_rate(case)
    assert port == pytest.approx(1.0 / 6)
    assert queue == pytest.approx(1.0 / 6 + count / period)
    assert sorted(s.number for s in case.streams if s.period == gen_cases.FAST_PERIOD) == [1, 2, 30]
    assert sorted(s.number for s in case.streams if s.period == gen_cases.GROUP_PERIOD) == list(range(8, 24))
    config, words, expected, text = load_case(name)
    _, entries, pairs, seeds = backlog_line(text)
    spill = count * bm.DELAY_PAIRS * (1 - gen_cases.GROUP_PERIOD / period)
    assert 0.8 * spill < entries < spill + 20 and seeds == 0
    model = bm.simulate(config, words)
    assert model.counters.drops == 0 and model.counters.range_err == 0
    for c in range(32):
        assert [r.word() for r in model.records[c]] == expected[c]
    assert sum(len(bursts_of(model.records[c])) for c in range(32)) == count + 16 + 6


def test_seed_kill_second_bursts_need_their_own_seed():
    import gen_cases
    config, words, expected, text = load_case("seed_kill")
    model = bm.simulate(config, words)
    for c in range(32):
        assert [r.word() for r in model.records[c]] == expected[c]
    detected = [n for c, _, n in model.detections if c == 16]
    assert [later - earlier for earlier, later in zip(detected, detected[1:])][::2] == [140, 140]
    runs = bursts_of(model.records[16])
    assert [len(run) for run in runs] == [100] * 4 and not any(r.err for run in runs for r in run)
    waiting = [int(value) for value in re.findall(r"(\d+) on line \d+", text)]
    assert waiting[1] == 0 and waiting[3] > 200

    # Without the second seed of each pair the second burst runs on the first one's seed
    original = bm.CarrierPipeline.write_seed
    written = []

    def skip_second(pipeline, carrier, est):
        if carrier == 16:
            written.append(est)
            if len(written) % 2 == 0:
                return
        original(pipeline, carrier, est)

    bm.CarrierPipeline.write_seed = skip_second
    try:
        stale = bm.simulate(config, words)
    finally:
        bm.CarrierPipeline.write_seed = original
    changed = [sum(a.word() != b.word() for a, b in zip(x, y))
               for x, y in zip(runs, bursts_of(stale.records[16]))]
    assert changed[0] == changed[2] == 0 and changed[1] > 20 and changed[3] > 20


def test_seed_kill_range_error_before_the_next_detection():
    import gen_cases
    config, words, _, text = load_case("seed_kill")
    model = bm.simulate(config, words)
    assert model.counters.range_err == 1
    runs = bursts_of(model.records[24])
    assert len(runs) == 2 and runs[0][-1].err and len(runs[0]) < gen_cases.KILL_LENGTH - 31
    assert len(runs[1]) == gen_cases.KILL_LENGTH and not any(r.err for r in runs[1])
    left = int(re.search(r"with (\d+) of the cut burst's", text).group(1))
    assert 0 < left <= bm.REARM_LEFT


def test_pair_loss_deep_cuts_two_bursts_only():
    import gen_cases
    config, words, expected, text = load_case("pair_loss_deep")
    model = bm.simulate(config, words)
    assert model.counters.drops == 2
    for c in range(32):
        assert [r.word() for r in model.records[c]] == expected[c]
    waiting = [int(value) for value in re.findall(r"loses its pairing on smp\.hex line \d+, with about (\d+)", text)]
    assert len(waiting) == 2 and min(waiting) > 500

    # The other carriers' records are those of the stream without the losses
    case = gen_cases.pair_loss_deep()
    lines, _, _ = schedule(case.streams, PATTERN)
    whole = bm.simulate(case.config, [word for valid, word in lines if valid])
    for c in range(32):
        if c in (8, 16):
            cut = model.records[c]
            assert cut[-1].last and cut[-1].err and len(cut) < 1400
            assert [r.word() for r in cut[:-1]] == [r.word() for r in whole.records[c][:len(cut) - 1]]
        else:
            assert [r.word() for r in model.records[c]] == [r.word() for r in whole.records[c]]
