#!/usr/bin/env python3
import argparse
import math
import sys


# ARITHMETIC PRIMITIVES

def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def sat16(x):
    return max(-32768, min(32767, x))


def bitrev4(k):
    return ((k & 1) << 3) | ((k & 2) << 1) | ((k & 4) >> 1) | ((k & 8) >> 3)


def conj(a):
    return [(re, -im) for re, im in a]


# TWIDDLES

TWIDDLE_COS = [math.floor(math.cos(2 * math.pi * e / 16) * 16384 + 0.5) for e in range(16)]
TWIDDLE_SIN = [math.floor(math.sin(2 * math.pi * e / 16) * 16384 + 0.5) for e in range(16)]
TWIDDLE_GROUP = (0, 2, 1, 3)


# TRANSFORM

def fft_stages(a):
    """Return the intermediate arrays b, c, d, f, g of F and its output."""
    b = [None] * 16
    for n in range(8):
        (xr, xi), (yr, yi) = a[n], a[n + 8]
        b[n] = (rnd(xr + yr, 1), rnd(xi + yi, 1))
        b[n + 8] = (rnd(xr - yr, 1), rnd(xi - yi, 1))

    c = [None] * 16
    for h in (0, 8):
        for n in range(4):
            ur, ui = b[h + n]
            tr, ti = b[h + n + 4]
            if h == 8:
                tr, ti = ti, -tr
            c[h + n] = (ur + tr, ui + ti)
            c[h + n + 4] = (ur - tr, ui - ti)

    d = [None] * 16
    for q in range(4):
        for m in range(4):
            e = m * TWIDDLE_GROUP[q]
            cos_e, sin_e = TWIDDLE_COS[e], TWIDDLE_SIN[e]
            cr, ci = c[4 * q + m]
            d[4 * q + m] = (rnd(cr * cos_e + ci * sin_e, 14), rnd(ci * cos_e - cr * sin_e, 14))

    f = [None] * 16
    for q in range(4):
        for m in range(2):
            (xr, xi), (yr, yi) = d[4 * q + m], d[4 * q + m + 2]
            f[4 * q + m] = (rnd(xr + yr, 1), rnd(xi + yi, 1))
            f[4 * q + m + 2] = (rnd(xr - yr, 1), rnd(xi - yi, 1))

    g = [None] * 16
    for q in range(4):
        (f0r, f0i), (f1r, f1i) = f[4 * q], f[4 * q + 1]
        (f2r, f2i), (f3r, f3i) = f[4 * q + 2], f[4 * q + 3]
        tr, ti = f3i, -f3r
        g[4 * q] = (f0r + f1r, f0i + f1i)
        g[4 * q + 1] = (f0r - f1r, f0i - f1i)
        g[4 * q + 2] = (f2r + tr, f2i + ti)
        g[4 * q + 3] = (f2r - tr, f2i - ti)

    out = [None] * 16
    for k in range(16):
        gr, gi = g[bitrev4(k)]
        out[k] = (sat16(gr), sat16(gi))

    return {"b": b, "c": c, "d": d, "f": f, "g": g, "out": out}


def fft_forward(a):
    return fft_stages(a)["out"]


def fft_inverse(a):
    return conj(fft_forward(conj(a)))


# ROW-PAIR SPLIT

# Output order of a lane with in_split set, so that bins k and 16-k are adjacent.
SPLIT_ORDER = (0, 8, 1, 15, 2, 14, 3, 13, 4, 12, 5, 11, 6, 10, 7, 9)


def fft_lane(block, inverse=False, split=False):
    """Outputs (k, value) of one lane for one block, in the order in which the lane sends them."""
    spectrum = fft_inverse(block) if inverse else fft_forward(block)
    order = SPLIT_ORDER if split else range(16)
    return [(k, spectrum[k]) for k in order]


def split_row_pair(spectrum):
    """Split F of one packed row pair into the bins 0 to 8 of its two rows."""
    even, odd = [], []
    for k in range(9):
        ur, ui = spectrum[k]
        vr, vi = spectrum[(16 - k) % 16]
        even.append((rnd(ur + vr, 1), rnd(ui - vi, 1)))
        odd.append((rnd(ui + vi, 1), rnd(vr - ur, 1)))
    return even, odd


def pack16(x):
    return x & 0xFFFF


