from dataclasses import dataclass

import numpy as np

# NETWORK SHAPE
LANES = 64
BANDS = 128
MASK_BYTES = 256
RING_SLOTS = 64
HEADS = 2
HEAD_WIDTH = LANES // HEADS

# PASS TABLE
# name, base word pair, columns, column source
PASSES = (
    ("IN", 0, 128, "features"),
    ("G1_R", 128, 128, "s1,X"),
    ("G1_Z", 256, 128, "s1,X"),
    ("G1_NH", 384, 64, "s1"),
    ("G1_NX", 448, 64, "X"),
    ("K", 512, 64, "s1"),
    ("V", 576, 64, "s1"),
    ("Q", 640, 64, "s1"),
    ("WO", 704, 64, "ATT"),
    ("G2_R", 768, 128, "s2,O"),
    ("G2_Z", 896, 128, "s2,O"),
    ("G2_NH", 1024, 64, "s2"),
    ("G2_NX", 1088, 64, "O"),
    ("OUT0", 1152, 64, "s2"),
    ("OUT1", 1216, 64, "s2"),
    ("OUT2", 1280, 64, "s2"),
    ("OUT3", 1344, 64, "s2"),
)
PASS_COUNT = len(PASSES)
PASS_INDEX = {name: index for index, (name, _, _, _) in enumerate(PASSES)}

# IMAGE LAYOUT
IMAGE_WORDS = 1536
WORD_BYTES = 64
WEIGHT_WORDS = 1408
PARAM_BASE = 1408
CONST_ROW = 1476
CONST_PV_SHIFT_BYTE = 34
CONST_SCALE_BYTE = 36

# ARITHMETIC CONSTANTS
SIGMOID_KNOTS = (64, 94, 113, 122, 126, 127, 128, 128, 128)
TANH_KNOTS = (0, 59, 97, 116, 123, 126, 127, 128, 128)
LOG2E_Q15 = 47274
EXP_KNOTS = tuple(int(round(2.0 ** (-k / 16) * 32768)) for k in range(17))
PV_SHIFT_OFFSET = 14

BF16_ONE = 0x3F80


# INTEGER ARITHMETIC

def sat8(value):
    return max(-128, min(127, value))


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def requant_raw(acc, mult, shift):
    """Rounded and shifted product before saturation."""
    if not 0 <= shift <= 127:
        raise ValueError("shift out of range")
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return (acc * mult + rounding) >> shift


def requant(acc, mult, shift):
    return sat8(requant_raw(acc, mult, shift))


# GATE FUNCTIONS

def _segment(knots, magnitude):
    if magnitude >= 128:
        return 128
    segment = magnitude >> 4
    fraction = magnitude & 15
    return knots[segment] + (((knots[segment + 1] - knots[segment]) * fraction + 8) >> 4)


def sigmoid8(x):
    """INT8 x/16 in, y/128 out, y in 0..127."""
    v = _segment(SIGMOID_KNOTS, abs(x))
    y = v if x >= 0 else 128 - v
    return max(0, min(127, y))


def tanh8(x):
    """INT8 x/32 in, y/128 out, y in -127..127."""
    v = _segment(TANH_KNOTS, abs(x))
    y = v if x >= 0 else -v
    return max(-127, min(127, y))


SIGMOID_TABLE = np.array([sigmoid8(x) for x in range(-128, 128)], dtype=np.int64)
TANH_TABLE = np.array([tanh8(x) for x in range(-128, 128)], dtype=np.int64)


def gru_element(rp, zp, nx, nh, h):
    r = sigmoid8(rp)
    z = sigmoid8(zp)
    npre = sat8(nx + ((r * nh + 64) >> 7))
    n = tanh8(npre)
    return sat8((z * h + (128 - z) * n + 64) >> 7)


