"""Bit-exact reference model of the Gigha-BRX datapath from the sample word to the soft-bit record."""

import math
from dataclasses import dataclass, field

# DEFAULTS AND CONSTANTS

LOOP_GAINS_RESET = 0x7983
LMS_STEP_RESET = 9
LLR_SCALE_RESET = 8
UW_THRESH_RESET = 4

DELAY_PAIRS = 64
PREROLL = 2
COUNT_FULL = 35
ESTIMATE_COUNTDOWN = 31
MOVE_LIMIT = 384
REARM_LEFT = 31
REF_LEVEL = 256
CENTRE_TAP = 16384
MU_LOW = -65536
MU_HIGH = 131072

# Output 1 is derotated half of the full symbol step (F + pi/4) after output 0, so that
# the timing detector compares samples of one frame. Half of F alone biases it.
MID_PHASE = 4096

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
SINE = [round(511 * math.sin((k + 0.5) * math.pi / 512)) for k in range(256)]
COSINE = [SINE[255 - k] for k in range(256)]

# Dibit to differential phase step in units of pi/4
DIBIT_STEP = {0b00: 1, 0b01: 3, 0b11: 5, 0b10: 7}

REG_CTRL = 0x00
REG_UW_LO = 0x03
REG_UW_HI = 0x04
REG_UW_THRESH = 0x05
REG_LOOP_GAINS = 0x06
REG_LMS_STEP = 0x07
REG_LLR_SCALE = 0x08
REG_CARRIER = 0x20


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat4(value):
    return clamp(value, -8, 7)


def sat8(value):
    return clamp(value, -128, 127)


def sat14(value):
    return clamp(value, -8192, 8191)


def sat16(value):
    return clamp(value, -32768, 32767)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_sample(word):
    """Split a 24-bit sample word into (I, Q, carrier, seq)."""
    return signed(word >> 16, 8), signed(word >> 8, 8), (word >> 3) & 31, (word >> 1) & 3


def sample_word(i, q, carrier, seq):
    return ((i & 255) << 16) | ((q & 255) << 8) | ((carrier & 31) << 3) | ((seq & 3) << 1)


# CONFIGURATION

@dataclass
class CarrierEntry:
    enable: bool = False
    length: int = 0
    period: int = 0

    def word(self):
        return int(self.enable) | ((self.length & 0xFFF) << 1) | ((self.period & 0x7FF) << 13)


@dataclass
class Config:
    uw_pattern: int = 0
    uw_thresh: int = UW_THRESH_RESET
    loop_gains: int = LOOP_GAINS_RESET
    lms_step: int = LMS_STEP_RESET
    llr_scale: int = LLR_SCALE_RESET
    run: bool = False
    carriers: list = field(default_factory=lambda: [CarrierEntry() for _ in range(32)])

    @property
    def gains(self):
        g = self.loop_gains
        return g & 15, (g >> 4) & 15, (g >> 8) & 15, (g >> 12) & 15

    def write(self, address, data):
        if address == REG_CTRL:
            self.run = bool(data & 2)
        elif address == REG_UW_LO:
            self.uw_pattern = (self.uw_pattern & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
        elif address == REG_UW_HI:
            self.uw_pattern = (self.uw_pattern & 0xFFFFFFFF) | ((data & 0x3FFFFFFF) << 32)
        elif address == REG_UW_THRESH:
            self.uw_thresh = data & 63
        elif address == REG_LOOP_GAINS:
            self.loop_gains = data & 0xFFFF
        elif address == REG_LMS_STEP:
            self.lms_step = data & 15
        elif address == REG_LLR_SCALE:
            self.llr_scale = data & 255
        elif REG_CARRIER <= address < REG_CARRIER + 32:
            self.carriers[address - REG_CARRIER] = CarrierEntry(
                bool(data & 1), (data >> 1) & 0xFFF, (data >> 13) & 0x7FF)

    def writes(self):
        """Register writes that set this configuration after a chip reset, run bit last."""
        out = [(REG_UW_LO, self.uw_pattern & 0xFFFFFFFF),
               (REG_UW_HI, self.uw_pattern >> 32)]
        if self.uw_thresh != UW_THRESH_RESET:
            out.append((REG_UW_THRESH, self.uw_thresh))
        if self.loop_gains != LOOP_GAINS_RESET:
            out.append((REG_LOOP_GAINS, self.loop_gains))
        if self.lms_step != LMS_STEP_RESET:
            out.append((REG_LMS_STEP, self.lms_step))
        if self.llr_scale != LLR_SCALE_RESET:
            out.append((REG_LLR_SCALE, self.llr_scale))
        for c, entry in enumerate(self.carriers):
            if entry.word():
                out.append((REG_CARRIER + c, entry.word()))
        if self.run:
            out.append((REG_CTRL, 2))
        return out


def uw_dibits(pattern):
    """Differential dibits u_1..u_31 of the unique word (index 0 unused)."""
    return [None] + [(pattern >> (2 * (31 - k))) & 3 for k in range(1, 32)]


# COMPLEX HELPERS

def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def cmul_conj(a, b):
    """a * conj(b)."""
    return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]


