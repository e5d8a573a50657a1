ROWS = 512
LANES = 4

FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000
SIGN32 = 0x80000000
MASK32 = 0xFFFFFFFF


def fp32_fields(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def bf16_fields(x):
    return (x >> 15) & 1, (x >> 7) & 0xFF, x & 0x7F


def fp32_is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x7FFFFF) != 0


def fp32_add_traced(a, b):
    """FP32 add, returning the result and the list of rules that applied."""
    sign_a, exp_a, frac_a = fp32_fields(a)
    sign_b, exp_b, frac_b = fp32_fields(b)
    tags = []
    if (exp_a == 0 and frac_a != 0) or (exp_b == 0 and frac_b != 0):
        tags.append("subnormal_input")

    # nan and infinity
    if (exp_a == 255 and frac_a != 0) or (exp_b == 255 and frac_b != 0):
        return FP32_NAN, tags + ["nan_input"]
    if exp_a == 255 and exp_b == 255 and sign_a != sign_b:
        return FP32_NAN, tags + ["inf_minus_inf"]
    if exp_a == 255:
        return (sign_a << 31) | FP32_INF, tags + ["inf_input"]
    if exp_b == 255:
        return (sign_b << 31) | FP32_INF, tags + ["inf_input"]

    # zero operands, subnormals included
    if exp_a == 0 and exp_b == 0:
        return (sign_a & sign_b) << 31, tags + ["zero_plus_zero"]
    if exp_a == 0:
        return b, tags + ["zero_input"]
    if exp_b == 0:
        return a, tags + ["zero_input"]

    # exact sum in units of 2^(low - 150)
    low = min(exp_a, exp_b)
    value_a = ((1 << 23) | frac_a) << (exp_a - low)
    value_b = ((1 << 23) | frac_b) << (exp_b - low)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0, tags + ["cancel_to_zero"]
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    width = magnitude.bit_length()
    exponent = width - 1 + low - 23
    if exponent <= 0:
        return sign << 31, tags + ["tiny_flushed"]

    # round to nearest, ties to even
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
            tags.append("tie_up" if rest == half else "rounded_up")
        elif rest == half:
            tags.append("tie_down")
        elif rest:
            tags.append("rounded_down")
        else:
            tags.append("exact")
        if kept == 1 << 24:
            kept >>= 1
            exponent += 1
    else:
        kept = magnitude << (24 - width)
        tags.append("exact")

    if exponent >= 255:
        return (sign << 31) | FP32_INF, tags + ["overflow"]
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF), tags


def fp32_add(a, b):
    return fp32_add_traced(a, b)[0]


def bf16_mul(a, b):
    """Exact product of two BF16 words, as an FP32 word."""
    sign_a, exp_a, frac_a = bf16_fields(a)
    sign_b, exp_b, frac_b = bf16_fields(b)
    sign = sign_a ^ sign_b
    nan_a = exp_a == 255 and frac_a != 0
    nan_b = exp_b == 255 and frac_b != 0
    inf_a = exp_a == 255 and frac_a == 0
    inf_b = exp_b == 255 and frac_b == 0
    zero_a = exp_a == 0
    zero_b = exp_b == 0

    if nan_a or nan_b:
        return FP32_NAN
    if (inf_a and zero_b) or (inf_b and zero_a):
        return FP32_NAN
    if inf_a or inf_b:
        return (sign << 31) | FP32_INF
    if zero_a or zero_b:
        return sign << 31

    product = ((1 << 7) | frac_a) * ((1 << 7) | frac_b)
    width = product.bit_length()
    exponent = width + exp_a + exp_b - 142
    if exponent >= 255:
        return (sign << 31) | FP32_INF
    if exponent <= 0:
        return sign << 31
    fraction = (product << (24 - width)) & 0x7FFFFF
    return (sign << 31) | (exponent << 23) | fraction


def stochastic_round(x, r):
    """FP32 word to BF16 word with the 16-bit random word r."""
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 255 and fraction == 0:
        return x >> 16
    if exponent == 255:
        return ((x >> 16) & 0x8000) | 0x7FC0 | ((x >> 16) & 0x3F)
    return ((x + (r & 0xFFFF)) & MASK32) >> 16


ARX_ROTATIONS = (13, 15, 26, 6, 17, 29, 16, 24)
ARX_PARITY = 0x1BD11BDA


def rotl32(x, count):
    return ((x << count) | (x >> (32 - count))) & MASK32


