"""Vectors for the rsqrt and pixel norm unit testbenches, from the bit-exact model.

Run from the project root. Writes rsqrt_vectors.hex and pixel_*.hex into --out
(build/datapath). --wrong-rsqrt N and --wrong-weight N flip one expected value
to show that the testbenches catch it. Every expected value from the model is
also recomputed by reference.py, written from the specification text, and the
script stops where the two differ.
"""
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.environ.get("CWE_ROOT", os.getcwd())
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)
import cwe_model as model  # noqa: E402
import datapath_reference as reference  # noqa: E402

OUT = "build/datapath"

# M rows of each lane (15 - S_l)
LANE_ROWS = [[15 - i for i in s] for s in ([0, 7, 11, 12], [1, 6, 9, 14], [2, 5, 10, 13], [3, 4, 8, 15])]


def model_rsqrt(d):
    if d == 0:
        return 0, 0
    return model.rsqrt(d)


def rsqrt_values(rng):
    values = [0]
    values += [1 << k for k in range(40)]
    values += [(1 << k) - 1 for k in range(1, 41)]
    values += [(1 << k) + 1 for k in range(1, 40)]
    # edges of every seed interval at every even exponent
    for e in range(0, 39, 2):
        for i in range(8, 33):
            for delta in (-1, 0, 1):
                xf = (i << 13) + delta
                if not (1 << 16) <= xf < (1 << 18):
                    continue
                # d with floor(d * 2^(16-e)) = xf, lowest and highest
                if e <= 16:
                    low = xf >> (16 - e)
                    for d in (low, low + 1):
                        if 1 <= d < (1 << 40):
                            values.append(d)
                else:
                    low = xf << (e - 16)
                    high = ((xf + 1) << (e - 16)) - 1
                    for d in (low, high):
                        if 1 <= d < (1 << 40):
                            values.append(d)
    for _ in range(3000):
        bits = rng.randint(1, 40)
        values.append(rng.randrange(1 << (bits - 1), 1 << bits))
    # every fraction once, at e = 16
    values += list(range(1 << 16, 1 << 18))
    return values


def write_rsqrt(rng, wrong):
    values = rsqrt_values(rng)
    lines = [f"{len(values):016x}"]
    for n, d in enumerate(values):
        y, h = model_rsqrt(d)
        ry, rh = reference.rsqrt(d) if d else (0, 0)
        if (y, h) != (ry, rh):
            raise SystemExit(f"model and own reference differ at rsqrt({d}): {(y, h)} {(ry, rh)}")
        if n == wrong:
            y ^= 1
        lines.append(f"{(h << 57) | (y << 40) | d:016x}")
    with open(os.path.join(OUT, "rsqrt_vectors.hex"), "w") as f:
        f.write("// rsqrt vectors from make_vectors.py: count, then {shift, mantissa, value}\n")
        f.write("\n".join(lines) + "\n")
    return len(values)


def random_q(rng, full_scale):
    """Rows of Q with a real diagonal; the model reads only its real half."""
    rows = []
    for k in range(16):
        bits = 16 if full_scale else rng.randint(4, 16)
        row = []
        for j in range(16):
            if j > k:
                row.append((0, 0))
            elif full_scale:
                row.append((-32768, 0 if j == k else -32768))
            else:
                lim = 1 << (bits - 1)
                row.append((rng.randrange(-lim, lim), 0 if j == k else rng.randrange(-lim, lim)))
        rows.append(row)
    return rows


def random_sens(rng, kind):
    if kind == "zero":
        return [(0, 0)] * 16
    if kind == "full":
        return [(-32768, 32767)] * 16
    if kind == "peak":
        return [(-32768, -32768)] * 16
    if kind == "boundary":
        return [(1, 0), (-32768, 0), (0, -32768), (-32768, 0)] + [(rng.randrange(-300, 300), 0) for _ in range(12)]
    if kind == "wide":
        return [(rng.choice([-32768, 32767, rng.randrange(-32768, 32768)]),
                 rng.choice([-32768, 32767, rng.randrange(-32768, 32768)])) for _ in range(16)]
    if kind == "tiny":
        return [(rng.randint(-1, 1), rng.randint(-1, 1)) for _ in range(16)]
    bits = rng.randint(1, 16)
    lim = 1 << (bits - 1)
    return [(rng.randrange(-lim, lim), rng.randrange(-lim, lim)) for _ in range(16)]