def gru_vector(rp, zp, nx, nh, h, stats=None):
    rp, zp, nx, nh, h = (np.asarray(v, dtype=np.int64) for v in (rp, zp, nx, nh, h))
    r = SIGMOID_TABLE[rp + 128]
    z = SIGMOID_TABLE[zp + 128]
    npre_raw = nx + ((r * nh + 64) >> 7)
    npre = np.clip(npre_raw, -128, 127)
    n = TANH_TABLE[npre + 128]
    h_raw = (z * h + (128 - z) * n + 64) >> 7
    if stats is not None:
        stats["npre_saturated"] = int(np.count_nonzero(npre_raw != npre))
        stats["state_saturated"] = int(np.count_nonzero((h_raw < -128) | (h_raw > 127)))
    return np.clip(h_raw, -128, 127)


# EXACT ROUNDING

def round_significand(numerator, denominator, bits):
    """Round numerator/denominator (> 0) to a significand of the given width, nearest even.

    Returns (significand, exponent) with the value significand * 2**exponent and
    2**(bits-1) <= significand < 2**bits.
    """
    if numerator <= 0 or denominator <= 0:
        raise ValueError("positive value expected")
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        if numerator < (denominator << exponent):
            exponent -= 1
    elif (numerator << -exponent) < denominator:
        exponent -= 1
    shift = bits - 1 - exponent
    if shift >= 0:
        quotient, remainder = divmod(numerator << shift, denominator)
        divisor = denominator
    else:
        divisor = denominator << -shift
        quotient, remainder = divmod(numerator, divisor)
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
    if quotient == 1 << bits:
        quotient >>= 1
        shift -= 1
    return quotient, -shift


# BF16

def bf16_fields(bits):
    """(sign, significand with hidden bit, unbiased exponent); zero gives significand 0."""
    bits &= 0xFFFF
    sign = bits >> 15
    biased = (bits >> 7) & 0xFF
    if biased == 0xFF:
        raise ValueError("BF16 infinity or NaN")
    if biased == 0:
        return sign, 0, 0
    return sign, 0x80 | (bits & 0x7F), biased - 127


def bf16_pack(sign, significand, exponent):
    """significand in 128..255 for the value significand/128 * 2**exponent."""
    if exponent < -126:
        return 0x0000
    if exponent > 127:
        raise OverflowError("BF16 exponent out of range")
    return (sign << 15) | ((exponent + 127) << 7) | (significand & 0x7F)


def bf16_round(numerator, denominator=1, exponent=0):
    """Exact value numerator/denominator * 2**exponent rounded to BF16, nearest even.

    Zero gives +0 and a result below the normal range is flushed to +0.
    """
    if denominator <= 0:
        raise ValueError("positive denominator expected")
    if numerator == 0:
        return 0x0000
    sign = 1 if numerator < 0 else 0
    significand, scale = round_significand(abs(numerator), denominator, 8)
    return bf16_pack(sign, significand, scale + 7 + exponent)


def bf16_to_fraction(bits):
    from fractions import Fraction
    sign, significand, exponent = bf16_fields(bits)
    value = Fraction(significand, 128) * Fraction(2) ** exponent
    return -value if sign else value


def bf16_exact(bits):
    """(integer, exponent) with value integer * 2**exponent."""
    sign, significand, exponent = bf16_fields(bits)
    return (-significand if sign else significand), exponent - 7


def bf16_sub(a, b):
    a_int, a_exp = bf16_exact(a)
    b_int, b_exp = bf16_exact(b)
    low = min(a_exp, b_exp)
    difference = (a_int << (a_exp - low)) - (b_int << (b_exp - low))
    return bf16_round(difference, 1, low)


def bf16_key(bits):
    magnitude = bits & 0x7FFF
    return -magnitude if bits & 0x8000 else magnitude


def bf16_greater(a, b):
    return bf16_key(a) > bf16_key(b)


def bf16_scale(score, scale):
    """score (integer) times a BF16 scale, rounded to BF16."""
    scale_int, scale_exp = bf16_exact(scale)
    return bf16_round(score * scale_int, 1, scale_exp)


