"""Own reference of rsqrt and the pixel weights, written from the specification text."""
from decimal import Decimal, getcontext, ROUND_HALF_UP, ROUND_FLOOR

getcontext().prec = 60


def rnd(v, t):
    if t > 0:
        return (v + (1 << (t - 1))) >> t
    if t == 0:
        return v
    return v << -t


def sat(v, w):
    return max(-(1 << (w - 1)), min((1 << (w - 1)) - 1, v))


def loose_sat(v):
    """Clamp that lets 32768 and -32769 through, wrapped to 16 bits."""
    if -32769 <= v <= 32768:
        return ((v + 32768) & 0xFFFF) - 32768
    return sat(v, 16)


def bitlen(v):
    return v.bit_length()


def mag(z):
    return bitlen(max(abs(z[0]), abs(z[1])))


def seed_table():
    table = {}
    for i in range(8, 32):
        x = Decimal(2 ** 16) / ((Decimal(i) + Decimal("0.5")) / 8).sqrt()
        table[i] = int(x.quantize(Decimal(1), rounding=ROUND_HALF_UP))
    return table


T = seed_table()


def rsqrt(d, trace=None):
    b = bitlen(d)
    e = 2 * ((b - 1) // 2)
    shift = 16 - e
    xf = d << shift if shift >= 0 else d >> -shift
    y = T[xf >> 13]
    if trace is not None:
        trace.append(("xf", xf)); trace.append(("y0", y))
    for _ in range(2):
        s1 = (y * y) >> 16
        t = (xf * s1) >> 16
        u = 3 * 2 ** 16 - t
        y = (y * u) >> 17
        if trace is not None:
            trace += [("s1", s1), ("t", t), ("u", u), ("y", y)]
    return y, 16 + e // 2


def floor_shift(v, t):
    return v >> t if t >= 0 else v << -t


def weights(Y, X, Xmin, WX, variant=None):
    """variant names one rounding or clamp to get wrong, to find inputs that expose it."""
    align = floor_shift if variant == "align" else rnd
    scale = floor_shift if variant == "mantissa" else rnd
    term = floor_shift if variant == "norm" else rnd
    final = floor_shift if variant == "weight" else rnd
    A = [(align(y[0], X[k] - Xmin), align(y[1], X[k] - Xmin)) for k, y in enumerate(Y)]
    e = [max(0, mag(a) - 16) for a in A]
    m = [(scale(a[0], ek), scale(a[1], ek)) for a, ek in zip(A, e)]
    emax = max(e)
    N = sum(term(mk[0] ** 2 + mk[1] ** 2, 2 * (emax - ek)) for mk, ek in zip(m, e))
    if N == 0:
        return [(0, 0)] * 16, True, dict(A=A, e=e, m=m, emax=emax, N=N)
    yN, hN = rsqrt(N)
    gN = rnd(yN * yN, 17)
    w = []
    ts = []
    for mk, ek in zip(m, e):
        t = 2 * hN - 17 + 2 * emax - ek - Xmin - WX
        ts.append(t)
        if variant == "clamp":
            w.append((loose_sat(final(mk[0] * gN, t)), loose_sat(final(mk[1] * gN, t))))
        else:
            w.append((sat(final(mk[0] * gN, t), 16), sat(final(mk[1] * gN, t), 16)))
    return w, False, dict(A=A, e=e, m=m, emax=emax, N=N, yN=yN, hN=hN, gN=gN, t=ts)
