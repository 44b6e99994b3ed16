# ------------------------------------------------------------------------------
# tge_model.py   Bit-exact reference model of the tge engine
# ------------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tge_fp as fp

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

LANES          = 4
BLOCK          = 3840
SUB_BLOCK      = 960
SEGMENT        = 240
SEGMENTS       = 16
LANE_SEGMENTS  = 4
WINDOW         = 16
WINDOWS        = 60
STATES         = 8
BANK_WORDS     = 128
BANK_POSITIONS = 1024
BANK_OFFSET    = 16
MOMENTS        = 17

# coefficient ranges
PHASE_LIMIT    = 15 << 24
C1_MIN, C1_MAX = -(1 << 19), (1 << 19) - 1
C2_MIN, C2_MAX = -(1 << 11), (1 << 11) - 1
G0_MIN, G0_MAX = 0, 32767
G1_MIN, G1_MAX = -32768, 32767

MOMENT_NAMES = ("ss0", "ss1", "ss2",
                "sd0", "sd1", "sd2", "sd3",
                "dd0", "dd1", "dd2", "dd3", "dd4",
                "es0", "es1",
                "ed0", "ed1", "ed2")

TARGET_RESET = 0x20404020


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def taps_from_word(word):
    return [signed(word >> (8 * k), 8) for k in range(4)]


def taps_to_word(taps):
    return sum((tap & 0xFF) << (8 * k) for k, tap in enumerate(taps))


# ------------------------------------------------------------------------------
# Input beats and banks
# ------------------------------------------------------------------------------

