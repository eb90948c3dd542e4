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
}


def build(name):
    """Stimulus and model result of one case."""
    builder, wx = CASES[name]
    case = builder()
    case["wx"] = wx
    samples = [model.pack_word(x) for x in case["samples"]]
    tiles = [[model.pack_word(p) for p in tile] for tile in case["tiles"]]
    result = model.run_case(samples, case["n"], case["s"], wx, tiles)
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
