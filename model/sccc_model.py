"""Bit-exact fixed-point model of the Sikara-SCCC decoder, with its transmitter and channel.

The decoder functions follow the specification's arithmetic exactly: every width, shift, saturation
and window boundary below is the one the RTL implements, so decoded words and every extrinsic value
match the RTL bit for bit. Metrics are kept here as unbounded integers; the RTL keeps them modulo
2**12, which gives the same comparisons as long as the spreads checked below stay under 2**11.
"""

import math

import numpy as np

FRAME_BITS = 1024
CODED_BITS = 2048
SYMBOLS = 1024
SAMPLES_PER_SYMBOL = 2
PHASES = 16
ITERATIONS = 6

INNER_WINDOW = 32
INNER_WINDOWS = SYMBOLS // INNER_WINDOW
OUTER_WINDOW = 64
OUTER_WINDOWS = FRAME_BITS // OUTER_WINDOW

METRIC_BITS = 12
STORED_MAX = 255
LLR_MAX = 127
GAMMA_MAX = 127
SAMPLE_TIMES = (0.25, 0.75)


def index_of(n):
    """Modulation index numerator (over 16) of symbol n; frames start with 4/16."""
    return 4 if n % 2 == 0 else 5


def interleave(p):
    """Coded-bit index carried at channel position p."""
    return (31 * p + 64 * ((p % 32) * (p % 32) % 32)) % CODED_BITS


def saturate(value, limit):
    return max(-limit, min(limit, value))


def stored(difference):
    return min(STORED_MAX, difference)


# Cosine and sine tables, 64 = 1.0, on the pi/16 grid; entry m + 16 is the negative of entry m.
COS16 = [int(math.floor(64.0 * math.cos(math.pi * m / 16) + 0.5)) for m in range(16)]
SIN16 = [int(math.floor(64.0 * math.sin(math.pi * m / 16) + 0.5)) for m in range(16)]


def cos32(m):
    m %= 32
    return COS16[m] if m < 16 else -COS16[m - 16]


def sin32(m):
    m %= 32
    return SIN16[m] if m < 16 else -SIN16[m - 16]


# Phase response of the transmitted 3RC pulse and the receiver's two-symbol approximation.
def phase_3rc(t):
    length = 3.0
    if t <= 0.0:
        return 0.0
    if t >= length:
        return 0.5
    return t / (2.0 * length) - math.sin(2.0 * math.pi * t / length) / (4.0 * math.pi)


def phase_truncated(t):
    """Centre two symbols of the 3RC phase response, rescaled to end at 1/2."""
    edge = phase_3rc(0.5)
    if t <= 0.0:
        return 0.0
    if t >= 2.0:
        return 0.5
    return (phase_3rc(t + 0.5) - edge) * 0.5 / (0.5 - 2.0 * edge)


def reference_phase(parity, previous, current, sample):
    """Reference phase index (units of pi/16, mod 32) of branch (previous, current) for a sample.

    parity is n mod 2 of the current symbol n; the previous symbol has the other index.
    """
    k_current = 4 if parity == 0 else 5
    k_previous = 5 if parity == 0 else 4
    tau = SAMPLE_TIMES[sample]
    phase = k_previous * (2 * previous - 3) * phase_truncated(1.0 + tau)
    phase += k_current * (2 * current - 3) * phase_truncated(tau)
    return int(math.floor(2.0 * phase + 0.5)) % 32


REFERENCE = [[[[reference_phase(parity, a, b, s) for s in range(2)] for b in range(4)]
              for a in range(4)] for parity in range(2)]


def tilt_of(n):
    """Data-independent phase of the symbols that have left the state, in pi/16, mod 32."""
    total = sum(index_of(i) for i in range(n - 1))
    return (-3 * total) % 32


# Transmitter and channel

def encode(info):
    """Outer (7,5) feed-forward code from state 0, not terminated."""
    coded = np.zeros(CODED_BITS, dtype=np.int64)
    s1 = 0
    s2 = 0
    for t, u in enumerate(info):
        coded[2 * t] = u ^ s1 ^ s2
        coded[2 * t + 1] = u ^ s2
        s2 = s1
        s1 = u
    return coded