def arx_state(seed, step, counter, rounds=8):
    """Words (x0, x1) of the random generator after the given number of rounds."""
    k0 = seed & MASK32
    k1 = step & MASK32
    k2 = k0 ^ k1 ^ ARX_PARITY
    x0 = (counter + k0) & MASK32
    x1 = k1
    for i in range(rounds):
        x0 = (x0 + x1) & MASK32
        x1 = rotl32(x1, ARX_ROTATIONS[i]) ^ x0
        if i == 3:
            x0 = (x0 + k1) & MASK32
            x1 = (x1 + k2 + 1) & MASK32
        if i == 7:
            x0 = (x0 + k2) & MASK32
            x1 = (x1 + k0 + 2) & MASK32
    return x0, x1


def random_words(seed, step, row, lane):
    """Random words (rm, rw) of one parameter."""
    x0, x1 = arx_state(seed, step, row * LANES + lane)
    return x0 >> 16, x1 >> 16


def update_steps(g, m, w, beta, lr, rm, rw):
    """Every intermediate word of one parameter's update."""
    moment_product = bf16_mul(beta, m)
    moment_sum, moment_tags = fp32_add_traced(moment_product, g)
    m_next = stochastic_round(moment_sum, rm)
    weight_product = bf16_mul(lr, m_next)
    weight_sum, weight_tags = fp32_add_traced(w << 16, weight_product ^ SIGN32)
    w_next = stochastic_round(weight_sum, rw)
    return {
        "moment_product": moment_product,
        "moment_sum": moment_sum,
        "moment_tags": moment_tags,
        "m_next": m_next,
        "weight_product": weight_product,
        "weight_sum": weight_sum,
        "weight_tags": weight_tags,
        "w_next": w_next,
    }


def update_parameter(g, m, w, beta, lr, rm, rw):
    """One parameter of an update pass, returning (m', w')."""
    steps = update_steps(g, m, w, beta, lr, rm, rw)
    return steps["m_next"], steps["w_next"]


def split_lanes(word, width):
    mask = (1 << width) - 1
    return [(word >> (width * lane)) & mask for lane in range(LANES)]


def join_lanes(values, width):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * lane)
    return word


class WueModel:
    """Bank contents of the block at transaction level.

    Rows not yet filled hold None, and reading them raises an error, because
    the banks power up with unknown contents.
    """

    def __init__(self):
        self.g = [None] * ROWS
        self.m = [None] * ROWS
        self.w = [None] * ROWS

    def _check(self, row):
        if not 0 <= row < ROWS:
            raise ValueError("row %d out of range" % row)
        if self.g[row] is None or self.m[row] is None or self.w[row] is None:
            raise ValueError("row %d read before it was filled" % row)

    def fill(self, row, data):
        if not 0 <= row < ROWS:
            raise ValueError("row %d out of range" % row)
        self.w[row] = split_lanes(data & ((1 << 64) - 1), 16)
        self.m[row] = split_lanes(data >> 64, 16)
        self.g[row] = [0] * LANES

    def accumulate(self, row, data, observer=None):
        self._check(row)
        partials = split_lanes(data, 32)
        for lane in range(LANES):
            total, tags = fp32_add_traced(self.g[row][lane], partials[lane])
            if observer:
                observer(row, lane, total, tags)
            self.g[row][lane] = total

    def update(self, beta, lr, seed, step, rows=ROWS, observer=None):
        """Rows 0 to rows - 1 in order; fewer than 512 rows model a core reset in mid-pass."""
        for row in range(rows):
            self._check(row)
            for lane in range(LANES):
                rm, rw = random_words(seed, step, row, lane)
                steps = update_steps(self.g[row][lane], self.m[row][lane], self.w[row][lane], beta, lr, rm, rw)
                if observer:
                    observer(row, lane, steps)
                self.m[row][lane] = steps["m_next"]
                self.w[row][lane] = steps["w_next"]
                self.g[row][lane] = 0

    def weight_read(self, row):
        self._check(row)
        return join_lanes(self.w[row], 16)

    def moment_word(self, row):
        self._check(row)
        return join_lanes(self.m[row], 16)

    def gradient_word(self, row):
        self._check(row)
        return join_lanes(self.g[row], 32)

    def drain_word(self, row):
        return (self.moment_word(row) << 64) | self.weight_read(row)

    def drain(self):
        return [(row, self.drain_word(row)) for row in range(ROWS)]