def transpose_word(even_bin, odd_bin):
    """64-bit transpose word {odd.im, odd.re, even.im, even.re}."""
    return (pack16(even_bin[0]) | pack16(even_bin[1]) << 16
            | pack16(odd_bin[0]) << 32 | pack16(odd_bin[1]) << 48)


def split_words(spectrum):
    even, odd = split_row_pair(spectrum)
    return [transpose_word(even[k], odd[k]) for k in range(9)]


# MERGE

def tile_dc(reference):
    """DC of the tile: bits 14:0 of R(0, 0).re, with reference indexed [k][kr]."""
    return reference[0][0][0] & 0x7FFF


def noise_q(dc, scale, offset, shrink):
    sigma2 = ((scale * dc) >> 8) + offset
    return (shrink * sigma2 + 8) >> 4


def merge_gain(power, q):
    if power + q == 0:
        return 0
    return min(4095, (4096 * power) // (power + q))


def merge_detail(a, r, q):
    dr, di = r[0] - a[0], r[1] - a[1]
    power = dr * dr + di * di
    g = merge_gain(power, q)
    m = (a[0] + rnd(g * dr, 12), a[1] + rnd(g * di, 12))
    return {"d": (dr, di), "p": power, "g": g, "m": m}


def merge_bin(a, r, q, reference=False):
    """Merged bin M of alternate bin a against reference bin r, or a itself for the reference frame."""
    if reference:
        return a
    return merge_detail(a, r, q)["m"]


# WINDOW

def window_coefficients():
    w = [0.5 - 0.5 * math.cos(2 * math.pi * (n + 0.5) / 16) for n in range(16)]
    return [[math.floor(w[r] * w[c] * 65536 + 0.5) for c in range(16)] for r in range(16)]


WINDOW = window_coefficients()


def window_tile(samples):
    return [[rnd(samples[r][c] * WINDOW[r][c], 16) for c in range(16)] for r in range(16)]


# FORWARD PATH

def row_spectra(v):
    """Row spectra X[r][k] for bins 0 to 8, from packed row pairs."""
    rows = [None] * 16
    for p in range(8):
        packed = [(v[2 * p][c], v[2 * p + 1][c]) for c in range(16)]
        rows[2 * p], rows[2 * p + 1] = split_row_pair(fft_forward(packed))
    return rows


def forward_frame(v):
    """Spectrum B[k][kr] of one windowed frame, 9 columns of 16 row bins."""
    rows = row_spectra(v)
    return [fft_forward([rows[r][k] for r in range(16)]) for k in range(9)]


# ACCUMULATION

NORMALISE_K = [math.floor(65536 / n + 0.5) for n in range(1, 9)]


def accumulate(total, merged):
    return [[(s[0] + m[0], s[1] + m[1]) for s, m in zip(total[k], merged[k])] for k in range(9)]


def normalise(total, frames):
    factor = NORMALISE_K[frames - 1]
    return [[(sat16(rnd(re * factor, 16)), sat16(rnd(im * factor, 16))) for re, im in column]
            for column in total]


# INVERSE PATH

def inverse_columns(z):
    columns = [fft_inverse(z[k]) for k in range(9)]
    for k in (0, 8):
        columns[k] = [(re, 0) for re, _ in columns[k]]
    return columns


def rebuild_row_pair(columns, p):
    """Packed spectrum T of row pair p, bins 9 to 15 rebuilt from the conjugates of 7 to 1."""
    even = [columns[k][2 * p] for k in range(9)]
    odd = [columns[k][2 * p + 1] for k in range(9)]
    packed = [(sat16(even[k][0] - odd[k][1]), sat16(even[k][1] + odd[k][0])) for k in range(9)]
    for k in range(9, 16):
        e, o = even[16 - k], odd[16 - k]
        packed.append((sat16(e[0] + o[1]), sat16(o[0] - e[1])))
    return packed


def inverse_tile(z):
    """Merged tile u[r][c] from the normalised spectrum Z[k][kr]."""
    columns = inverse_columns(z)
    u = [None] * 16
    for p in range(8):
        t = fft_inverse(rebuild_row_pair(columns, p))
        u[2 * p] = [re for re, _ in t]
        u[2 * p + 1] = [im for _, im in t]
    return u


# TILE

def merge_spectra(frames, noise, shrink, gains=None):
    """Accumulated spectrum S[k][kr] of the N frames of one tile (reference first), noise = (SCALE, OFFSET)."""
    reference = forward_frame(window_tile(frames[0]))
    q = noise_q(tile_dc(reference), noise[0], noise[1], shrink)
    total = reference
    for samples in frames[1:]:
        spectrum = forward_frame(window_tile(samples))
        merged = [[None] * 16 for _ in range(9)]
        for k in range(9):
            for kr in range(16):
                detail = merge_detail(spectrum[k][kr], reference[k][kr], q)
                merged[k][kr] = detail["m"]
                if gains is not None:
                    gains.append(detail["g"])
        total = accumulate(total, merged)
    return total


def merge_tile(frames, noise, shrink, gains=None):
    """Merged tile u[r][c] of the N frames of one tile."""
    return inverse_tile(normalise(merge_spectra(frames, noise, shrink, gains), len(frames)))


# STRIP BUFFER AND OUTPUT

def tile_positions(cols, rows):
    return [(j, c) for j in range(rows + 1) for c in range(cols + 1)]


class StripModel:
    """Strip buffer of one strip: takes merged tiles in order and returns completed blocks."""

    def __init__(self, cols, rows):
        self.cols = cols
        self.rows = rows
        self.macros = [[[0] * 128 for _ in range(8)] for _ in range(2)]

    def add_tile(self, j, c, u, plane):
        upper = self.macros[j % 2]
        lower = self.macros[(j + 1) % 2]
        block = None
        if c > 0:
            left = [[sat16(upper[r][8 * c - 8 + x] + u[r][x]) for x in range(8)] for r in range(8)]
            if j > 0 and c <= self.cols:
                block = {"row": j - 1, "col": c - 1, "plane": plane, "samples": left}
        for r in range(8):
            for x in range(8):
                col = 8 * c + x
                upper[r][col] = u[r][x + 8] if j == 0 else sat16(upper[r][col] + u[r][x + 8])
                lower[r][col] = u[r + 8][x + 8]
                if c > 0:
                    lower[r][col - 8] = sat16(lower[r][col - 8] + u[r + 8][x])
        return block


def block_beats(block):
    """Output beats (tlast, tuser, tdata) of one 8x8 block."""
    beats = []
    for r in range(8):
        for pair in range(4):
            low = block["samples"][r][2 * pair] & 0xFFFF
            high = block["samples"][r][2 * pair + 1] & 0xFFFF
            beats.append((int(r == 7 and pair == 3), block["plane"], low | high << 16))
    return beats


def tile_samples(image, x0, j, c):
    """16x16 samples of tile (j, c) of a strip starting at plane column x0, zero outside the plane."""
    height, width = len(image), len(image[0])
    tile = [[0] * 16 for _ in range(16)]
    for r in range(16):
        y = 8 * j - 8 + r
        if not 0 <= y < height:
            continue
        for x in range(16):
            col = x0 + 8 * c - 8 + x
            if 0 <= col < width:
                tile[r][x] = image[y][col]
    return tile


def plane_overlap_add(tiles, height, width):
    """Plane output as sat16 of the four tile contributions, tiles keyed by plane origin (y, x)."""
    out = [[0] * width for _ in range(height)]
    for (y0, x0), u in tiles.items():
        for r in range(16):
            for x in range(16):
                if 0 <= y0 + r < height and 0 <= x0 + x < width:
                    out[y0 + r][x0 + x] += u[r][x]
    return [[sat16(s) for s in row] for row in out]


# SELF-CHECK AGAINST FLOATING POINT

def _worst_error(fixed, exact):
    return max(max(abs(f[0] - e.real), abs(f[1] - e.imag)) for f, e in zip(fixed, exact))


def _rounding_faults(fixed, numerator, shift):
    """Count results that are not numerator / 2^shift rounded half up."""
    faults = 0
    for value, exact in zip(fixed, numerator):
        error = value - exact / (1 << shift)
        faults += not -0.5 < error <= 0.5
    return faults


def _flat(pairs):
    return [x for pair in pairs for x in pair]


def rounding_faults(rng, trials):
    """Check every scaling step against its exact quotient, for fresh random operands."""
    faults = dict.fromkeys(("window", "stage 1", "stage 2", "twiddle", "stage 3", "stage 4",
                            "split", "merge", "normalise"), 0)
    for _ in range(trials):
        samples = rng.integers(0, 4096, (16, 16)).tolist()
        v = window_tile(samples)
        faults["window"] += _rounding_faults(
            _flat(v), [samples[r][c] * WINDOW[r][c] for r in range(16) for c in range(16)], 16)

        a = [tuple(int(x) for x in pair) for pair in rng.integers(-32768, 32768, (16, 2))]
        s = fft_stages(a)
        sums = [None] * 16
        for n in range(8):
            sums[n] = (a[n][0] + a[n + 8][0], a[n][1] + a[n + 8][1])
            sums[n + 8] = (a[n][0] - a[n + 8][0], a[n][1] - a[n + 8][1])
        faults["stage 1"] += _rounding_faults(_flat(s["b"]), _flat(sums), 1)
        for h in (0, 8):
            for n in range(4):
                u, t = s["b"][h + n], s["b"][h + n + 4]
                t = (t[1], -t[0]) if h == 8 else t
                faults["stage 2"] += s["c"][h + n] != (u[0] + t[0], u[1] + t[1])
                faults["stage 2"] += s["c"][h + n + 4] != (u[0] - t[0], u[1] - t[1])
        products = []
        for index, (cr, ci) in enumerate(s["c"]):
            e = (index % 4) * TWIDDLE_GROUP[index // 4]
            products.append((cr * TWIDDLE_COS[e] + ci * TWIDDLE_SIN[e], ci * TWIDDLE_COS[e] - cr * TWIDDLE_SIN[e]))
        faults["twiddle"] += _rounding_faults(_flat(s["d"]), _flat(products), 14)
        sums = [None] * 16
        for q in range(4):
            for m in range(2):
                x, y = s["d"][4 * q + m], s["d"][4 * q + m + 2]
                sums[4 * q + m] = (x[0] + y[0], x[1] + y[1])
                sums[4 * q + m + 2] = (x[0] - y[0], x[1] - y[1])
        faults["stage 3"] += _rounding_faults(_flat(s["f"]), _flat(sums), 1)
        for q in range(4):
            f0, f1, f2, f3 = s["f"][4 * q:4 * q + 4]
            expected = [(f0[0] + f1[0], f0[1] + f1[1]), (f0[0] - f1[0], f0[1] - f1[1]),
                        (f2[0] + f3[1], f2[1] - f3[0]), (f2[0] - f3[1], f2[1] + f3[0])]
            faults["stage 4"] += s["g"][4 * q:4 * q + 4] != expected
        faults["stage 4"] += s["out"] != [(sat16(x), sat16(y)) for x, y in
                                          (s["g"][bitrev4(k)] for k in range(16))]

        spectrum = fft_forward(a)
        even, odd = split_row_pair(spectrum)
        sums = []
        for k in range(9):
            (ur, ui), (vr, vi) = spectrum[k], spectrum[(16 - k) % 16]
            sums += [ur + vr, ui - vi, ui + vi, vr - ur]
        faults["split"] += _rounding_faults(_flat(x for k in range(9) for x in (even[k], odd[k])), sums, 1)

        a, r = [tuple(int(x) for x in pair) for pair in rng.integers(-16400, 16401, (2, 2))]
        detail = merge_detail(a, r, int(rng.integers(0, 1 << 20)))
        g, (dr, di) = detail["g"], detail["d"]
        faults["merge"] += _rounding_faults(detail["m"], [a[0] * 4096 + g * dr, a[1] * 4096 + g * di], 12)

        frames = int(rng.integers(1, 9))
        total = [[tuple(int(x) for x in rng.integers(-frames * 16400, frames * 16401, 2)) for _ in range(16)]
                 for _ in range(9)]
        z = normalise(total, frames)
        faults["normalise"] += _rounding_faults(
            _flat(x for column in z for x in column),
            [x * NORMALISE_K[frames - 1] for column in total for pair in column for x in pair], 16)
    return faults


def self_check(trials=300, seed=1):
    import numpy as np

    rng = np.random.default_rng(seed)
    failures = []

    def expect(name, value, limit):
        status = "ok" if value <= limit else "FAIL"
        print(f"{name:48s} {value:10.3f}  limit {limit:g}  {status}")
        if value > limit:
            failures.append(name)

    # rounding of every step
    for step, count in rounding_faults(rng, trials).items():
        expect(f"{step}, results not rounded half up", count, 0)

    # window
    sums = [WINDOW[r][c] + WINDOW[r][c + 8] + WINDOW[r + 8][c] + WINDOW[r + 8][c + 8]
            for r in range(8) for c in range(8)]
    expect("window overlap sum, LSB from 65536", max(abs(s - 65536) for s in sums), 2)
    expect("window peak, from 64283", abs(max(map(max, WINDOW)) - 64283), 0)

    # transform
    worst_f = worst_g = 0.0
    for _ in range(trials):
        a = [tuple(int(x) for x in pair) for pair in rng.integers(-4000, 4001, (16, 2))]
        z = np.array([complex(*x) for x in a])
        worst_f = max(worst_f, _worst_error(fft_forward(a), np.fft.fft(z) / 4))
        worst_g = max(worst_g, _worst_error(fft_inverse(a), np.fft.ifft(z) * 4))
    expect("F against DFT/4, LSB", worst_f, 4)
    expect("G against 16 IDFT/4, LSB", worst_g, 4)

    widest = 0
    for _ in range(trials):
        a = [tuple(int(x) for x in pair) for pair in rng.choice([-32768, 32767], (16, 2))]
        stages = fft_stages(a)
        widest = max(widest, max(abs(x) for name in "bcdfg" for pair in stages[name] for x in pair))
    expect("F internal width at full-scale input, bits", widest.bit_length() + 1, 19)

    # split
    worst_split = 0.0
    for _ in range(trials):
        rows = rng.integers(0, 4018, (2, 16))
        even, odd = split_row_pair(fft_forward([(int(x), int(y)) for x, y in zip(rows[0], rows[1])]))
        worst_split = max(worst_split,
                          _worst_error(even, np.fft.fft(rows[0])[:9] / 4),
                          _worst_error(odd, np.fft.fft(rows[1])[:9] / 4))
    expect("split against row DFT/4, LSB", worst_split, 4)

    # merge
    q = 700
    worst_m = 0.0
    for _ in range(trials):
        a, r = rng.integers(-16000, 16001, (2, 2))
        d = complex(r[0] - a[0], r[1] - a[1])
        power = abs(d) ** 2
        m = merge_bin(tuple(int(x) for x in a), tuple(int(x) for x in r), q)
        exact = complex(*a) + d * min(4095 / 4096, power / (power + q))
        worst_m = max(worst_m, abs(m[0] - exact.real), abs(m[1] - exact.imag))
    expect("merge against float Wiener gain, LSB", worst_m, 2)
    corner = [merge_gain(0, 0), merge_gain(5, 0), merge_gain(0, 9), merge_gain(1 << 40, 1)]
    expect("merge gain corners (0, 4095, 0, 4095)", 0 if corner == [0, 4095, 0, 4095] else 1, 0)

    # one frame round trip
    errors = []
    for _ in range(trials // 10):
        samples = rng.integers(0, 4096, (16, 16)).tolist()
        v = np.array(window_tile(samples))
        u = np.array(merge_tile([samples], (0, 0), 16))
        errors.append(u - v)
    errors = np.array(errors)
    expect("N=1 round trip against v, rms LSB", float(np.sqrt(np.mean(errors ** 2))), 3)
    expect("N=1 round trip, off row and column 0, LSB", float(np.abs(errors[:, 1:, 1:]).max()), 8)
    expect("N=1 round trip, anywhere, LSB", float(np.abs(errors).max()), 24)

    # overlap-add against the plane
    cols, rows = 4, 3
    image = rng.integers(0, 4096, (8 * rows, 8 * cols))
    frames = [np.clip(image + rng.integers(-40, 41, image.shape), 0, 4095) for _ in range(4)]
    for name, burst, exact in (("N=1", [image], image), ("N=4 mean, large Q", frames, np.mean(frames, axis=0))):
        strip = StripModel(cols, rows)
        output = np.zeros(image.shape)
        for j, c in tile_positions(cols, rows):
            tiles = [tile_samples(f.tolist(), 0, j, c) for f in burst]
            block = strip.add_tile(j, c, merge_tile(tiles, (0, 65535), 255), 0)
            if block is not None:
                output[8 * block["row"]:8 * block["row"] + 8, 8 * block["col"]:8 * block["col"] + 8] = block["samples"]
        errors = output - exact
        expect(f"{name} overlap-add against plane, rms LSB", float(np.sqrt(np.mean(errors ** 2))), 6)
        expect(f"{name} overlap-add against plane, LSB", float(np.abs(errors).max()), 24)

    if failures:
        print("SELF-CHECK FAILED: " + ", ".join(failures))
        return 1
    print("SELF-CHECK PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Bit-exact reference model of the merge engine.")
    parser.add_argument("--self-check", action="store_true", help="compare the model with floating point")
    args = parser.parse_args()
    if args.self_check:
        return self_check()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