def bf16_exp(d):
    """exp(d) for a BF16 d <= 0, as BF16."""
    sign, significand, exponent = bf16_fields(d)
    if significand == 0:
        return BF16_ONE
    if not sign:
        raise ValueError("exponential argument must not be positive")
    if exponent >= 13:
        return 0x0000
    product = significand * LOG2E_Q15
    if exponent >= 6:
        y = product << (exponent - 6)
    else:
        y = product >> (6 - exponent)
    if y >= 1 << 22:
        return 0x0000
    integer = y >> 16
    fraction = y & 0xFFFF
    segment = fraction >> 12
    offset = fraction & 0xFFF
    value = EXP_KNOTS[segment] - (((EXP_KNOTS[segment] - EXP_KNOTS[segment + 1]) * offset) >> 12)
    if value == 32768:
        return bf16_pack(0, 0x80, -integer)
    kept = value >> 7
    dropped = value & 0x7F
    if dropped > 64 or (dropped == 64 and kept & 1):
        kept += 1
    if kept == 256:
        return bf16_pack(0, 0x80, -integer)
    return bf16_pack(0, kept, -1 - integer)


def probability(e):
    """BF16 e in [0, 1] to 0..127, min(127, floor(e*128 + 1/2))."""
    sign, significand, exponent = bf16_fields(e)
    if significand == 0:
        return 0
    if sign:
        raise ValueError("negative exponential")
    if exponent >= 0:
        return min(127, significand << exponent)
    rounded = (significand + (1 << (-exponent - 1))) >> -exponent
    return min(127, rounded)


def bf16_to_fp32(bits):
    return (bits & 0xFFFF) << 16


# FP32

FP32_ZERO = 0x00000000


def fp32_fields(bits):
    """(sign, significand with hidden bit, unbiased exponent); zero and denormals give significand 0."""
    bits &= 0xFFFFFFFF
    sign = bits >> 31
    biased = (bits >> 23) & 0xFF
    if biased == 0xFF:
        raise ValueError("FP32 infinity or NaN")
    if biased == 0:
        return sign, 0, 0
    return sign, (1 << 23) | (bits & 0x7FFFFF), biased - 127


def fp32_add(a, b):
    """IEEE single addition, nearest even, denormal inputs and results flushed to zero."""
    a_sign, a_sig, a_exp = fp32_fields(a)
    b_sign, b_sig, b_exp = fp32_fields(b)
    if a_sig == 0 and b_sig == 0:
        return 0x80000000 if (a_sign and b_sign) else FP32_ZERO
    if a_sig == 0:
        return b & 0xFFFFFFFF
    if b_sig == 0:
        return a & 0xFFFFFFFF
    low = min(a_exp, b_exp)
    a_int = (a_sig << (a_exp - low)) * (-1 if a_sign else 1)
    b_int = (b_sig << (b_exp - low)) * (-1 if b_sign else 1)
    total = a_int + b_int
    if total == 0:
        return FP32_ZERO
    sign = 1 if total < 0 else 0
    significand, scale = round_significand(abs(total), 1, 24)
    exponent = scale + low
    if exponent < -126:
        return FP32_ZERO
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def fp32_reciprocal(bits):
    """Returns (R, E) with 1/S = R * 2**-(14 + E) for S = M * 2**(E - 23), R = floor(2**37 / M)."""
    sign, significand, exponent = fp32_fields(bits)
    if sign or significand == 0 or not 0 <= exponent <= 6:
        raise ValueError("softmax sum out of range")
    return (1 << 37) // significand, exponent


# PARAMETERS AND IMAGE

