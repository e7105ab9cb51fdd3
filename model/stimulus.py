"""Channelizer stimulus: pi/4-QPSK bursts with RRC pulses, carrier streams and the sample-port schedule."""

import heapq
import math
from dataclasses import dataclass, field

import numpy as np

from brx_model import DIBIT_STEP, sample_word, uw_dibits

CORE_NS = 1000.0 / 120.0
SMP_NS = 20.0
ROLLOFF = 0.35
PULSE_SPAN = 8


def rrc(t, beta=ROLLOFF):
    """Root-raised-cosine pulse at t symbols, normalised to 1 at t = 0."""
    t = np.asarray(t, dtype=float)
    out = np.empty_like(t)
    peak = 1.0 - beta + 4.0 * beta / math.pi
    singular = np.isclose(np.abs(t), 1.0 / (4.0 * beta))
    centre = np.isclose(t, 0.0)
    normal = ~(singular | centre)
    tn = t[normal]
    num = np.sin(math.pi * tn * (1 - beta)) + 4 * beta * tn * np.cos(math.pi * tn * (1 + beta))
    den = math.pi * tn * (1 - (4 * beta * tn) ** 2)
    out[normal] = num / den
    out[centre] = peak
    edge = beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                  + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    out[singular] = edge
    return out / peak


@dataclass
class Burst:
    start: float                 # sample position of symbol 0 on the carrier's sample grid
    length: int                  # symbols, unique word included
    freq: float = 0.0            # carrier offset as a fraction of the symbol rate
    phase: float = 0.0           # radians at sample 0
    drift_ppm: float = 0.0       # symbol clock error
    profile: object = None       # extra timing offset in samples, function of symbol index
    amplitude: float = 64.0      # per axis at the symbol instant
    seed: int = 0
    data: dict = None            # data dibits set by symbol number, the rest random
    pattern: int = None          # unique word, when not the stream's
    dibits: list = field(default_factory=list)
    positions: np.ndarray = None

    def symbols(self, pattern):
        """Transmitted symbols and differential dibits (dibits[0] is None)."""
        rng = np.random.default_rng(self.seed)
        uw = uw_dibits(pattern)
        data = [int(d) for d in rng.integers(0, 4, self.length)]
        if self.data:
            data = [self.data.get(k, d) for k, d in enumerate(data)]
        dibits = [None] + [uw[k] if k < 32 else data[k] for k in range(1, self.length)]
        m = int(rng.integers(0, 8))
        out = []
        for k in range(self.length):
            if k:
                m = (m + DIBIT_STEP[dibits[k]]) & 7
            out.append(np.exp(1j * math.pi / 4 * m))
        self.dibits = dibits
        return np.array(out)

    def timing(self):
        k = np.arange(self.length)
        pos = self.start + 2.0 * k * (1.0 + self.drift_ppm * 1e-6)
        if self.profile is not None:
            pos = pos + np.array([self.profile(int(i)) for i in k])
        self.positions = pos
        return pos


@dataclass
class CarrierStream:
    number: int
    period: int                  # symbol period in clk_core cycles
    samples: int                 # samples sent on this carrier
    offset_ns: float = 0.0       # time of sample 0
    noise: float = 0.0           # per axis, on every sample
    noise_seed: int = 0
    bursts: list = field(default_factory=list)
    first_sample: int = 0        # count of sample 0, sets seq
    jitter: object = None        # extra delay in ns, function of the sample count

    @property
    def sample_ns(self):
        return self.period * CORE_NS / 2.0

    def waveform(self, pattern):
        n = np.arange(self.samples, dtype=float)
        signal = np.zeros(self.samples, dtype=complex)
        for burst in self.bursts:
            sym = burst.symbols(pattern if burst.pattern is None else burst.pattern)
            pos = burst.timing()
            low = max(0, int(math.floor(pos[0] - 2 * PULSE_SPAN)))
            high = min(self.samples, int(math.ceil(pos[-1] + 2 * PULSE_SPAN)) + 1)
            if low >= high:
                continue
            seg = n[low:high]
            acc = np.zeros(high - low, dtype=complex)
            for k in range(len(sym)):
                lo = max(low, int(math.floor(pos[k] - 2 * PULSE_SPAN)))
                hi = min(high, int(math.ceil(pos[k] + 2 * PULSE_SPAN)) + 1)
                if lo >= hi:
                    continue
                acc[lo - low:hi - low] += sym[k] * rrc((seg[lo - low:hi - low] - pos[k]) / 2.0)
            rot = np.exp(1j * (burst.phase + math.pi * burst.freq * seg))
            signal[low:high] += burst.amplitude * math.sqrt(2) * acc * rot
        if self.noise > 0:
            rng = np.random.default_rng(self.noise_seed)
            signal += self.noise * (rng.standard_normal(self.samples)
                                    + 1j * rng.standard_normal(self.samples))
        i = np.clip(np.round(signal.real), -128, 127).astype(int)
        q = np.clip(np.round(signal.imag), -128, 127).astype(int)
        return i, q

    def words(self, pattern):
        i, q = self.waveform(pattern)
        return [sample_word(int(i[n]), int(q[n]), self.number, (self.first_sample + n) & 3)
                for n in range(self.samples)]


def schedule(streams, pattern, pause=None):
    """Place every carrier's samples on smp_clk cycles, one per cycle.

    A sample waits until it is due, and among waiting samples the one whose carrier
    interval runs out first goes next. With pause (start_ns, length_ns) the stream holds:
    every sample due from start_ns on is sent length_ns later. Returns (lines, placement,
    lateness) where lines holds (valid, word) per cycle and placement maps (carrier,
    sample) to its cycle.
    """
    events = []
    for stream in streams:
        for n, word in enumerate(stream.words(pattern)):
            due = stream.offset_ns + n * stream.sample_ns
            if pause is not None and due >= pause[0]:
                due += pause[1]
            nominal = due
            if stream.jitter is not None:
                due += stream.jitter(n)
            events.append((due, stream.sample_ns, stream.number, n, word, nominal))
    events.sort(key=lambda e: (round(e[0], 6), e[2], e[3]))
    waiting = []
    lines = []
    placement = {}
    lateness = {}
    position = 0
    cycle = 0
    while position < len(events) or waiting:
        if not waiting and events[position][0] > cycle * SMP_NS:
            cycle = int(math.ceil(events[position][0] / SMP_NS - 1e-9))
        while position < len(events) and events[position][0] <= cycle * SMP_NS + 1e-6:
            due, interval, carrier, n, word, nominal = events[position]
            heapq.heappush(waiting, (due + interval, due, carrier, n, word, nominal))
            position += 1
        _, due, carrier, n, word, nominal = heapq.heappop(waiting)
        lines.extend([(0, 0)] * (cycle - len(lines)))
        lines.append((1, word))
        placement[(carrier, n)] = cycle
        lateness[carrier] = max(lateness.get(carrier, 0.0), cycle * SMP_NS - nominal)
        cycle += 1
    return lines, placement, lateness