def lane_parts(rows, sens):
    parts = []
    for k in range(16):
        word = 0
        total = [0, 0]
        for lane, mrows in enumerate(LANE_ROWS):
            acc = [0, 0]
            for j in mrows:
                if j <= k:
                    q = rows[k][j] if j < k else (rows[k][k][0], 0)
                    p = model.cmul(q, sens[j])
                    acc[0] += p[0]
                    acc[1] += p[1]
            for half in range(2):
                if not -(1 << 35) <= acc[half] < (1 << 35):
                    raise SystemExit("lane partial out of 36 bits")
                total[half] += acc[half]
            word |= ((acc[0] & ((1 << 36) - 1)) | ((acc[1] & ((1 << 36) - 1)) << 36)) << (72 * lane)
        parts.append((word, tuple(total)))
    return parts


def write_pixels(rng, wrong):
    # (mode, pixels, kind of data): mode 0 sustained at 48 cycles, 1 random spacing with back-pressure
    groups = [(0, 24, "normal"), (1, 24, "normal"), (1, 12, "mixed"), (0, 16, "mixed"),
              (1, 8, "full"), (1, 16, "wide"), (0, 12, "normal"), (1, 24, "mixed"),
              (1, 16, "normal"), (0, 20, "wide"), (1, 12, "flat"), (0, 12, "far"), (1, 12, "full"), (1, 4, "peak"), (1, 2, "boundary")]
    config = [f"{len(groups):042x}"]
    parts_lines = []
    expect_lines = []
    norm_lines = []
    pixel = 0
    stats = {"zero": 0, "saturated": 0, "weights": 0}
    for mode, count, kind in groups:
        full = kind == "full"
        rows = random_q(rng, full)
        if kind == "flat":
            # diagonal only, so every output has about the same size and N nears 2^37
            for k in range(16):
                rows[k] = [(0, 0)] * 16
                rows[k][k] = (rng.choice([-32768, 32767, rng.randrange(-32768, 32768)]), 0)
        if kind == "peak":
            # outputs just below 2^31 on both halves, so N reaches 2^37
            for k in range(16):
                rows[k] = [(0, 0)] * 16
                rows[k][k] = (-32768, 0)
                if k > 0:
                    rows[k][k - 1] = (-32767, 0)
        if kind == "boundary":
            # aligned outputs of -(2^17 - 1) and -(2^19 - 1) after rounding up,
            # just below a power of two in magnitude
            rows = [[(0, 0)] * 16 for _ in range(16)]
            for k in range(16):
                rows[k][k] = (1, 0)
            rows[1][1] = (4, 0)
            rows[1][0] = (1, 0)
            rows[2][2] = (4, 0)
            rows[2][0] = (0, 1)
            rows[3][3] = (32, 0)
            rows[3][0] = (1, 0)
        if kind == "far":
            x = [rng.randint(96, 104) for _ in range(16)]
        elif kind == "boundary":
            x = [1] * 15 + [0]
        elif kind == "peak":
            x = [3] * 16
        elif kind == "flat":
            x = [rng.randint(-4, 4)] * 16
        elif kind == "wide":
            base = rng.randint(-60, 40)
            x = [base + rng.randint(0, 45) for _ in range(16)]
        else:
            base = rng.randint(-40, 20)
            x = [base + rng.randint(0, 8) for _ in range(16)]
        x = [max(-128, min(127, v)) for v in x]
        wx = rng.randint(0, 63)
        # aim WX near the level that keeps most weights in range
        if kind in ("normal", "mixed", "full", "peak", "boundary"):
            wx = max(0, min(63, 30 + min(x) + rng.randint(-20, 4)))
        elif kind == "far":
            wx = rng.randint(40, 63)
        for k in range(16):
            rows[k][k] = (rows[k][k][0], x[k])
        exp_word = 0
        for k in range(16):
            exp_word |= (x[k] & 0xFF) << (8 * k)
        xmin = min(x)
        config.append(f"{(count << 152) | (mode << 144) | (wx << 136) | ((xmin & 0xFF) << 128) | exp_word:042x}")
        for _ in range(count):
            if kind == "full":
                sk = "full"
            elif kind == "flat":
                sk = "wide"
            elif kind == "peak":
                sk = "peak"
            elif kind == "boundary":
                sk = "boundary"
            elif kind == "mixed":
                sk = rng.choice(["zero", "tiny", "normal", "normal"])
            else:
                sk = "normal"
            sens = random_sens(rng, sk)
            weights, zero = model.pixel_weights(rows, x, sens, wx)
            parts = lane_parts(rows, sens)
            own, own_zero, info = reference.weights([p[1] for p in parts], x, xmin, wx)
            norm_lines.append(f"{info['N']:010x}")
            if (own, own_zero) != (weights, zero):
                raise SystemExit(f"model and own reference differ at pixel {pixel}")
            stats["zero"] += zero
            for w in weights:
                stats["weights"] += 1
                stats["saturated"] += any(abs(v) >= 32767 for v in w)
            for k in range(16):
                parts_lines.append(f"{parts[k][0]:072x}")
                re, im = weights[k]
                word = (re & 0xFFFF) | ((im & 0xFFFF) << 16)
                flag = 1 if (zero and k == 15) else 0
                if pixel * 16 + k == wrong:
                    word ^= 1
                expect_lines.append(f"{(flag << 32) | word:09x}")
            pixel += 1
    # Pixels that expose each rounding and clamp, found by search
    edges_missing = {(half, edge) for half in range(2) for edge in (32768, -32769)}
    for variant in ("align", "mantissa", "weight", "clamp"):
        found = 0
        tries = 0
        while (found < 3) if variant != "clamp" else edges_missing:
            tries += 1
            if tries > 200000:
                raise SystemExit(f"no pixel exposes {variant}")
            if variant == "clamp":
                # identity rows and small sensitivities, so that the rounded
                # weight can land exactly on 32768 or -32769
                rows = [[(0, 0)] * 16 for _ in range(16)]
                x = [0] * 16
                for k in range(16):
                    rows[k][k] = (1, 0)
                lim = rng.choice([2, 4, 16, 64, 256])
                sens = [(rng.randrange(-lim, lim), rng.randrange(-lim, lim)) if rng.random() < 0.3 else (0, 0)
                        for _ in range(16)]
                xmin = 0
                wx = rng.randint(0, 40)
            else:
                rows = random_q(rng, False)
                base = rng.randint(-30, 10)
                x = [base + rng.randint(0, 12) for _ in range(16)]
                xmin = min(x)
                wx = max(0, min(63, 30 + xmin + rng.randint(-16, 8)))
                for k in range(16):
                    rows[k][k] = (rows[k][k][0], x[k])
                sens = random_sens(rng, "normal")
            parts = lane_parts(rows, sens)
            y = [p[1] for p in parts]
            good, _, info = reference.weights(y, x, xmin, wx)
            bad, _, _ = reference.weights(y, x, xmin, wx, variant)
            if good == bad:
                continue
            if variant == "clamp":
                edges = {(half, reference.rnd(mk[half] * info["gN"], t))
                         for mk, t in zip(info["m"], info["t"]) for half in range(2)}
                if not edges & edges_missing:
                    continue
                edges_missing -= edges
            weights, zero = model.pixel_weights(rows, x, sens, wx)
            if (weights, zero) != (good, False):
                raise SystemExit(f"model and own reference differ at pixel {pixel}")
            found += 1
            norm_lines.append(f"{info['N']:010x}")
            exp_word = 0
            for k in range(16):
                exp_word |= (x[k] & 0xFF) << (8 * k)
            config.append(f"{(1 << 152) | (1 << 144) | (wx << 136) | ((xmin & 0xFF) << 128) | exp_word:042x}")
            for k in range(16):
                parts_lines.append(f"{parts[k][0]:072x}")
                re, im = weights[k]
                word = (re & 0xFFFF) | ((im & 0xFFFF) << 16)
                if pixel * 16 + k == wrong:
                    word ^= 1
                expect_lines.append(f"{word:09x}")
            pixel += 1
        print(f"{variant}: {tries} pixels tried")
    config[0] = f"{len(config) - 1:042x}"

    with open(os.path.join(OUT, "pixel_config.hex"), "w") as f:
        f.write("// pixel norm groups from make_vectors.py: count, then {pixels, mode, WX, Xmin, X_15..X_0}\n")
        f.write("\n".join(config) + "\n")
    with open(os.path.join(OUT, "pixel_parts.hex"), "w") as f:
        f.write("// pixel norm parts from make_vectors.py: part_data of outputs 0 to 15 of each pixel\n")
        f.write("\n".join(parts_lines) + "\n")
    with open(os.path.join(OUT, "pixel_norms.hex"), "w") as f:
        f.write("// pixel norm N of each pixel from make_vectors.py (own reference, formulas as in the model)\n")
        f.write("\n".join(norm_lines) + "\n")
    with open(os.path.join(OUT, "pixel_weights.hex"), "w") as f:
        f.write("// pixel norm weights from make_vectors.py: {zero norm, imaginary, real} of coils 0 to 15\n")
        f.write("\n".join(expect_lines) + "\n")
    return pixel, stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrong-rsqrt", type=int, default=-1)
    parser.add_argument("--wrong-weight", type=int, default=-1)
    parser.add_argument("--out", default="build/datapath")
    args = parser.parse_args()
    global OUT
    OUT = args.out
    os.makedirs(OUT, exist_ok=True)
    rng = random.Random(20240607)
    print("rsqrt vectors:", write_rsqrt(rng, args.wrong_rsqrt))
    print("pixels, stats:", write_pixels(rng, args.wrong_weight))


if __name__ == "__main__":
    main()