def symbols_of(coded):
    positions = np.array([coded[interleave(p)] for p in range(CODED_BITS)], dtype=np.int64)
    return 2 * positions[0::2] + positions[1::2]


def modulate(symbols, amplitude):
    """Complex samples of quaternary 3RC CPM, two a symbol at the receiver's sample times."""
    alphas = 2 * np.asarray(symbols) - 3
    samples = np.zeros(SYMBOLS * SAMPLES_PER_SYMBOL, dtype=np.complex128)
    for n in range(SYMBOLS):
        for s, tau in enumerate(SAMPLE_TIMES):
            t = n + 0.5 + tau
            phase = 0.0
            for i in range(max(0, n - 3), min(SYMBOLS, n + 2)):
                phase += index_of(i) / 16.0 * alphas[i] * phase_3rc(t - i)
            done = sum(index_of(i) / 16.0 * alphas[i] * 0.5 for i in range(0, max(0, n - 3)))
            samples[2 * n + s] = amplitude * np.exp(1j * 2.0 * math.pi * (phase + done))
    return samples


def awgn_channel(samples, ebn0_db, seed, amplitude):
    """AWGN at Eb/N0 (one information bit a symbol), then 8-bit quantization."""
    rng = np.random.default_rng(seed)
    received = samples.copy()
    if ebn0_db is not None:
        ebn0 = 10.0 ** (ebn0_db / 10.0)
        variance = 2.0 * amplitude * amplitude / ebn0
        sigma = math.sqrt(variance / 2.0)
        received = received + sigma * (rng.standard_normal(len(samples))
                                       + 1j * rng.standard_normal(len(samples)))
    i_part = np.clip(np.floor(received.real + 0.5), -128, 127).astype(np.int64)
    q_part = np.clip(np.floor(received.imag + 0.5), -128, 127).astype(np.int64)
    return i_part, q_part


def transmit(info, ebn0_db, seed, amplitude=40.0):
    symbols = symbols_of(encode(info))
    return awgn_channel(modulate(symbols, amplitude), ebn0_db, seed, amplitude)


# Branch metrics

def projections(i_sample, q_sample, tilt):
    """Derotate one sample by the tilt phase and project it on the 16 angles m*pi/16."""
    i_derotated = (i_sample * cos32(tilt) + q_sample * sin32(tilt)) >> 6
    q_derotated = (q_sample * cos32(tilt) - i_sample * sin32(tilt)) >> 6
    # a shift of 5 puts the matched channel metric near the sample amplitude, so it clips only at full scale
    table = [(i_derotated * COS16[m] + q_derotated * SIN16[m]) >> 5 for m in range(16)]
    return table + [-value for value in table]


def truncate_quarter(value):
    """Divide by 4, rounding toward zero, so that negating the input negates the result."""
    return value // 4 if value >= 0 else -((-value) // 4)


def channel_metrics(n, i_samples, q_samples):
    """Channel term of gamma[theta][a][b] for symbol n."""
    parity = n % 2
    tilt = tilt_of(n)
    table = [projections(int(i_samples[2 * n + s]), int(q_samples[2 * n + s]), tilt) for s in range(2)]
    metrics = np.zeros((PHASES, 4, 4), dtype=np.int64)
    for theta in range(PHASES):
        for a in range(4):
            for b in range(4):
                reference = REFERENCE[parity][a][b]
                total = table[0][(2 * theta + reference[0]) % 32] + table[1][(2 * theta + reference[1]) % 32]
                metrics[theta, a, b] = saturate(truncate_quarter(total), GAMMA_MAX)
    return metrics


def apriori_metrics(apriori_msb, apriori_lsb):
    """A priori term of each symbol b, from the LLRs of its two bits."""
    return (SYMBOL >> 1) * apriori_msb + (SYMBOL & 1) * apriori_lsb


# Inner SISO on the 64-state CPM trellis

