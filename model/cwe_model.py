"""Bit-exact reference model of the Zeballos-CWE number formats."""

COILS = 16
TILE_PIXELS = 128
BEATS_PER_PIXEL = 4


# Helper operations

def rnd(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def rnd_complex(z, shift):
    return (rnd(z[0], shift), rnd(z[1], shift))


def sat(value, width):
    """Clamp to the signed width-bit range, and tell whether it clamped."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def sat_complex(z, width):
    re, clamp_re = sat(z[0], width)
    im, clamp_im = sat(z[1], width)
    return (re, im), clamp_re or clamp_im


def bitlen(value):
    return value.bit_length()


def mag(z):
    return bitlen(max(abs(z[0]), abs(z[1])))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a * conj(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj(z):
    return (z[0], -z[1])


def norm2(z):
    return z[0] * z[0] + z[1] * z[1]


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(z, factor):
    return (z[0] * factor, z[1] * factor)


# Bus words

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unpack_word(word, count=COILS):
    """Coil c of a bus word is bits 32c+31..32c, I in the low half."""
    coils = []
    for c in range(count):
        lane = word >> (32 * c)
        coils.append((to_signed(lane, 16), to_signed(lane >> 16, 16)))
    return coils


def pack_word(coils):
    word = 0
    for c, z in enumerate(coils):
        for half, value in enumerate(z):
            if not -(1 << 15) <= value < (1 << 15):
                raise ValueError(f"coil {c} half {half} value {value} is not 16-bit")
            word |= (value & 0xFFFF) << (32 * c + 16 * half)
    return word


def pixel_beats(word):
    """Stream beat b of a pixel carries coils 4b to 4b+3."""
    return [(word >> (128 * b)) & ((1 << 128) - 1) for b in range(BEATS_PER_PIXEL)]


# Covariance accumulation

def accumulate(vectors, s):
    """Lower triangle A[i][j] (i >= j) after every vector, and the ovf flag."""
    acc = [[(0, 0) for _ in range(i + 1)] for i in range(COILS)]
    ovf = False
    for x in vectors:
        for i in range(COILS):
            for j in range(i + 1):
                product = rnd_complex(cmul_conj(x[i], x[j]), s)
                acc[i][j], clamped = sat_complex(cadd(acc[i][j], product), 32)
                ovf |= clamped
    return acc, ovf


# Coil exponents

def coil_exponents(acc, g):
    return [(bitlen(acc[i][i][0]) - 29 - g) // 2 for i in range(COILS)]


def normalise(acc, exponents, g):
    """R' from A, with the fsat flag of its clamps."""
    fsat = False
    rp = []
    for i in range(COILS):
        row = []
        for j in range(i + 1):
            value, clamped = sat_complex(rnd_complex(acc[i][j], exponents[i] + exponents[j] + g), 32)
            fsat |= clamped
            row.append(value)
        rp.append(row)
    return rp, fsat


# Reciprocal square root

def seed(index):
    """T[i] = round(2^16 / sqrt((i + 0.5) / 8)), round half up, done in integers."""
    # 2^16 / sqrt((2i+1)/16) = 2^18 / sqrt(2i+1); round half up is floor(x + 1/2),
    # which is the largest t with (2t-1)^2 (2i+1) <= 2^38.
    target = 1 << 38
    low, high = 0, 1 << 18
    while low < high:
        mid = (low + high + 1) // 2
        if (2 * mid - 1) ** 2 * (2 * index + 1) <= target:
            low = mid
        else:
            high = mid - 1
    return low


SEED_TABLE = {i: seed(i) for i in range(8, 32)}


def rnd_floor(value, shift):
    """floor(value * 2^-shift)"""
    if shift >= 0:
        return value >> shift
    return value << -shift


def rsqrt(d):
    """(y, h) with 1/sqrt(d) about y 2^-h, for 1 <= d < 2^40."""
    if not 1 <= d < (1 << 40):
        raise ValueError(f"rsqrt operand {d} out of range")
    b = bitlen(d)
    e = 2 * ((b - 1) // 2)
    xf = rnd_floor(d, e - 16)
    y = SEED_TABLE[xf >> 13]
    for _ in range(2):
        s1 = (y * y) >> 16
        t = (xf * s1) >> 16
        u = 3 * (1 << 16) - t
        y = (y * u) >> 17
    return y, 16 + e // 2


# Factor and inverse

class PivotFailure(Exception):
    def __init__(self, column, pivot):
        super().__init__(f"pivot of column {column} is {pivot}")
        self.column = column
        self.pivot = pivot


def scale(a, y, h):
    return sat(rnd(a * y, h), 18)


def scale_complex(a, y, h):
    re, clamp_re = scale(a[0], y, h)
    im, clamp_im = scale(a[1], y, h)
    return (re, im), clamp_re or clamp_im


# pivots below this count as not positive
PIVOT_FLOOR = 1 << 16


def factor(rp):
    """Column loop over R'. Returns L' (i > k), Mm (m <= k), G and fsat.

    Raises PivotFailure with the column of the first pivot that is not
    positive; the clamps seen before it are in the exception's fsat field.
    """
    lp = {}
    mm = {}
    exponent = [0] * COILS
    fsat = False
    for k in range(COILS):
        pivot = rp[k][k][0] - sum(norm2(lp[k, p]) for p in range(k))
        if pivot < PIVOT_FLOOR:
            failure = PivotFailure(k, pivot)
            failure.fsat = fsat
            raise failure
        y, h = rsqrt(pivot)

        for i in range(k + 1, COILS):
            acc = rp[i][k]
            for p in range(k):
                acc = csub(acc, cmul_conj(lp[i, p], lp[k, p]))
            a, clamped = sat_complex(acc, 33)
            fsat |= clamped
            lp[i, k], clamped = scale_complex(a, y, h)
            fsat |= clamped

        for m in range(k):
            acc = (0, 0)
            for p in range(m, k):
                acc = csub(acc, cmul_conj(mm[m, p], lp[k, p]))
            a, clamped = sat_complex(acc, 33)
            fsat |= clamped
            mm[m, k], clamped = scale_complex(a, y, h)
            fsat |= clamped

        mm[k, k] = (rnd(y, 3), 0)
        exponent[k] = h - 3
    return lp, mm, exponent, fsat


# Emitted factor

def emit_rows(mm, row_exponent, exponents):
    """Rows Q[k][j] of L^-1 with X_k in Q[k][k].im, and the fsat flag."""
    full = [row_exponent[j] + exponents[j] for j in range(COILS)]
    rows = []
    x = []
    fsat = False
    for k in range(COILS):
        xk = 15 - max(mag(mm[j, k]) - full[j] for j in range(k + 1))
        row = []
        for j in range(COILS):
            if j > k:
                row.append((0, 0))
                continue
            value, clamped = sat_complex(rnd_complex(conj(mm[j, k]), full[j] - xk), 16)
            fsat |= clamped
            row.append(value)
        row[k] = (row[k][0], xk)
        rows.append(row)
        x.append(xk)
    return rows, x, fsat


# Weights

def pixel_weights(rows, x, sens, wx):
    """Weights w_k of one pixel, and whether its norm was zero."""
    xmin = min(x)
    aligned = []
    for k in range(COILS):
        acc = (0, 0)
        for j in range(k + 1):
            q = rows[k][j] if j < k else (rows[k][k][0], 0)
            acc = cadd(acc, cmul(q, sens[j]))
        aligned.append(rnd_complex(acc, x[k] - xmin))

    shifts = [max(0, mag(a) - 16) for a in aligned]
    mantissa = [rnd_complex(a, e) for a, e in zip(aligned, shifts)]
    emax = max(shifts)
    norm = sum(rnd(norm2(m), 2 * (emax - e)) for m, e in zip(mantissa, shifts))
    if norm == 0:
        return [(0, 0)] * COILS, True

    yn, hn = rsqrt(norm)
    gain = rnd(yn * yn, 17)
    weights = []
    for m, e in zip(mantissa, shifts):
        t = 2 * hn - 17 + 2 * emax - e - xmin - wx
        # The weight clamp raises no flag; a WX set too high shows as full-scale weights.
        weights.append(sat_complex(rnd_complex(cscale(m, gain), t), 16)[0])
    return weights, False


# Engine

def run_case(samples, n, s, wx, tiles):
    """Run one prescan and the given tiles as the engine does.

    samples: 2^n sample words (512-bit, packed as smp_data).
    tiles: list of tiles, each 128 pixel words packed as smp_data (beat b is
    bits 128b+127..128b).
    """
    if len(samples) != 1 << n:
        raise ValueError(f"{len(samples)} sample vectors for n = {n}")
    g = n - s
    acc, ovf = accumulate([unpack_word(w) for w in samples], s)
    exponents = coil_exponents(acc, g)
    rp, fsat = normalise(acc, exponents, g)
    result = {
        "acc": acc, "ovf": ovf, "exponents": exponents, "rp": rp,
        "pivot_failed": False, "pivot_column": 0,
        "factor_rows": [], "weights": [], "zero_norm": 0,
    }

    try:
        lp, mm, row_exponent, factor_fsat = factor(rp)
    except PivotFailure as failure:
        result.update(pivot_failed=True, pivot_column=failure.column, fsat=None)
        return result
    rows, x, emit_fsat = emit_rows(mm, row_exponent, exponents)
    result.update(lp=lp, mm=mm, row_exponent=row_exponent, rows=rows, x=x,
                  fsat=fsat or factor_fsat or emit_fsat,
                  factor_rows=[pack_word(row) for row in rows])

    zero_norm = 0
    for tile in tiles:
        if len(tile) != TILE_PIXELS:
            raise ValueError(f"tile of {len(tile)} pixels")
        for word in tile:
            weights, zero = pixel_weights(rows, x, unpack_word(word), wx)
            zero_norm = min(zero_norm + zero, 0xFFFF)
            result["weights"].append(pack_word(weights))
    result["zero_norm"] = zero_norm
    return result