@dataclass
class Parameters:
    weights: list                       # per pass, int array rows x columns
    bias: np.ndarray                    # (17, 64), signed 16 bit
    mult: np.ndarray                    # (17, 64), signed 16 bit
    bias_shift: np.ndarray              # (17,), 0..31
    out_shift: np.ndarray               # (17,), 0..63
    pv_shift: int = 7                   # 0..63
    score_scale: int = 0x3F80           # BF16 bits

    def check(self):
        for index, (name, _, columns, _) in enumerate(PASSES):
            w = np.asarray(self.weights[index])
            if w.shape != (LANES, columns):
                raise ValueError(f"{name}: weight shape {w.shape}")
            if w.min() < -128 or w.max() > 127:
                raise ValueError(f"{name}: weight out of INT8 range")
        for label, array in (("bias", self.bias), ("mult", self.mult)):
            array = np.asarray(array)
            if array.shape != (PASS_COUNT, LANES):
                raise ValueError(f"{label} shape {array.shape}")
            if array.min() < -32768 or array.max() > 32767:
                raise ValueError(f"{label} out of 16-bit range")
        if np.min(self.bias_shift) < 0 or np.max(self.bias_shift) > 31:
            raise ValueError("bias shift out of range")
        if np.min(self.out_shift) < 0 or np.max(self.out_shift) > 63:
            raise ValueError("output shift out of range")
        if not 0 <= self.pv_shift <= 63:
            raise ValueError("P x V shift out of range")
        bf16_fields(self.score_scale)


def build_image(params):
    """Image of 1,536 word pairs as a (1536, 64) uint8 array, byte i of word a at [a, i]."""
    params.check()
    image = np.zeros((IMAGE_WORDS, WORD_BYTES), dtype=np.uint8)

    for index, (_, base, columns, _) in enumerate(PASSES):
        w = np.asarray(params.weights[index], dtype=np.int64)
        image[base:base + columns, :] = (w.T & 0xFF).astype(np.uint8)

    for index in range(PASS_COUNT):
        bias = np.asarray(params.bias[index], dtype=np.int64) & 0xFFFF
        mult = np.asarray(params.mult[index], dtype=np.int64) & 0xFFFF
        row = PARAM_BASE + 4 * index
        image[row + 0] = bias & 0xFF
        image[row + 1] = bias >> 8
        image[row + 2] = mult & 0xFF
        image[row + 3] = mult >> 8

    constants = image[CONST_ROW]
    for index in range(PASS_COUNT):
        constants[2 * index] = int(params.bias_shift[index])
        constants[2 * index + 1] = int(params.out_shift[index])
    constants[CONST_PV_SHIFT_BYTE] = params.pv_shift
    constants[CONST_SCALE_BYTE] = params.score_scale & 0xFF
    constants[CONST_SCALE_BYTE + 1] = (params.score_scale >> 8) & 0xFF
    return image


def parse_image(image):
    image = np.asarray(image, dtype=np.int64)
    if image.shape != (IMAGE_WORDS, WORD_BYTES):
        raise ValueError(f"image shape {image.shape}")
    signed = np.where(image >= 128, image - 256, image)

    weights = []
    for _, base, columns, _ in PASSES:
        weights.append(signed[base:base + columns, :].T.copy())

    bias = np.zeros((PASS_COUNT, LANES), dtype=np.int64)
    mult = np.zeros((PASS_COUNT, LANES), dtype=np.int64)
    for index in range(PASS_COUNT):
        row = PARAM_BASE + 4 * index
        bias[index] = image[row] | (image[row + 1] << 8)
        mult[index] = image[row + 2] | (image[row + 3] << 8)
    bias = np.where(bias >= 32768, bias - 65536, bias)
    mult = np.where(mult >= 32768, mult - 65536, mult)

    constants = image[CONST_ROW]
    bias_shift = np.array([constants[2 * i] & 31 for i in range(PASS_COUNT)], dtype=np.int64)
    out_shift = np.array([constants[2 * i + 1] & 63 for i in range(PASS_COUNT)], dtype=np.int64)
    pv_shift = int(constants[CONST_PV_SHIFT_BYTE]) & 63
    scale = int(constants[CONST_SCALE_BYTE]) | (int(constants[CONST_SCALE_BYTE + 1]) << 8)
    return Parameters(weights, bias, mult, bias_shift, out_shift, pv_shift, scale)


