# ------------------------------------------------------------------------------
# channel.py   Synthetic partial-response read channel
# ------------------------------------------------------------------------------

import numpy as np

BLOCK        = 3840
LANES        = 4
SUB_BLOCK    = BLOCK // LANES
KERNEL_HALF  = 32
GUARD        = KERNEL_HALF + 8

DEFAULTS = dict(phase0=0.0, drift=0.0, curvature=0.0, gain=1.0, gain_slope=0.0,
                noise_sigma=0.0, seed=1)


def settings(table):
    merged = dict(DEFAULTS)
    merged.update(table or {})
    return merged


def symbols(seed, count):
    rng = np.random.default_rng([seed, 0x5359])
    return 1 - 2 * rng.integers(0, 2, count)


# delay of symbol index, the ideal resampler phase
def timing(channel, index, origin=0):
    index = np.asarray(index, dtype=float) - origin
    return channel["phase0"] + channel["drift"] * index + channel["curvature"] * index * index


# amplitude of symbol index
def gain(channel, index, origin=0):
    index = np.asarray(index, dtype=float) - origin
    return channel["gain"] * (1.0 + channel["gain_slope"] * index)


# ------------------------------------------------------------------------------
# Waveform
# ------------------------------------------------------------------------------

def noiseless(channel, levels, origin):
    # Symbol i is centred at sample position i + timing(i), so the ADC sample n
    # carries the band-limited signal at symbol time tau with tau + timing(tau) = n.
    positions = np.arange(BLOCK, dtype=float)
    tau = positions.copy()
    for _ in range(6):
        tau = positions - timing(channel, tau, origin)

    offsets = np.arange(-KERNEL_HALF, KERNEL_HALF + 1)
    nearest = np.floor(tau).astype(int)
    index = nearest[:, None] + offsets[None, :]
    distance = tau[:, None] - index
    window = 0.5 + 0.5 * np.cos(np.pi * distance / (KERNEL_HALF + 1))
    kernel = np.sinc(distance) * window
    return (levels[index + GUARD] * kernel).sum(axis=1)


def pr_levels(taps, bits_seed):
    count = BLOCK + 2 * GUARD
    a = symbols(bits_seed, count)
    levels = np.zeros(count)
    for k, tap in enumerate(taps):
        levels[k:] += tap * a[:count - k]
    # taps are in resampled-sample units, twice the input LSB
    return levels / 2.0, a[GUARD:GUARD + BLOCK]


def block_samples(channel_table, taps, per_lane=None):
    base = settings(channel_table)
    levels, a = pr_levels(taps, base["seed"])

    # per-lane channels count their timing and gain from the sub-block start
    if per_lane:
        lane_tables = [settings({**base, **(lane or {})}) for lane in per_lane]
        origins = [SUB_BLOCK * lane for lane in range(LANES)]
    else:
        lane_tables = [base] * LANES
        origins = [0] * LANES

    samples = np.zeros(BLOCK)
    truth_phase = np.zeros(BLOCK)
    truth_gain = np.zeros(BLOCK)
    index = np.arange(BLOCK)
    for lane, channel in enumerate(lane_tables):
        part = slice(SUB_BLOCK * lane, SUB_BLOCK * (lane + 1))
        origin = origins[lane]
        clean = noiseless(channel, levels, origin) * gain(channel, index, origin)
        rng = np.random.default_rng([channel["seed"], 0x4E4F, lane])
        noisy = clean + channel["noise_sigma"] * rng.standard_normal(BLOCK)
        samples[part] = noisy[part]
        truth_phase[part] = timing(channel, index[part], origin)
        truth_gain[part] = gain(channel, index[part], origin)

    quantized = np.clip(np.round(samples), -128, 127).astype(int)
    return [int(v) for v in quantized], dict(symbols=a, phase=truth_phase, gain=truth_gain)
