#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import mfnr_model as model  # noqa: E402


def latency(name):
    text = (ROOT / "rtl" / "mfnr_pkg.sv").read_text()
    found = re.search(rf"\b{name}\s*=\s*(\d+)", text)
    if found is None:
        sys.exit(f"{name} not found in mfnr_pkg.sv")
    return int(found.group(1))


def hex_lines(path, words, digits):
    path.write_text("".join(f"{w:0{digits}x}\n" for w in words))


def u16(x):
    return x & 0xFFFF


# FFT PIPE

EXTREMES = (-32768, -32767, 32767, 0)


def fft_block(rng):
    kind = rng.choice(("full", "full", "extreme", "small", "constant"))
    if kind == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)]
    if kind == "extreme":
        return [(rng.choice(EXTREMES), rng.choice(EXTREMES)) for _ in range(16)]
    if kind == "small":
        return [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(16)]
    value = (rng.choice(EXTREMES), rng.choice(EXTREMES))
    return [value] * 16


def gap(rng):
    choice = rng.random()
    if choice < 0.45:
        return 0
    if choice < 0.75:
        return rng.randint(1, 4)
    if choice < 0.95:
        return rng.randint(5, 45)
    return rng.randint(46, 200)


def fft_pipe_vectors(rng, folder, blocks):
    delay = latency("FFT_LATENCY")
    lanes = []
    for _ in range(2):
        events = {}
        results = {}
        t = rng.randint(0, 20)
        for _ in range(blocks):
            t += gap(rng)
            inverse = rng.random() < 0.5
            split = rng.random() < 0.5
            data = fft_block(rng)
            spectrum = model.fft_inverse(data) if inverse else model.fft_forward(data)
            order = model.SPLIT_ORDER if split else range(16)
            for n in range(16):
                events[t + n] = (1 << 35 | inverse << 34 | split << 33
                                 | u16(data[n][0]) << 16 | u16(data[n][1]))
            for j, k in enumerate(order):
                re_part, im_part = (model.sat16(x) for x in spectrum[k])
                results[t + delay + j] = 1 << 36 | k << 32 | u16(re_part) << 16 | u16(im_part)
            t += 16
        lanes.append((events, results))
    cycles = max(max(results) for _, results in lanes) + 20
    stimulus = [sum(lanes[l][0].get(t, 0) << (36 * l) for l in range(2)) for t in range(cycles)]
    expected = [sum(lanes[l][1].get(t, 0) << (40 * l) for l in range(2)) for t in range(cycles)]
    hex_lines(folder / "stimulus.hex", stimulus, 18)
    hex_lines(folder / "expected.hex", expected, 20)
    return cycles


# SPLIT

SPLIT_EMIT = {0: 0, 8: 1, **{k: 2 * k + 1 for k in range(1, 8)}}


def split_spectrum(rng):
    kind = rng.choice(("rows", "rows", "full", "extreme"))
    if kind == "rows":
        rows = [(rng.randint(0, 4017), rng.randint(0, 4017)) for _ in range(16)]
        return model.fft_forward(rows)
    if kind == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)]
    return [(rng.choice(EXTREMES), rng.choice(EXTREMES)) for _ in range(16)]


def split_vectors(rng, folder, blocks):
    delay = latency("SPLIT_LATENCY")
    events = {}
    results = {}
    t = rng.randint(0, 20)
    for _ in range(blocks):
        t += gap(rng)
        spectrum = split_spectrum(rng)
        for j, k in enumerate(model.SPLIT_ORDER):
            events[t + j] = 1 << 32 | u16(spectrum[k][0]) << 16 | u16(spectrum[k][1])
        for k, word in enumerate(model.split_words(spectrum)):
            results[t + delay + SPLIT_EMIT[k]] = 1 << 68 | k << 64 | word
        t += 16
    cycles = max(results) + 20
    hex_lines(folder / "stimulus.hex", [events.get(t, 0) for t in range(cycles)], 9)
    hex_lines(folder / "expected.hex", [results.get(t, 0) for t in range(cycles)], 18)
    return cycles


# MERGE

def merge_operands(rng, kind, q):
    if kind == "near":
        a = (rng.randint(-16400, 16400), rng.randint(-16400, 16400))
        size = int((q * rng.uniform(0.1, 10)) ** 0.5)
        r = (a[0] + rng.randint(-size, size), a[1] + rng.randint(-size, size))
        return a, tuple(max(-32768, min(32767, x)) for x in r)
    if kind == "spectrum":
        a = (rng.randint(-16400, 16400), rng.randint(-16400, 16400))
        spread = rng.choice((4, 64, 1024, 16400))
        return a, tuple(max(-32768, min(32767, x + rng.randint(-spread, spread))) for x in a)
    if kind == "equal":
        a = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        return a, a
    if kind == "extreme":
        return tuple(tuple(rng.choice(EXTREMES) for _ in range(2)) for _ in range(2))
    return tuple(tuple(rng.randint(-32768, 32767) for _ in range(2)) for _ in range(2))