def beats_from_samples(samples):
    beats = []
    for i in range(BLOCK // 4):
        beats.append(sum((samples[4 * i + m] & 0xFF) << (8 * m) for m in range(4)))
    return beats


def samples_from_beats(beats):
    samples = []
    for beat in beats:
        samples.extend(signed(beat >> (8 * m), 8) for m in range(4))
    return samples


def bank_words(samples):
    words = [[0] * BANK_WORDS for _ in range(LANES)]
    for w in range(BLOCK // 8):
        word = sum((samples[8 * w + m] & 0xFF) << (8 * m) for m in range(8))
        lane, index = divmod(w, SUB_BLOCK // 8)
        words[lane][index + 2] = word
        if index < 2 and lane > 0:
            words[lane - 1][index + 122] = word
        if index >= 118 and lane < LANES - 1:
            words[lane + 1][index - 118] = word
    return words


def bank_images(samples):
    images = []
    for lane_words in bank_words(samples):
        images.append([signed(lane_words[p // 8] >> (8 * (p % 8)), 8)
                       for p in range(BANK_POSITIONS)])
    return images


# ------------------------------------------------------------------------------
# Polynomials
# ------------------------------------------------------------------------------

def pass1_coefficients(phase, freq, gain):
    phase = signed(phase, 32)
    freq = signed(freq, 20)
    gain &= 0x7FFF
    coeffs = []
    for s in range(SEGMENTS):
        c0 = clamp(phase + SEGMENT * s * freq, -PHASE_LIMIT, PHASE_LIMIT)
        coeffs.append((c0, freq, 0, gain, 0))
    return coeffs


def phase_at(coeff, u):
    c0, c1, c2, _, _ = coeff
    return c0 + c1 * u + c2 * u * u


def gain_at(coeff, u):
    _, _, _, g0, g1 = coeff
    return g0 + ((g1 * u) >> 8)


# ------------------------------------------------------------------------------
# Resampling
# ------------------------------------------------------------------------------

def farrow(xm1, x0, x1, x2, mu):
    a3 = -xm1 + 3 * x0 - 3 * x1 + x2
    a2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
    a1 = x1 - xm1
    a0 = 2 * x0
    h3 = (a3 * mu) >> 8
    h2 = ((a2 + h3) * mu) >> 8
    h1 = ((a1 + h2) * mu) >> 8
    return a0 + h1


def resample_lane(bank, coeffs16, lane, trace=None):
    base = SUB_BLOCK * lane
    out = []
    n_prev = None
    for j in range(SUB_BLOCK):
        t = base + j
        coeff = coeffs16[t // SEGMENT]
        u = t % SEGMENT
        phi = phase_at(coeff, u)
        n_poly = j + (phi >> 24)
        mu = (phi >> 16) & 255
        n_rate = n_poly if n_prev is None else clamp(n_poly, n_prev, n_prev + 2)
        n = clamp(n_rate, j - 15, j + 14)
        n_prev = n

        # taps, zero outside the block
        x = []
        for m in range(n - 1, n + 3):
            inside = 0 <= base + m < BLOCK
            x.append(bank[m + BANK_OFFSET] if inside else 0)

        f = farrow(x[0], x[1], x[2], x[3], mu)
        gain = gain_at(coeff, u)
        y = clamp((f * gain) >> 12, -512, 511)
        out.append(y)
        if trace is not None:
            trace.append(dict(j=j, n_poly=n_poly, n=n, mu=mu, x=tuple(x), f=f,
                              gain=gain, y=y))
    return out


def final_resample(banks, coeffs16):
    out = []
    for lane in range(LANES):
        out.extend(resample_lane(banks[lane], coeffs16, lane))
    return out


def output_beats(samples):
    beats = []
    for g in range(BLOCK // 4):
        beats.append(sum((samples[4 * g + m] & 0x3FF) << (10 * m) for m in range(4)))
    return beats


# ------------------------------------------------------------------------------
# Detector
# ------------------------------------------------------------------------------

def symbol(bit):
    return 1 - 2 * bit


def branch_values(taps):
    h0, h1, h2, h3 = taps
    values = [[0] * STATES for _ in range(2)]
    for b in range(2):
        for s in range(STATES):
            values[b][s] = (h0 * symbol(b) + h1 * symbol((s >> 2) & 1)
                            + h2 * symbol((s >> 1) & 1) + h3 * symbol(s & 1))
    return values


def branch_metrics(y, values):
    return [[min(abs(y - values[b][s]) >> 2, 31) for b in range(2)] for s in range(STATES)]


def less(a, b):
    return signed(a - b, 8) < 0


def mmin(a, b):
    return b if less(b, a) else a


def forward_step(alpha, metrics):
    out = [0] * STATES
    for sp in range(STATES):
        b = sp >> 2
        s0 = 2 * (sp & 3)
        s1 = s0 + 1
        out[sp] = mmin((alpha[s0] + metrics[s0][b]) & 255,
                       (alpha[s1] + metrics[s1][b]) & 255)
    return out


def backward_step(beta, metrics):
    out = [0] * STATES
    for s in range(STATES):
        out[s] = mmin((metrics[s][0] + beta[s >> 1]) & 255,
                      (metrics[s][1] + beta[4 + (s >> 1)]) & 255)
    return out


def posterior(alpha, beta_next, metrics):
    a = [signed(alpha[s] - alpha[0], 8) for s in range(STATES)]
    b = [signed(beta_next[s] - beta_next[0], 8) for s in range(STATES)]
    best = [None, None]
    for bit in range(2):
        for s in range(STATES):
            total = a[s] + metrics[s][bit] + b[4 * bit + (s >> 1)]
            if best[bit] is None or total < best[bit]:
                best[bit] = total
    llr = best[1] - best[0]
    return clamp(llr, -16, 16), llr


def detect_lane(y960, taps, alpha0=None, beta960=None):
    alpha0 = list(alpha0) if alpha0 is not None else [0] * STATES
    beta960 = list(beta960) if beta960 is not None else [0] * STATES
    values = branch_values(taps)
    metrics = [branch_metrics(y, values) for y in y960]

    # forward
    alpha = [alpha0]
    for t in range(SUB_BLOCK):
        alpha.append(forward_step(alpha[t], metrics[t]))

    # windows, acquisition then backward
    q = [0] * SUB_BLOCK
    llr = [0] * SUB_BLOCK
    posts = []
    beta0 = None
    acquired = []
    for w in range(WINDOWS):
        first = WINDOW * w
        if w < WINDOWS - 1:
            beta = [0] * STATES
            for t in range(first + 2 * WINDOW - 1, first + WINDOW - 1, -1):
                beta = backward_step(beta, metrics[t])
        else:
            beta = list(beta960)
        acquired.append(beta)
        for t in range(first + WINDOW - 1, first - 1, -1):
            q[t], llr[t] = posterior(alpha[t], beta, metrics[t])
            posts.append((t, y960[t], q[t]))
            beta = backward_step(beta, metrics[t])
        if w == 0:
            beta0 = beta

    return dict(q=q, alpha960=alpha[SUB_BLOCK], beta0=beta0, posts=posts,
                llr=llr, alpha=alpha, acquired=acquired)


# ------------------------------------------------------------------------------
# Rebuild and moments
# ------------------------------------------------------------------------------

def rebuilt(q960, taps):
    def q_at(t):
        return q960[t] if 0 <= t < SUB_BLOCK else 0
    h0, h1, h2, h3 = taps
    return [(h0 * q_at(t) + h1 * q_at(t - 1) + h2 * q_at(t - 2) + h3 * q_at(t - 3)) >> 4
            for t in range(SUB_BLOCK + 1)]


def step_products(y960, q960, taps):
    s = rebuilt(q960, taps)
    products = []
    for t in range(SUB_BLOCK):
        if 4 <= t <= 958:
            d = s[t + 1] - s[t - 1]
            e = y960[t] - s[t]
            products.append((s[t] * s[t], s[t] * d, d * d, e * s[t], e * d))
        else:
            products.append((0, 0, 0, 0, 0))
    return products


def accumulate_segment(products240):
    orders = (2, 3, 4, 1, 2)
    sums = [[0] * (k + 1) for k in orders]
    for step in products240:
        for f, value in enumerate(step):
            previous = sums[f]
            sums[f] = [previous[0] + value] + [previous[k] + previous[k - 1]
                                               for k in range(1, len(previous))]
    flat = [m for group in sums for m in group]
    for m in flat:
        assert -(1 << 63) <= m < (1 << 63), "moment sum exceeds 64 bits"
    return flat


def moments_lane(y960, q960, taps):
    products = step_products(y960, q960, taps)
    return [accumulate_segment(products[SEGMENT * i:SEGMENT * (i + 1)])
            for i in range(LANE_SEGMENTS)]


# ------------------------------------------------------------------------------
# Solver
# ------------------------------------------------------------------------------

# Every float operation of one fit is recorded, and any exponent outside the
# 10-bit range marks the fit invalid.
class FitContext:

    def __init__(self):
        self.trace = []
        self.in_range = True

    def record(self, name, operands, result):
        self.trace.append((name, operands, result))
        if isinstance(result, tuple) and not fp.in_range(result):
            self.in_range = False
        return result

    def fint(self, value):
        return self.record("fint", (value,), fp.fint(value))

    def mul(self, a, b):
        return self.record("mul", (a, b), fp.mul(a, b))

    def add(self, a, b):
        return self.record("add", (a, b), fp.add(a, b))

    def sub(self, a, b):
        return self.record("sub", (a, b), fp.sub(a, b))

    def negate(self, a):
        return self.record("neg", (a,), fp.negate(a))

    def recip(self, a):
        return self.record("recip", (a,), fp.recip(a))

    def floor(self, a, k):
        return self.record("floor", (a, k), fp.floor(a, k))


def normal_equations(moments17):
    m = dict(zip(MOMENT_NAMES, moments17))
    upper = {
        (0, 0): m["ss0"],
        (0, 1): m["ss1"],
        (0, 2): m["sd0"],
        (0, 3): m["sd1"],
        (0, 4): m["sd2"],
        (1, 1): 2 * m["ss2"] + m["ss1"],
        (1, 2): m["sd1"],
        (1, 3): 2 * m["sd2"] + m["sd1"],
        (1, 4): 3 * m["sd3"] + 2 * m["sd2"],
        (2, 2): m["dd0"],
        (2, 3): m["dd1"],
        (2, 4): m["dd2"],
        (3, 3): 2 * m["dd2"] + m["dd1"],
        (3, 4): 3 * m["dd3"] + 2 * m["dd2"],
        (4, 4): 6 * m["dd4"] + 6 * m["dd3"] + m["dd2"],
    }
    right = [m["es0"], m["es1"], m["ed0"], m["ed1"], m["ed2"]]
    return upper, right


def eliminate(ctx, upper, right):
    matrix = [[None] * 5 for _ in range(5)]
    for (i, j), entry in sorted(upper.items()):
        matrix[i][j] = ctx.fint(entry)

    # The lower triangle starts as a copy of the upper one and is then updated
    # like any other entry, so the factors read the updated column k.
    for i in range(5):
        for j in range(i):
            matrix[i][j] = matrix[j][i]
    b = [ctx.fint(entry) for entry in right]

    # forward elimination
    r = [None] * 5
    for k in range(5):
        pivot = matrix[k][k]
        if pivot[0] <= 0:
            return None
        r[k] = ctx.recip(pivot)
        for i in range(k + 1, 5):
            factor = ctx.mul(matrix[i][k], r[k])
            for j in range(k + 1, 5):
                matrix[i][j] = ctx.sub(matrix[i][j], ctx.mul(factor, matrix[k][j]))
            b[i] = ctx.sub(b[i], ctx.mul(factor, b[k]))

    # back substitution
    x = [None] * 5
    for i in range(4, -1, -1):
        a = b[i]
        for j in range(i + 1, 5):
            a = ctx.sub(a, ctx.mul(matrix[i][j], x[j]))
        x[i] = ctx.mul(a, r[i])
    return x


def solve(moments17, coeffs):
    ctx = FitContext()
    upper, right = normal_equations(moments17)
    x = eliminate(ctx, upper, right)
    if x is None:
        return False, tuple(coeffs), 0, 0, ctx.trace

    # error polynomials
    p0 = ctx.add(ctx.add(ctx.mul(x[2], ctx.fint(2)), ctx.mul(x[3], ctx.fint(478))),
                 ctx.mul(x[4], ctx.fint(56882)))
    p1 = ctx.sub(ctx.mul(x[3], ctx.fint(-2)), ctx.mul(x[4], ctx.fint(477)))
    p2 = x[4]
    a0 = ctx.add(x[0], ctx.mul(x[1], ctx.fint(239)))
    a1 = ctx.negate(x[1])

    # new coefficients
    c0, c1, c2, g0, g1 = coeffs
    new_c0 = clamp(c0 - ctx.floor(p0, 24), -PHASE_LIMIT, PHASE_LIMIT)
    new_c1 = clamp(c1 - ctx.floor(p1, 24), C1_MIN, C1_MAX)
    new_c2 = clamp(c2 - ctx.floor(p2, 24), C2_MIN, C2_MAX)
    new_g0 = clamp(g0 - ctx.floor(ctx.mul(ctx.fint(g0), a0), 0), G0_MIN, G0_MAX)
    new_g1 = clamp(g1 - ctx.floor(ctx.mul(ctx.fint(g1), a0), 0)
                   - ctx.floor(ctx.mul(ctx.fint(g0), a1), 8), G1_MIN, G1_MAX)
    phase_fix = clamp(ctx.floor(p0, 12), -32768, 32767)
    gain_fix = clamp(ctx.floor(a0, 12), -32768, 32767)

    if not ctx.in_range:
        return False, tuple(coeffs), 0, 0, ctx.trace
    return True, (new_c0, new_c1, new_c2, new_g0, new_g1), phase_fix, gain_fix, ctx.trace


# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

def config_taps(config):
    target = config.get("target", TARGET_RESET)
    return taps_from_word(target) if isinstance(target, int) else [signed(h, 8) for h in target]


def run_pass(banks, coeffs16, taps, alpha_in, beta_in):
    lanes = []
    for lane in range(LANES):
        y = resample_lane(banks[lane], coeffs16, lane)
        detection = detect_lane(y, taps, alpha_in[lane], beta_in[lane])
        moments = moments_lane(y, detection["q"], taps)
        lanes.append(dict(y=y, detection=detection, moments=moments))

    fits = []
    new_coeffs = []
    for s in range(SEGMENTS):
        lane, index = divmod(s, LANE_SEGMENTS)
        valid, updated, phase_fix, gain_fix, trace = solve(lanes[lane]["moments"][index],
                                                           coeffs16[s])
        fits.append(dict(valid=valid, phase_fix=phase_fix, gain_fix=gain_fix, trace=trace))
        new_coeffs.append(updated)
    return lanes, fits, new_coeffs


def run_block(samples3840, config):
    taps = config_taps(config)
    banks = bank_images(samples3840)
    coeffs1 = pass1_coefficients(config.get("phase", 0), config.get("freq", 0),
                                 config.get("gain", 0x1000))
    zeros = [[0] * STATES for _ in range(LANES)]

    # pass 1
    lanes1, fits1, coeffs2 = run_pass(banks, coeffs1, taps, zeros, zeros)

    # pass 2, boundary metrics of pass 1
    alpha_in = [zeros[0]] + [lanes1[k - 1]["detection"]["alpha960"] for k in range(1, LANES)]
    beta_in = [lanes1[k + 1]["detection"]["beta0"] for k in range(LANES - 1)] + [zeros[0]]
    lanes2, fits2, coeffs3 = run_pass(banks, coeffs2, taps, alpha_in, beta_in)

    # final resample and status
    out = final_resample(banks, coeffs3)
    fit_valid = sum(int(f["valid"]) << s for s, f in enumerate(fits1))
    fit_valid |= sum(int(f["valid"]) << (16 + s) for s, f in enumerate(fits2))
    fit_words = [(f["phase_fix"] & 0xFFFF) | ((f["gain_fix"] & 0xFFFF) << 16) for f in fits2]

    return dict(out=out, beats=output_beats(out), fit_valid=fit_valid, fit_words=fit_words,
                taps=taps, banks=banks,
                coeffs=[coeffs1, coeffs2, coeffs3],
                passes=[dict(lanes=lanes1, fits=fits1), dict(lanes=lanes2, fits=fits2)])