THETA = np.arange(PHASES)
SYMBOL = np.arange(4)


def successor_phase(k):
    """successor_phase(k)[theta, a] = (theta + k*a) mod 16."""
    return (THETA[:, None] + k * SYMBOL[None, :]) % PHASES


def predecessor_phase(k):
    """predecessor_phase(k)[theta_next, a] = (theta_next - k*a) mod 16."""
    return (THETA[:, None] - k * SYMBOL[None, :]) % PHASES


class SpreadMonitor:
    """Largest metric spread seen; the RTL's modulo-4096 comparisons need it under 2048."""

    def __init__(self):
        self.largest = 0

    def see(self, values):
        spread = int(values.max() - values.min())
        self.largest = max(self.largest, spread)
        if spread >= 2 ** (METRIC_BITS - 1):
            raise ArithmeticError("metric spread %d breaks modulo comparison" % spread)


def inner_pass(channel_terms, apriori, iteration, boundary, monitor, trace=None):
    """One inner SISO pass; returns the extrinsic LLRs in coded-bit order."""
    gammas = []
    for n in range(SYMBOLS):
        if iteration == 1:
            msb = 0
            lsb = 0
        else:
            msb = int(apriori[interleave(2 * n)])
            lsb = int(apriori[interleave(2 * n + 1)])
        gamma = channel_terms[n] + apriori_metrics(msb, lsb)[None, None, :]
        gammas.append((gamma, msb, lsb))

    # forward recursion, continuous over the frame; alpha stored as 8-bit distance to the best state
    alpha = np.zeros((PHASES, 4), dtype=np.int64)
    stored_alpha = np.zeros((SYMBOLS, PHASES, 4), dtype=np.int64)
    for n in range(SYMBOLS):
        monitor.see(alpha)
        stored_alpha[n] = np.minimum(STORED_MAX, alpha.max() - alpha)
        k = index_of(n - 1)
        source = predecessor_phase(k)
        gamma = gammas[n][0]
        candidates = np.zeros((PHASES, 4, 4), dtype=np.int64)
        for a in range(4):
            theta = source[:, a]
            candidates[:, a, :] = alpha[theta, a][:, None] + gamma[theta, a, :]
        for theta_next in range(PHASES):
            monitor.see(candidates[theta_next].reshape(-1))
        alpha = candidates.max(axis=1)

    # backward recursion over windows, with the LLR unit
    extrinsic = np.zeros(CODED_BITS, dtype=np.int64)
    for window in range(INNER_WINDOWS):
        if iteration == 1 or window == INNER_WINDOWS - 1:
            beta = np.zeros((PHASES, 4), dtype=np.int64)
        else:
            beta = -boundary[window].copy()
        for n in range(INNER_WINDOW * window + INNER_WINDOW - 1, INNER_WINDOW * window - 1, -1):
            monitor.see(beta)
            gamma, msb, lsb = gammas[n]
            k = index_of(n - 1)
            target = successor_phase(k)
            terms = gamma.copy()
            relative = (-stored_alpha[n])[:, :, None] + gamma
            for b in range(4):
                terms[:, :, b] += beta[target, b]
                relative[:, :, b] += beta[target, b] - beta.max()
            app = relative.reshape(-1, 4).max(axis=0)
            extrinsic[interleave(2 * n)] = saturate(int(max(app[2], app[3]) - max(app[0], app[1]) - msb), LLR_MAX)
            extrinsic[interleave(2 * n + 1)] = saturate(int(max(app[1], app[3]) - max(app[0], app[2]) - lsb), LLR_MAX)
            for theta in range(PHASES):
                for a in range(4):
                    monitor.see(terms[theta, a])
            beta = terms.max(axis=2)
        if window >= 1:
            boundary[window - 1] = np.minimum(STORED_MAX, beta.max() - beta)
    if trace is not None:
        trace.append(("inner", iteration, extrinsic.copy()))
    return extrinsic


# Outer SISO on the 4-state (7,5) code

def outer_branch(state, u):
    s1 = state >> 1
    s2 = state & 1
    return u ^ s1 ^ s2, u ^ s2, 2 * u + s1


