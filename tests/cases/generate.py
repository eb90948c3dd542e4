#!/usr/bin/env python3
"""Writes the testbench cases of tests/cases from the bit-exact model."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import cwe_model as model  # noqa: E402

COILS = model.COILS
TILE_PIXELS = model.TILE_PIXELS
CONFIG_LINES = 16


# Stimulus
#
# Only random.random(), plain float arithmetic and math.sqrt are used, because
# they give the same values on every Python 3 build, which keeps --check
# portable.

def normal(rng):
    return sum(rng.random() for _ in range(12)) - 6.0


def complex_normal(rng):
    return complex(normal(rng), normal(rng))


def quantise(value):
    def half(v):
        return max(-32768, min(32767, int(round(v))))
    return (half(value.real), half(value.imag))


def mixing_matrix(rng, coupling):
    """Lower-triangular coil coupling with unit diagonal."""
    return [[1.0 if i == j else coupling * complex_normal(rng) if j < i else 0.0
             for j in range(COILS)] for i in range(COILS)]


def correlated_noise(rng, count, rms, coupling=0.35):
    """Complex noise with rms[c] LSB per half on coil c, correlated by a fixed mixing."""
    mix = mixing_matrix(rng, coupling)
    gains = [math.sqrt(sum(z.real * z.real + z.imag * z.imag for z in mix[i])) for i in range(COILS)]
    vectors = []
    for _ in range(count):
        z = [complex_normal(rng) for _ in range(COILS)]
        x = [sum(mix[i][j] * z[j] for j in range(i + 1)) for i in range(COILS)]
        vectors.append([quantise(x[i] * rms[i] / gains[i]) for i in range(COILS)])
    return vectors


def sensitivity_tile(rng, rms=6000.0, zero_every=0):
    """One tile of pixels. Every eighth pixel is scaled down to exercise small norms."""
    scales = [1.0, 0.5, 1.0, 0.25, 1.0, 0.125, 1.0, 1.0 / 512]
    tile = []
    for p in range(TILE_PIXELS):
        if zero_every and p % zero_every == zero_every - 1:
            tile.append([(0, 0)] * COILS)
            continue
        gain = rms * scales[p % len(scales)]
        tile.append([quantise(complex_normal(rng) * gain) for _ in range(COILS)])
    tile[1] = [(-32768, 32767) if c % 2 else (32767, -32768) for c in range(COILS)]
    return tile


# Cases

def case_nominal():
    rng = random.Random(101)
    samples = correlated_noise(rng, 32, [1000.0] * COILS)
    return dict(n=5, s=2, samples=samples, tiles=[sensitivity_tile(rng) for _ in range(2)])


def case_low_noise():
    rng = random.Random(102)
    samples = correlated_noise(rng, 1024, [16.0] * COILS)
    return dict(n=10, s=0, samples=samples, tiles=[sensitivity_tile(rng)])


def hadamard(row, column):
    return -1 if bin(row & column).count("1") % 2 else 1


def case_full_scale():
    """Coil c carries Walsh sequences c (I) and c + 16 (Q) at full scale, plus noise.

    The sequences are orthogonal over 32 vectors, so the diagonal sums
    saturate while the off-diagonal sums stay small and R' stays positive.
    Wherever both sequences are -1 the sample is (-32768, -32768), the largest
    product.
    """
    rng = random.Random(103)
    samples = []
    for v in range(32):
        vector = []
        for c in range(COILS):
            halves = []
            for sequence in (c, c + 16):
                level = 32767 if hadamard(v, sequence) > 0 else -32768
                halves.append(max(-32768, min(32767, level + int(round(normal(rng) * 1000.0)))))
            vector.append(tuple(halves))
        samples.append(vector)
    return dict(n=5, s=4, samples=samples, tiles=[sensitivity_tile(rng)])


def identical_coils(seed):
    rng = random.Random(seed)
    samples = correlated_noise(rng, 32, [1000.0] * COILS)
    for x in samples:
        x[15] = x[14]
    return samples


def case_rank_deficient():
    return dict(n=5, s=2, samples=identical_coils(101), tiles=[])


def case_rank_deficient_floor():
    """Same construction as rank_deficient, but here d_15 rounds to a small positive value below the floor."""
    return dict(n=5, s=2, samples=identical_coils(104), tiles=[])


def case_zero_samples():
    return dict(n=5, s=0, samples=[[(0, 0)] * COILS for _ in range(32)], tiles=[])


def case_zero_sensitivity():
    rng = random.Random(106)
    samples = correlated_noise(rng, 32, [1000.0] * COILS)
    return dict(n=5, s=2, samples=samples, tiles=[sensitivity_tile(rng, zero_every=8)])


def case_noise_spread():
    rng = random.Random(107)
    rms = [512 * math.sqrt(2.0)] * (COILS - 1) + [8 * math.sqrt(2.0)]
    samples = correlated_noise(rng, 32, rms, coupling=0.2)
    return dict(n=5, s=0, samples=samples, tiles=[sensitivity_tile(rng)])


# Row exponents from small entries
#
# Every coil carries Walsh sequences c (I) and c + 16 (Q), so the sums between
# coils are zero. Coils 0 to 3 have them at 1 LSB and coils 4 to 15 at 8,000
# LSB, so the quiet coils are about 2^13 below the rest. Coil k (4 to 15) also
# carries e times the samples of one quiet coil q, which correlates it with q
# alone by 2^-13 to 2^-9.6. Row k of L^-1 then takes its exponent X_k from
# Mm_qk, whose halves are both below 8, because that entry is scaled by the
# small F_q of the quiet coil, and the other quiet coils leave zeros in row k.
# Mm_qk is computed by the lane that owns row q of M (lane 3 for coil 0, then
# lanes 1, 2 and 0), and each lane gets one row whose larger half is 1, one
# with 2 or 3 and one with 4 to 7.

QUIET_COILS = 4
QUIET_LOUD = 8000

# row k: quiet coil q, factor e (re, im), and the Mm_qk that it gives
QUIET_ROWS = {
    4: (3, (1, 0), (-1, 0)),
    5: (1, (1, 0), (-1, 0)),
    6: (2, (0, 1), (0, 1)),
    7: (0, (1, 0), (-1, 0)),
    8: (3, (4, 1), (-3, 1)),
    9: (1, (0, 3), (0, 2)),
    10: (2, (2, 0), (-2, 0)),
    11: (0, (1, 2), (-1, 2)),
    12: (3, (7, 3), (-5, 2)),
    13: (1, (10, 0), (-7, 0)),
    14: (2, (0, 6), (0, 4)),
    15: (0, (5, 5), (-4, 4)),
}


def case_quiet_coils():
    rng = random.Random(109)
    samples = []
    for v in range(32):
        vector = []
        for c in range(COILS):
            level = 1 if c < QUIET_COILS else QUIET_LOUD
            vector.append((level * hadamard(v, c), level * hadamard(v, c + 16)))
        for k, (q, (e_re, e_im), _) in QUIET_ROWS.items():
            q_re, q_im = vector[q]
            vector[k] = (vector[k][0] + e_re * q_re - e_im * q_im, vector[k][1] + e_re * q_im + e_im * q_re)
        samples.append(vector)
    return dict(n=5, s=1, samples=samples, tiles=[sensitivity_tile(rng)])


def check_quiet_coils(result):
    """Every row k >= 4 must take X_k from Mm_qk as listed, strictly above every other entry."""
    full = [result["row_exponent"][j] + result["exponents"][j] for j in range(COILS)]
    for k, (q, _, entry) in QUIET_ROWS.items():
        got = result["mm"][q, k]
        if got != entry:
            raise ValueError(f"quiet_coils: Mm_{q},{k} is {got}, expected {entry}")
        small = model.mag(got) - full[q]
        others = max(model.mag(result["mm"][j, k]) - full[j] for j in range(k + 1) if j != q)
        if small <= others:
            raise ValueError(f"quiet_coils: Mm_{q},{k} gives {small}, not above the other entries' {others}")


def case_workload():
    rng = random.Random(108)
    samples = correlated_noise(rng, 32, [1000.0] * COILS)
    return dict(n=5, s=2, samples=samples, tiles=[sensitivity_tile(rng) for _ in range(4)])


# WX of each case puts the largest weights of the full-scale pixels just
# below 2^15, so only the pixels scaled by 1/512 clamp.
CASES = {
    "nominal": (case_nominal, 18),
    "low_noise": (case_low_noise, 24),
    "full_scale": (case_full_scale, 12),
    "rank_deficient": (case_rank_deficient, 0),
    "rank_deficient_floor": (case_rank_deficient_floor, 0),
    "zero_samples": (case_zero_samples, 0),
    "zero_sensitivity": (case_zero_sensitivity, 19),
    "noise_spread": (case_noise_spread, 19),
    "workload": (case_workload, 17),
    "quiet_coils": (case_quiet_coils, 25),
}

CASE_CHECKS = {
    "quiet_coils": check_quiet_coils,
}


def build(name):
    """Stimulus and model result of one case."""
    builder, wx = CASES[name]
    case = builder()
    case["wx"] = wx
    samples = [model.pack_word(x) for x in case["samples"]]
    tiles = [[model.pack_word(p) for p in tile] for tile in case["tiles"]]
    result = model.run_case(samples, case["n"], case["s"], wx, tiles)
    if name in CASE_CHECKS:
        CASE_CHECKS[name](result)
    return case, samples, tiles, result


# Files

def hex_lines(values, digits):
    return [f"{v:0{digits}x}" for v in values]


def write_file(path, note, lines):
    with open(path, "w") as out:
        out.write(f"// {note}\n")
        for line in lines:
            out.write(line + "\n")


def write_case(name, folder):
    case, samples, tiles, result = build(name)
    n, s, wx = case["n"], case["s"], case["wx"]
    failed = result["pivot_failed"]
    if failed and tiles:
        raise ValueError(f"{name}: a case whose pivot fails must have no tiles")
    fsat = 2 if failed else int(result["fsat"])

    fields = [
        (n, "n"),
        (s, "s"),
        (wx, "wx"),
        (n | s << 8 | wx << 16, "config"),
        (1 << n, "vectors"),
        (len(tiles), "tiles"),
        (int(failed), "pivot_failed"),
        (result["pivot_column"], "pivot_column"),
        (int(result["ovf"]), "ovf"),
        (fsat, "fsat"),
        (result["zero_norm"], "zero_norm"),
        (0 if failed else COILS, "factor_rows"),
    ]
    fields += [(0, "reserved")] * (CONFIG_LINES - len(fields))

    os.makedirs(folder, exist_ok=True)
    note = f"generated by tests/cases/generate.py, case {name}"
    write_file(os.path.join(folder, "config.hex"), note,
               [f"{value:08x} // {label}" for value, label in fields])
    write_file(os.path.join(folder, "samples.hex"), note, hex_lines(samples, 128))
    factor_rows = result["factor_rows"] if not failed else [0] * COILS
    write_file(os.path.join(folder, "factor.hex"), note, hex_lines(factor_rows, 128))
    beats = [beat for tile in tiles for word in tile for beat in model.pixel_beats(word)]
    write_file(os.path.join(folder, "sens.hex"), note, hex_lines(beats, 32))
    write_file(os.path.join(folder, "weights.hex"), note, hex_lines(result["weights"], 128))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the files here")
    args = parser.parse_args()

    if not args.check:
        for name in CASES:
            result = write_case(name, os.path.join(HERE, name))
            print(f"{name}: pivot_failed {int(result['pivot_failed'])} column {result['pivot_column']} "
                  f"ovf {int(result['ovf'])} fsat {result['fsat']} zero_norm {result['zero_norm']}")
        return 0

    differences = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name in CASES:
            write_case(name, os.path.join(scratch, name))
            committed = os.path.join(HERE, name)
            fresh = os.path.join(scratch, name)
            names = sorted(set(os.listdir(fresh)) | set(os.listdir(committed) if os.path.isdir(committed) else []))
            for file_name in names:
                a = os.path.join(committed, file_name)
                b = os.path.join(fresh, file_name)
                if not (os.path.isfile(a) and os.path.isfile(b) and filecmp.cmp(a, b, shallow=False)):
                    print(f"DIFFERENT {name}/{file_name}")
                    differences += 1
    print(f"{differences} files differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