# SCORE AND SOFTMAX

def softmax_head(scores, count, scale, trace=None):
    """Probabilities (64 values, 0..127) and the reciprocal (R, E) of one head."""
    scaled = [bf16_scale(int(s), scale) for s in scores]
    maximum = None
    for slot in range(count):
        if maximum is None or bf16_greater(scaled[slot], maximum):
            maximum = scaled[slot]

    exponentials = []
    for slot in range(RING_SLOTS):
        if slot < count:
            exponentials.append(bf16_exp(bf16_sub(scaled[slot], maximum)))
        else:
            exponentials.append(0x0000)
    probabilities = [probability(e) if slot < count else 0 for slot, e in enumerate(exponentials)]

    even = FP32_ZERO
    odd = FP32_ZERO
    for slot in range(0, RING_SLOTS, 2):
        even = fp32_add(even, bf16_to_fp32(exponentials[slot]))
        odd = fp32_add(odd, bf16_to_fp32(exponentials[slot + 1]))
    total = fp32_add(even, odd)
    reciprocal, exponent = fp32_reciprocal(total)

    if trace is not None:
        trace.update(scaled=scaled, maximum=maximum, exponentials=exponentials,
                     probabilities=probabilities, even=even, odd=odd, total=total,
                     reciprocal=reciprocal, reciprocal_exponent=exponent)
    return probabilities, reciprocal, exponent


# FRAME

@dataclass
class PassResult:
    accumulators: list
    outputs: np.ndarray
    saturated: int