def dibit_vector(dibit):
    return (-1 if dibit & 1 else 1), (-1 if dibit & 2 else 1)


def rotate_back(z, m):
    """z * conj(exp(j m pi / 4)), unnormalised."""
    x, y = z
    for _ in range((m >> 1) if m % 2 == 0 else (m - 1) >> 1):
        x, y = y, -x
    if m % 2:
        x, y = x + y, y - x
    return x, y


def cordic(x, y):
    """Vectoring CORDIC: returns (angle mod 65536, magnitude with CORDIC gain)."""
    x = signed(x, 22)
    y = signed(y, 22)
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
    return angle & 0xFFFF, x


# ESTIMATOR

@dataclass
class Estimate:
    carrier: int
    phase: int
    base: int
    rp: tuple
    re: tuple
    rl: tuple
    p: tuple
    w: int
    th: int
    mag_p: int
    mag_e: int
    mag_l: int
    t: int
    moved: bool
    mu_seed: int
    phase_seed: int
    freq_seed: int


def estimate(carrier, phase, base, pair, pattern):
    """Unique-word estimate from pairs base..base+32; pair(n) returns (even, odd)."""
    dibits = uw_dibits(pattern)
    z, early, late = [], [], []
    for k in range(32):
        if phase == 0:
            z.append(pair(base + 1 + k)[0])
            early.append(pair(base + k)[1])
            late.append(pair(base + 1 + k)[1])
        else:
            z.append(pair(base + k)[1])
            early.append(pair(base + k)[0])
            late.append(pair(base + 1 + k)[0])

    def correlate(seq):
        sum_i = sum_q = 0
        for k in range(1, 32):
            d = cmul_conj(seq[k], seq[k - 1])
            d = cmul_conj(d, dibit_vector(dibits[k]))
            sum_i += d[0]
            sum_q += d[1]
        return sum_i, sum_q

    rp, re, rl = correlate(z), correlate(early), correlate(late)
    m = 1
    p_i = p_q = 0
    for k in range(32):
        if k:
            m = (m + DIBIT_STEP[dibits[k]]) & 7
        r = rotate_back(z[k], m)
        p_i += r[0]
        p_q += r[1]

    w, mag_p = cordic(rp[0] >> 4, rp[1] >> 4)
    w = signed(w, 16)
    _, mag_e = cordic(re[0] >> 4, re[1] >> 4)
    _, mag_l = cordic(rl[0] >> 4, rl[1] >> 4)
    th, _ = cordic(p_i, p_q)

    num = mag_l - mag_e
    den = mag_p - min(mag_e, mag_l)
    if den <= 0:
        t = 0
    else:
        q = min(255, (abs(num) << 7) // den)
        # The ratio is about linear to half a sample and flattens beyond it.
        if q > 128:
            q = 128 + ((q - 128) >> 1)
        t = q if num >= 0 else -q
    # A centre at 1.5 samples or later belongs to the next pair, so the burst moves one pair.
    mu_seed = phase * 256 + t
    moved = mu_seed >= MOVE_LIMIT
    if moved:
        mu_seed -= 512
    phase_seed = (th - ((35 * w) >> 1) - 16384) & 0xFFFF
    return Estimate(carrier, phase, base, rp, re, rl, (p_i, p_q), w, th, mag_p, mag_e, mag_l,
                    t, moved, mu_seed, phase_seed, w)


# CARRIER PIPELINE

def farrow(xm1, x0, x1, x2, f):
    t3 = -xm1 + 3 * x0 - 3 * x1 + x2
    t2 = 3 * xm1 - 6 * x0 + 3 * x1
    t1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
    a = t2 + ((t3 * f) >> 8)
    b = t1 + ((a * f) >> 8)
    y6 = 6 * x0 + ((b * f) >> 8)
    return clamp((y6 * 171) >> 8, -1024, 1023)


def nco(ph):
    idx = (ph >> 6) & 1023
    quadrant, k = idx >> 8, idx & 255
    c, s = COSINE[k], SINE[k]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


def derotate(y, ph):
    c, s = nco(ph)
    v_i = (y[0] * c + y[1] * s) >> 9
    v_q = (y[1] * c - y[0] * s) >> 9
    return sat8(v_i >> 2), sat8(v_q >> 2)


@dataclass
class LiveState:
    phi: int = 0
    freq: int = 0
    mu: int = 0
    drift: int = 0
    h2: tuple = (0, 0)
    h1: tuple = (0, 0)
    err: tuple = (0, 0)
    dec: tuple = (0, 0)
    ptr: int = 0

    def st0(self):
        return ((self.phi & 0xFFFF) << 48) | ((self.freq & 0xFFFF) << 32) \
            | ((self.mu & 0x3FFFF) << 14) | (self.drift & 0x3FFF)

    def st1(self):
        word = 0
        for value in (self.h2[0], self.h2[1], self.h1[0], self.h1[1]):
            word = (word << 8) | (value & 255)
        word = (word << 12) | (self.err[0] & 0xFFF)
        word = (word << 12) | (self.err[1] & 0xFFF)
        word = (word << 1) | self.dec[0]
        word = (word << 1) | self.dec[1]
        word = (word << 2) | (self.ptr & 3)
        return word << 4


@dataclass
class Entry:
    carrier: int
    samples: list
    seed: bool = False
    hold: bool = False
    first: bool = False
    last: bool = False
    err: bool = False
    index: int = 0


@dataclass
class Record:
    carrier: int
    first: bool
    last: bool
    err: bool
    llr0: int
    llr1: int
    index: int

    def beats(self):
        beat0 = (self.carrier << 7) | (int(self.first) << 6) | (int(self.last) << 5) \
            | (int(self.err) << 4) | (self.llr0 & 15)
        beat1 = ((self.llr1 & 15) << 8) | (self.index & 255)
        return beat0, beat1

    def word(self):
        beat0, beat1 = self.beats()
        return (beat0 << 12) | beat1


@dataclass
class SymbolTrace:
    entry: Entry
    state: LiveState
    u0: tuple
    u1: tuple
    z: tuple
    ep: int
    et: int
    taps: list


class CarrierPipeline:
    """Per-carrier state memories (ST0/ST1 words 0 and 1, TAP, EQD) and the symbol pipeline."""

    def __init__(self, config, trace=False):
        self.config = config
        self.live = [LiveState() for _ in range(32)]
        self.seed = [LiveState() for _ in range(32)]
        self.taps = [[(0, 0)] * 6 for _ in range(32)]
        self.eqd = [[(0, 0)] * 8 for _ in range(32)]
        self.trace = [] if trace else None

    def write_seed(self, carrier, est):
        self.seed[carrier] = LiveState(phi=est.phase_seed, freq=est.freq_seed, mu=est.mu_seed << 8)

    def issue(self, entry):
        """Run one symbol. Returns (record or None, range_error)."""
        c = entry.carrier
        kp_ph, ki_ph, kp_tm, ki_tm = self.config.gains
        state = self.seed[c] if entry.seed else self.live[c]
        xs = [state.h2, state.h1] + list(entry.samples)

        # Farrow and derotation
        mu8 = state.mu >> 8
        u = []
        for o in (0, 1):
            pos = mu8 + 256 * o
            base = pos >> 8
            f = pos & 255
            window = xs[base + 1:base + 5]
            y = tuple(farrow(*(s[axis] for s in window), f) for axis in (0, 1))
            ph = (state.phi + o * ((state.freq >> 1) + MID_PHASE)) & 0xFFFF
            u.append(derotate(y, ph))
        u0, u1 = u

        # Equalizer window and delayed LMS
        eqd = self.eqd[c]
        ptr = state.ptr

        def slot(back, half):
            return eqd[((ptr - back) & 3) * 2 + half]

        v = [u1, u0, slot(1, 1), slot(1, 0), slot(2, 1), slot(2, 0)]
        previous = [slot(1, 1), slot(1, 0), slot(2, 1), slot(2, 0), slot(3, 1), slot(3, 0)]
        taps = [(CENTRE_TAP, 0) if i == 1 else (0, 0) for i in range(6)] if entry.seed else self.taps[c]
        sum_i = sum_q = 0
        for w, x in zip(taps, v):
            p = cmul(w, x)
            sum_i += p[0]
            sum_q += p[1]
        z = clamp(sum_i >> 12, -2048, 2047), clamp(sum_q >> 12, -2048, 2047)
        # The error is z - ref, so the gradient step is subtracted.
        e_prev = (0, 0) if entry.hold else state.err
        step = self.config.lms_step
        updated = []
        for w, x in zip(taps, previous):
            g = cmul_conj(e_prev, x)
            updated.append((sat16(w[0] - (g[0] >> step)), sat16(w[1] - (g[1] >> step))))
        self.taps[c] = updated

        # Decision, error and detectors
        dec = (int(z[0] < 0), int(z[1] < 0))
        ref = (-REF_LEVEL if dec[0] else REF_LEVEL, -REF_LEVEL if dec[1] else REF_LEVEL)
        err = clamp(z[0] - ref[0], -2048, 2047), clamp(z[1] - ref[1], -2048, 2047)
        sign = (-1 if dec[0] else 1, -1 if dec[1] else 1)
        ep = z[1] * sign[0] - z[0] * sign[1]
        v1, v2, v3 = v[1], v[2], v[3]
        et = v2[0] * (v3[0] - v1[0]) + v2[1] * (v3[1] - v1[1])

        # Loop filters
        if entry.hold:
            freq, drift, mu = state.freq, state.drift, state.mu
            phi = (state.phi + state.freq + 8192) & 0xFFFF
        else:
            freq = clamp(state.freq + ((ep << 4) >> ki_ph), -32767, 32767)
            phi = (state.phi + freq + ((ep << 4) >> kp_ph) + 8192) & 0xFFFF
            drift = sat14(state.drift + (et >> ki_tm))
            mu = state.mu + drift + ((et << 8) >> kp_tm)
        range_error = not MU_LOW <= mu < MU_HIGH

        # Demapper
        prev = (-1 if state.dec[0] else 1, -1 if state.dec[1] else 1)
        q_i = z[0] * prev[0] + z[1] * prev[1]
        q_q = z[1] * prev[0] - z[0] * prev[1]
        scale = self.config.llr_scale
        llr0 = sat4(((q_i - q_q) * scale) >> 10)
        llr1 = sat4(((q_i + q_q) * scale) >> 10)

        # Write-back
        eqd[ptr * 2] = u0
        eqd[ptr * 2 + 1] = u1
        new = LiveState(phi=phi, freq=freq, mu=mu, drift=drift, h2=entry.samples[0],
                        h1=entry.samples[1], err=(0, 0) if entry.hold else err, dec=dec,
                        ptr=(ptr + 1) & 3)
        if not range_error:
            self.live[c] = new
        if self.trace is not None:
            self.trace.append(SymbolTrace(entry, new, u0, u1, z, ep, et, list(taps)))

        record = None
        if not entry.hold or entry.last or entry.err:
            record = Record(c, entry.first, entry.last or range_error, entry.err or range_error,
                            llr0, llr1, entry.index)
        return record, range_error


# SCHEDULER STATE

@dataclass
class Detection:
    n_end: int
    phase: int
    length: int
    countdown: int = ESTIMATE_COUNTDOWN
    posted: bool = False


@dataclass
class Readout:
    length: int
    next: int = -PREROLL


@dataclass
class Counters:
    bursts: int = 0
    symbols: int = 0
    drops: int = 0
    late_seed: int = 0
    range_err: int = 0


class BrxModel:
    """Sample-by-sample model. Feed accepted sample words with push(); records collect per carrier."""

    def __init__(self, config, trace=False):
        self.config = config
        self.pipeline = CarrierPipeline(config, trace)
        self.delay = [[[(0, 0), (0, 0)] for _ in range(DELAY_PAIRS)] for _ in range(32)]
        self.records = [[] for _ in range(32)]
        self.counters = Counters()
        self.estimates = []
        self.detections = []
        self.queued = []
        self.pushed = 0
        self.soft_reset()

    def soft_reset(self):
        """Datapath reset: registers, counters and SRAM contents stay."""
        self.expected = [None] * 32
        self.pairs = [0] * 32
        self.stale = [[True, True] for _ in range(32)]
        self.hist = [[0, 0] for _ in range(32)]
        self.prev = [[(0, 0), (0, 0)] for _ in range(32)]
        self.count = [[0, 0] for _ in range(32)]
        self.armed = [True] * 32
        self.detection = [None] * 32
        self.readout = [None] * 32
        self.kill = [False] * 32
        self.cut = [False] * 32

    # Delay line
    def pair(self, carrier, n):
        return self.delay[carrier][n % DELAY_PAIRS]

    def push(self, word):
        self.pushed += 1
        i, q, c, seq = split_sample(word)
        x = (i, q)
        phase = seq & 1

        # Sequence tracking
        loss = self.expected[c] is not None and seq != self.expected[c]
        self.expected[c] = (seq + 1) & 3
        if loss:
            self.pairing_loss(c)

        n = self.pairs[c]
        if phase == 0:
            self.even_arrival(c, n, x)
        else:
            self.delay[c][n % DELAY_PAIRS][1] = x
            self.pairs[c] = n + 1

        self.detect(c, phase, x, n)

    def pairing_loss(self, c):
        self.counters.drops += 1
        if self.detection[c] is not None:
            self.detection[c] = None
            self.armed[c] = True
        if self.readout[c] is not None:
            self.cut[c] = True
        self.stale[c] = [True, True]

    def even_arrival(self, c, n, x):
        det = self.detection[c]
        if det is not None:
            det.countdown -= 1
            if det.countdown == 0:
                self.readout[c] = Readout(det.length)
                self.detection[c] = None

        readout = self.readout[c]
        if readout is not None:
            j = readout.next
            # Re-arm once at most 31 burst pairs are left to queue, counting arrivals so
            # that a lost even sample delays the re-arm instead of losing it. This sample
            # can already match.
            if readout.length - j == REARM_LEFT:
                self.armed[c] = True
            samples = [self.pair(c, n - 64)[0], self.pair(c, n - 64)[1],
                       self.pair(c, n - 63)[0], self.pair(c, n - 63)[1],
                       self.pair(c, n - 62)[0]]
            entry = Entry(c, samples, seed=j == -PREROLL, hold=j < 0, first=j == 0,
                          last=j == readout.length - 1, index=j & 255)
            readout.next += 1
            if readout.next == readout.length:
                self.readout[c] = None
            self.queued.append((self.pushed - 1, c))
            self.issue(entry)

        self.delay[c][n % DELAY_PAIRS][0] = x

        if det is not None and not det.posted and n == det.n_end + 1:
            det.posted = True
            base = det.n_end - 32 + det.phase
            est = estimate(c, det.phase, base, lambda m: self.pair(c, m), self.config.uw_pattern)
            self.estimates.append(est)
            self.pipeline.write_seed(c, est)
            if est.moved:
                det.countdown += 1

    def issue(self, entry):
        c = entry.carrier
        if entry.seed:
            self.kill[c] = False
        if self.kill[c]:
            self.cut[c] = False
            return
        if self.cut[c]:
            entry.last = True
            entry.err = True
            self.cut[c] = False
            self.kill[c] = True
        record, range_error = self.pipeline.issue(entry)
        if range_error:
            self.kill[c] = True
            self.counters.range_err += 1
        if record is not None:
            self.records[c].append(record)
            self.counters.symbols += 1
            if record.last:
                self.counters.bursts += 1

    def detect(self, c, phase, x, n):
        if self.stale[c][phase]:
            self.stale[c][phase] = False
            self.hist[c][phase] = 0
            self.prev[c][phase] = x
            self.count[c][phase] = 1
            return
        p = self.prev[c][phase]
        re = x[0] * p[0] + x[1] * p[1]
        im = x[1] * p[0] - x[0] * p[1]
        dibit = (int(im < 0) << 1) | int(re < 0)
        hist = ((self.hist[c][phase] << 2) | dibit) & ((1 << 62) - 1)
        self.hist[c][phase] = hist
        self.prev[c][phase] = x
        count = min(self.count[c][phase] + 1, COUNT_FULL)
        self.count[c][phase] = count
        entry = self.config.carriers[c]
        if count != COUNT_FULL or not (self.config.run and entry.enable and self.armed[c]):
            return
        if bin(hist ^ self.config.uw_pattern).count("1") > self.config.uw_thresh:
            return
        self.armed[c] = False
        self.detection[c] = Detection(n, phase, entry.length)
        self.detections.append((c, phase, n))

    def run(self, words):
        for word in words:
            self.push(word)
        return self.records


def simulate(config, words, reset_at=None, trace=False):
    """Model a sample stream. With reset_at, a soft reset precedes words[reset_at]."""
    model = BrxModel(config, trace)
    for position, word in enumerate(words):
        if position == reset_at:
            model.soft_reset()
            model.records = [[] for _ in range(32)]
        model.push(word)
    return model
