import math

import numpy as np

from penticton_model import (
    LANES, PASSES, PASS_COUNT, PASS_INDEX, BANDS, Parameters, PentictonModel, build_image, bf16_round,
)

# OUTPUT TARGETS
# Standard deviation of each pass output in LSBs, and the mean offset of its bias.
# Gate pre-activations are x/16 (sigmoid) and x/32 (tanh); hidden states are Q0.7.
TARGET_SPREAD = {
    "IN": 32, "G1_R": 24, "G1_Z": 24, "G1_NH": 24, "G1_NX": 28,
    "K": 32, "V": 40, "Q": 32, "WO": 32,
    "G2_R": 24, "G2_Z": 24, "G2_NH": 24, "G2_NX": 28,
    "OUT0": 32, "OUT1": 32, "OUT2": 32, "OUT3": 32,
}
TARGET_OFFSET = {"G1_Z": 12, "G2_Z": 12}
BIAS_SPREAD = 0.25                      # random bias, in units of the output spread
SCORE_SPREAD = 1.5                      # spread of scaled scores, in natural-log units
PV_SHIFT = 7                            # attention output in the scale of V

CALIBRATION_GROUPS = (
    ("IN",),
    ("G1_R", "G1_Z", "G1_NH", "G1_NX"),
    ("K", "V", "Q"),
    ("WO",),
    ("G2_R", "G2_Z", "G2_NH", "G2_NX"),
    ("OUT0", "OUT1", "OUT2", "OUT3"),
)


def synthetic_features(frames, seed, speaker=11):
    """Band features with a fixed spectral envelope, syllable-rate energy and noise."""
    voice = np.random.default_rng(speaker)
    envelope = np.cumsum(voice.normal(0.0, 2.0, BANDS))
    envelope -= envelope.mean()
    formants = voice.uniform(10, 110, 3)

    rng = np.random.default_rng(seed)
    bands = np.arange(BANDS)
    phase = rng.uniform(0, 2 * math.pi, 2)
    data = np.zeros((frames, BANDS))
    noise = np.zeros(BANDS)
    for t in range(frames):
        energy = 30.0 * math.sin(2 * math.pi * t / 11.0 + phase[0]) + 10.0 * math.sin(2 * math.pi * t / 4.3 + phase[1])
        drift = formants + 8.0 * np.sin(2 * math.pi * t / np.array([17.0, 23.0, 29.0]))
        peaks = sum(np.exp(-0.5 * ((bands - f) / 6.0) ** 2) for f in drift)
        noise = 0.7 * noise + rng.normal(0.0, 10.0, BANDS)
        data[t] = envelope + energy * (0.3 + peaks) - 10.0 + noise
    return np.clip(np.rint(data), -128, 127).astype(np.int64)


def random_weights(rng):
    weights = []
    for _, _, columns, _ in PASSES:
        w = np.rint(rng.normal(0.0, 40.0, (LANES, columns)))
        weights.append(np.clip(w, -128, 127).astype(np.int64))
    return weights


def neutral_parameters(weights):
    return Parameters(
        weights=weights,
        bias=np.zeros((PASS_COUNT, LANES), dtype=np.int64),
        mult=np.ones((PASS_COUNT, LANES), dtype=np.int64),
        bias_shift=np.zeros(PASS_COUNT, dtype=np.int64),
        out_shift=np.zeros(PASS_COUNT, dtype=np.int64),
        pv_shift=PV_SHIFT,
        score_scale=bf16_round(1, 1, -12),
    )


def collect(params, frames):
    """Per pass, the weight products of every frame (frames x rows), and the raw scores."""
    model = PentictonModel(build_image(params))
    dots = {name: [] for name, _, _, _ in PASSES}
    scores = []
    for features in frames:
        trace = {}
        model.run_frame(features, trace)
        for name, result in trace["passes"].items():
            index = PASS_INDEX[name]
            bias = params.bias[index].astype(np.int64) << int(params.bias_shift[index])
            dots[name].append(np.array(result.accumulators, dtype=np.int64) - bias)
        for head in trace["attention"]["heads"]:
            scores.extend(head["scores"][:trace["ring_count"]])
    return {name: np.array(values) for name, values in dots.items()}, np.array(scores)