class PentictonModel:
    """Frame-level model: hidden states, ring and the pass sequence over one image."""

    def __init__(self, image):
        self.load_image(image)
        self.ring_keys = np.zeros((RING_SLOTS, LANES), dtype=np.int64)
        self.ring_values = np.zeros((RING_SLOTS, LANES), dtype=np.int64)
        self.frames = 0
        self.zero_state()

    def load_image(self, image):
        self.image = np.array(image, dtype=np.uint8)
        self.params = parse_image(self.image)
        self._weights = [np.asarray(w, dtype=np.int64) for w in self.params.weights]

    def zero_state(self):
        """Clear or reset: hidden states, ring pointer and count; weights and ring contents stay."""
        self.state1 = np.zeros(LANES, dtype=np.int64)
        self.state2 = np.zeros(LANES, dtype=np.int64)
        self.ring_pointer = 0
        self.ring_count = 0

    def weight_pass(self, index, activations):
        params = self.params
        activations = np.asarray(activations, dtype=np.int64)
        dot = self._weights[index] @ activations
        bias_shift = int(params.bias_shift[index])
        shift = int(params.out_shift[index])
        accumulators = []
        outputs = np.zeros(LANES, dtype=np.int64)
        saturated = 0
        for row in range(LANES):
            acc = wrap32((int(params.bias[index, row]) << bias_shift) + int(dot[row]))
            raw = requant_raw(acc, int(params.mult[index, row]), shift)
            outputs[row] = sat8(raw)
            saturated += raw != outputs[row]
            accumulators.append(acc)
        return PassResult(accumulators, outputs, int(saturated))

    def attention(self, query, trace=None):
        params = self.params
        count = self.ring_count
        attended = np.zeros(LANES, dtype=np.int64)
        head_traces = []
        saturated = 0
        pv_accumulators = []
        for head in range(HEADS):
            lanes = slice(head * HEAD_WIDTH, (head + 1) * HEAD_WIDTH)
            scores = self.ring_keys[:, lanes] @ query[lanes]
            head_trace = {"scores": [int(s) for s in scores]} if trace is not None else None
            probabilities, reciprocal, exponent = softmax_head(scores, count, params.score_scale, head_trace)
            head_traces.append(head_trace)

            products = np.array(probabilities, dtype=np.int64) @ self.ring_values[:, lanes]
            shift = params.pv_shift + PV_SHIFT_OFFSET + exponent
            for offset, value in enumerate(products):
                acc = wrap32(int(value))
                raw = requant_raw(acc, reciprocal, shift)
                attended[head * HEAD_WIDTH + offset] = sat8(raw)
                saturated += raw != sat8(raw)
                pv_accumulators.append(acc)
        if trace is not None:
            trace["heads"] = head_traces
            trace["pv_accumulators"] = pv_accumulators
            trace["pv_saturated"] = int(saturated)
        return attended

    def run_frame(self, features, trace=None):
        """One frame: 128 INT8 features in, 256 INT8 mask bytes out (byte n = output row n)."""
        features = np.asarray(features, dtype=np.int64)
        if features.shape != (BANDS,) or features.min() < -128 or features.max() > 127:
            raise ValueError("a frame is 128 INT8 features")
        results = {}

        def run(name, activations):
            result = self.weight_pass(PASS_INDEX[name], activations)
            results[name] = result
            return result.outputs

        # input projection and GRU 1
        x = run("IN", features)
        stacked = np.concatenate([self.state1, x])
        gate_stats1 = {}
        r = run("G1_R", stacked)
        z = run("G1_Z", stacked)
        nh = run("G1_NH", self.state1)
        nx = run("G1_NX", x)
        self.state1 = gru_vector(r, z, nx, nh, self.state1, gate_stats1)

        # keys, values and the ring write
        key = run("K", self.state1)
        value = run("V", self.state1)
        query = run("Q", self.state1)
        slot = self.ring_pointer
        self.ring_keys[slot] = key
        self.ring_values[slot] = value
        self.ring_count = min(RING_SLOTS, self.ring_count + 1)

        # scores, softmax and P x V
        attention_trace = {} if trace is not None else None
        attended = self.attention(query, attention_trace)
        self.ring_pointer = (slot + 1) % RING_SLOTS

        # output of attention and GRU 2
        o = run("WO", attended)
        stacked = np.concatenate([self.state2, o])
        gate_stats2 = {}
        r2 = run("G2_R", stacked)
        z2 = run("G2_Z", stacked)
        nh2 = run("G2_NH", self.state2)
        nx2 = run("G2_NX", o)
        self.state2 = gru_vector(r2, z2, nx2, nh2, self.state2, gate_stats2)

        # output projection
        mask = np.concatenate([run(f"OUT{k}", self.state2) for k in range(4)])
        self.frames += 1

        if trace is not None:
            trace.update(
                passes=results, slot=slot, ring_count=self.ring_count,
                state1=self.state1.copy(), state2=self.state2.copy(),
                attended=attended, attention=attention_trace,
                gate1=gate_stats1, gate2=gate_stats2,
                features=features.copy(), mask=mask.copy(),
            )
        return mask


# STREAM FORMATS

def feature_beats(features):
    """Eight 128-bit beats; band b in byte b mod 16 of beat b / 16."""
    data = np.asarray(features, dtype=np.int64) & 0xFF
    return [int.from_bytes(bytes(int(v) for v in data[16 * beat:16 * beat + 16]), "little")
            for beat in range(8)]


def mask_beats(mask):
    """Sixteen 128-bit beats; byte n of the frame = output row n."""
    data = np.asarray(mask, dtype=np.int64) & 0xFF
    return [int.from_bytes(bytes(int(v) for v in data[16 * beat:16 * beat + 16]), "little")
            for beat in range(16)]


def word_pair_value(image, address):
    return int.from_bytes(bytes(int(v) for v in image[address]), "little")


def weight_load_beats(image, start=0, count=IMAGE_WORDS):
    """Four 128-bit beats per word pair; beat k carries bytes 16k..16k+15."""
    beats = []
    for address in range(start, start + count):
        value = word_pair_value(image, address)
        beats.extend((value >> (128 * k)) & ((1 << 128) - 1) for k in range(4))
    return beats