def merge_noise(rng):
    kind = rng.choice(("typical", "typical", "small", "zero", "full", "random"))
    if kind == "small":
        return rng.randint(0, 2000), rng.randint(0, 300), rng.randint(0, 64), rng.randint(1, 40)
    if kind == "zero":
        return rng.randint(0, 32767), 0, 0, rng.randint(0, 255)
    if kind == "full":
        return 32767, 65535, 65535, 255
    if kind == "typical":
        return rng.randint(0, 16400), rng.randint(0, 1024), rng.randint(0, 4096), rng.randint(1, 64)
    return rng.randint(0, 32767), rng.randint(0, 65535), rng.randint(0, 65535), rng.randint(0, 255)


def merge_vectors(rng, folder, tiles):
    delay = latency("MERGE_LATENCY")
    control = {}
    lanes = [({}, {}), ({}, {})]
    t = rng.randint(0, 10)
    for _ in range(tiles):
        dc, scale, offset, shrink = merge_noise(rng)
        plane = rng.randint(0, 3)
        control[t] = 1 << 57 | plane << 55 | dc << 40 | shrink << 32 | scale << 16 | offset
        q = model.noise_q(dc, scale, offset, shrink)
        start = t + 16
        last = start
        kind = rng.choice(("near", "near", "spectrum", "random", "equal", "extreme"))
        for events, results in lanes:
            s = start + rng.randint(0, 3)
            for _ in range(rng.randint(20, 60)):
                s += gap(rng) if rng.random() < 0.3 else 0
                reference = rng.random() < 0.15
                a, r = merge_operands(rng, kind if rng.random() < 0.8 else "random", q)
                m = model.merge_bin(a, r, q, reference)
                events[s] = (1 << 65 | reference << 64 | u16(a[0]) << 48 | u16(a[1]) << 32
                             | u16(r[0]) << 16 | u16(r[1]))
                results[s + delay] = 1 << 34 | (m[0] & 0x1FFFF) << 17 | (m[1] & 0x1FFFF)
                s += 1
            last = max(last, s)
        t = last - rng.randint(0, 8)
    cycles = max(max(results) for _, results in lanes) + 20
    stimulus = [control.get(t, 0) | sum(lanes[l][0].get(t, 0) << (60 + 68 * l) for l in range(2))
                for t in range(cycles)]
    expected = [sum(lanes[l][1].get(t, 0) << (36 * l) for l in range(2)) for t in range(cycles)]
    hex_lines(folder / "stimulus.hex", stimulus, 49)
    hex_lines(folder / "expected.hex", expected, 18)
    return cycles


BENCHES = {
    "mfnr_fft_pipe": (fft_pipe_vectors, 600, ["rtl/mfnr_pkg.sv", "rtl/mfnr_fft_*.sv", "rtl/mfnr_clock_gate.sv",
                                              "tb/cells/*.sv"]),
    "mfnr_split": (split_vectors, 2000, ["rtl/mfnr_split.sv"]),
    "mfnr_merge": (merge_vectors, 300, ["rtl/mfnr_pkg.sv", "rtl/mfnr_merge*.sv", "rtl/mfnr_clock_gate.sv",
                                        "tb/cells/*.sv"]),
}


def sources(patterns, extra):
    files = []
    for pattern in patterns:
        found = sorted(ROOT.glob(pattern))
        files += [f for f in found if f not in files]
        if not found:
            sys.exit(f"missing source {pattern}")
    return [str(f) for f in files] + [str(pathlib.Path(e).resolve()) for e in extra]


def run(name, seed, out, extra, count):
    generate, default_count, patterns = BENCHES[name]
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    cycles = generate(random.Random(seed), folder, count or default_count)

    bench = ROOT / "tests" / "unit" / f"{name}_tb.sv"
    build = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "--top-module", f"{name}_tb",
             "-Mdir", str(folder / "obj"), "-o", "bench"] + sources(patterns, extra) + [str(bench)]
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return False

    command = [str(folder / "obj" / "bench"), f"+dir={folder}", f"+cycles={cycles}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed + 1}"]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    summary = [line for line in output.splitlines() if "PASS" in line or "FAIL" in line]
    print(f"{name} seed {seed}: " + (summary[-1].strip() if summary else "no result"))
    passed = result.returncode == 0 and any(line.startswith("PASS") for line in summary)
    if not passed:
        print(output)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Unit benches of the arithmetic units.")
    parser.add_argument("benches", nargs="*", help="benches to run, all by default: " + ", ".join(BENCHES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=0, help="blocks or bins, 0 for the bench's own")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "arith")
    parser.add_argument("--extra", action="append", default=[], help="additional source file")
    args = parser.parse_args()
    benches = args.benches or list(BENCHES)
    unknown = [name for name in benches if name not in BENCHES]
    if unknown:
        parser.error("unknown bench: " + ", ".join(unknown))

    failed = [name for name in benches if not run(name, args.seed, args.out, args.extra, args.count)]
    if failed:
        print("FAILED: " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