def fit_pass(params, index, dots, rng, extra_bias_shift):
    name = PASSES[index][0]
    mean = dots.mean(axis=0)
    spread = np.maximum(dots.std(axis=0), 1.0)
    target = TARGET_SPREAD[name]
    gain = target / spread

    shift = int(math.floor(math.log2(32767.0 / gain.max())))
    shift = max(0, min(63, shift))
    mult = np.clip(np.rint(gain * 2.0 ** shift), 1, 32767).astype(np.int64)

    offset = TARGET_OFFSET.get(name, 0) + rng.normal(0.0, BIAS_SPREAD * target, LANES)
    bias_acc = np.rint(offset / gain - mean).astype(np.int64)
    needed = 0
    while np.abs(bias_acc).max() >= 32767 << needed:
        needed += 1
    bias_shift = min(31, needed + extra_bias_shift)

    params.mult[index] = mult
    params.out_shift[index] = shift
    params.bias_shift[index] = bias_shift
    params.bias[index] = np.rint(bias_acc / 2.0 ** bias_shift).astype(np.int64)


def calibrate(weights, frames, seed, sweeps=2):
    """Chooses multipliers, shifts, biases and the score scale group by group, in pass order.

    A GRU group is fitted three times in a row because its own state feeds its inputs.
    """
    rng = np.random.default_rng(seed)
    params = neutral_parameters(weights)
    for _ in range(sweeps):
        for group in CALIBRATION_GROUPS:
            for _ in range(3 if group[0].startswith("G") else 1):
                dots, scores = collect(params, frames)
                for name in group:
                    index = PASS_INDEX[name]
                    fit_pass(params, index, dots[name], rng, extra_bias_shift=index % 4)
            if group[0] == "K":
                dots, scores = collect(params, frames)
                scale = int(round(SCORE_SPREAD * 2 ** 24 / max(scores.std(), 1.0)))
                params.score_scale = bf16_round(scale, 1, -24)
    params.check()
    return params


def workload_parameters(seed=2024, calibration_frames=96):
    rng = np.random.default_rng(seed)
    weights = random_weights(rng)
    frames = synthetic_features(calibration_frames, seed + 1)
    return calibrate(weights, frames, seed + 2)


def activity_statistics(image, frames, zero_before=None):
    """Saturation counts per pass and for the gates, over a run of frames."""
    model = PentictonModel(image)
    counts = {name: 0 for name, _, _, _ in PASSES}
    counts.update(PV=0, GATE1_NPRE=0, GATE1_STATE=0, GATE2_NPRE=0, GATE2_STATE=0)
    spread = {name: [] for name, _, _, _ in PASSES}
    masks = []
    for number, features in enumerate(frames):
        if zero_before is not None and zero_before[number]:
            model.zero_state()
        trace = {}
        masks.append(model.run_frame(features, trace))
        for name, result in trace["passes"].items():
            counts[name] += result.saturated
            spread[name].append(result.outputs)
        counts["PV"] += trace["attention"]["pv_saturated"]
        counts["GATE1_NPRE"] += trace["gate1"]["npre_saturated"]
        counts["GATE1_STATE"] += trace["gate1"]["state_saturated"]
        counts["GATE2_NPRE"] += trace["gate2"]["npre_saturated"]
        counts["GATE2_STATE"] += trace["gate2"]["state_saturated"]
    elements = len(frames) * LANES
    table = []
    for name in counts:
        values = np.array(spread[name]) if name in spread else None
        table.append((name, counts[name], counts[name] / elements,
                      float(values.std()) if values is not None else float("nan")))
    return table, np.array(masks)