OUTER_BRANCHES = [(state, u) + outer_branch(state, u) for state in range(4) for u in range(2)]
OUTER_START = np.array([0, -STORED_MAX, -STORED_MAX, -STORED_MAX], dtype=np.int64)


def outer_pass(llr, iteration, boundary, monitor, trace=None):
    """One outer SISO pass; returns extrinsics in coded-bit order, or the decisions in the last."""
    alpha = OUTER_START.copy()
    stored_alpha = np.zeros((FRAME_BITS, 4), dtype=np.int64)
    for t in range(FRAME_BITS):
        monitor.see(alpha)
        stored_alpha[t] = np.minimum(STORED_MAX, alpha.max() - alpha)
        l1 = int(llr[2 * t])
        l2 = int(llr[2 * t + 1])
        new = np.full(4, None)
        for state, u, c1, c2, following in OUTER_BRANCHES:
            value = int(alpha[state]) + c1 * l1 + c2 * l2
            if new[following] is None or value > new[following]:
                new[following] = value
        alpha = np.array(new, dtype=np.int64)

    extrinsic = np.zeros(CODED_BITS, dtype=np.int64)
    decisions = np.zeros(FRAME_BITS, dtype=np.int64)
    for window in range(OUTER_WINDOWS):
        if iteration == 1 or window == OUTER_WINDOWS - 1:
            beta = np.zeros(4, dtype=np.int64)
        else:
            beta = -boundary[window].copy()
        for t in range(OUTER_WINDOW * window + OUTER_WINDOW - 1, OUTER_WINDOW * window - 1, -1):
            monitor.see(beta)
            l1 = int(llr[2 * t])
            l2 = int(llr[2 * t + 1])
            reference = int(beta.max())
            best = {}
            new = [None] * 4
            for state, u, c1, c2, following in OUTER_BRANCHES:
                gamma = c1 * l1 + c2 * l2
                value = -int(stored_alpha[t, state]) + gamma + int(beta[following]) - reference
                for key in (("c1", c1), ("c2", c2), ("u", u)):
                    if key not in best or value > best[key]:
                        best[key] = value
                backward = gamma + int(beta[following])
                if new[state] is None or backward > new[state]:
                    new[state] = backward
            extrinsic[2 * t] = saturate(best[("c1", 1)] - best[("c1", 0)] - l1, LLR_MAX)
            extrinsic[2 * t + 1] = saturate(best[("c2", 1)] - best[("c2", 0)] - l2, LLR_MAX)
            decisions[t] = 1 if best[("u", 1)] > best[("u", 0)] else 0
            beta = np.array(new, dtype=np.int64)
        if window >= 1:
            boundary[window - 1] = np.minimum(STORED_MAX, beta.max() - beta)
    if trace is not None:
        trace.append(("outer", iteration, extrinsic.copy()))
    return extrinsic, decisions


def decode(i_samples, q_samples, trace=None):
    """Six iterations; returns the 1,024 decisions and the largest metric spread seen."""
    monitor = SpreadMonitor()
    inner_boundary = np.zeros((INNER_WINDOWS, PHASES, 4), dtype=np.int64)
    outer_boundary = np.zeros((OUTER_WINDOWS, 4), dtype=np.int64)
    apriori = np.zeros(CODED_BITS, dtype=np.int64)
    decisions = None
    channel_terms = [channel_metrics(n, i_samples, q_samples) for n in range(SYMBOLS)]
    for iteration in range(1, ITERATIONS + 1):
        inner_out = inner_pass(channel_terms, apriori, iteration, inner_boundary, monitor, trace)
        apriori, decisions = outer_pass(inner_out, iteration, outer_boundary, monitor, trace)
    return decisions, monitor.largest


def words_of(bits):
    """32-bit words, bit j of word i is bit 32*i + j."""
    words = []
    for i in range(len(bits) // 32):
        value = 0
        for j in range(32):
            value |= int(bits[32 * i + j]) << j
        words.append(value)
    return words
