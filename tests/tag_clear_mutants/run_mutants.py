#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl"
DESIGN = ROOT / "design.json"
RUN_TESTS = ("malformed", "apb_traffic", "core_reset", "apb_reset")
RUN_SECONDS = 120
BUILD_SECONDS = 1800


class CheckError(Exception):
    pass


def read_mutants(path):
    mutants = []
    block = {}
    for number, line in enumerate(path.read_text().splitlines() + [""], 1):
        if line.startswith("#"):
            continue
        if not line.strip():
            if block:
                mutants.append(block)
                block = {}
            continue
        key, sep, value = line.partition(": ")
        if not sep or key not in ("id", "file", "from", "to", "equivalent"):
            raise CheckError(f"{path.name} line {number} cannot be read: {line}")
        block[key] = value.replace("\\n", "\n")
    ids = set()
    for mutant in mutants:
        missing = [key for key in ("id", "file", "from", "to") if key not in mutant]
        if missing:
            raise CheckError(f"mutant {mutant.get('id', '?')} has no {', '.join(missing)}")
        if mutant["id"] in ids:
            raise CheckError(f"mutant {mutant['id']} is listed twice")
        ids.add(mutant["id"])
    if not mutants:
        raise CheckError(f"{path.name} lists no mutant")
    return mutants


def bench_setup(bench_file, tests):
    design = json.loads(DESIGN.read_text())
    bench = design["bench"]
    rtl_files = [Path(name).name for name in design["files"]]
    for name in design["files"]:
        if not name.startswith("rtl/"):
            raise CheckError(f"design.json names {name} outside rtl/")
    bench_files = [ROOT / name for name in bench["files"] if not name.endswith("mfnr_tb.sv")]
    bench_files.append(bench_file)
    for path in bench_files:
        if not path.is_file():
            raise CheckError(f"bench file {path} is missing")
    runs = [args for args in bench["plusargs"] if args.split()[0].removeprefix("+test=") in tests]
    if len(runs) != len(tests):
        raise CheckError(f"design.json has {len(runs)} of the runs {', '.join(tests)}")
    period = design["clocks"][0]["period_ns"]
    return rtl_files, bench_files, bench["top"], runs, f"+period_ns={period}"


def build(folder, rtl_files, bench_files, top):
    rtl = folder / "rtl"
    obj = folder / "obj"
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", top, "--prefix", "Vbench", "-o", "bench", "--Mdir", str(obj),
               "--output-groups", "4", "--output-split-cfuncs", "1000", f"-I{rtl}"]
    command += [str(rtl / name) for name in rtl_files] + [str(path) for path in bench_files]
    log = folder / "build.log"
    with log.open("w") as out:
        for step in (command, ["make", "-s", "-C", str(obj), "-f", "Vbench.mk", "-j", "2",
                               "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]):
            result = subprocess.run(step, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS)
            if result.returncode != 0:
                raise CheckError(f"the build failed, see {log}")
    return obj / "bench"


def run(binary, plusargs, period, log):
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [period]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return False, "hangs"
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = (result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
              and "BENCH FAIL" not in result.stdout)
    if passed:
        return True, "BENCH PASS"
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    return False, fails[0] if fails else f"exit {result.returncode}, last line: {lines[-1] if lines else 'none'}"


def judge(mutant, setup, scratch):
    rtl_files, bench_files, top, runs, period = setup
    folder = scratch / mutant["id"]
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(RTL, folder / "rtl")
    if mutant["file"] != "-":
        target = folder / "rtl" / mutant["file"]
        if not target.is_file():
            raise CheckError(f"mutant {mutant['id']}: no file {mutant['file']}")
        text = target.read_text()
        count = text.count(mutant["from"])
        if count != 1:
            raise CheckError(f"mutant {mutant['id']}: its text is found {count} times in {mutant['file']}")
        target.write_text(text.replace(mutant["from"], mutant["to"]))
    binary = build(folder, rtl_files, bench_files, top)
    results = []
    for plusargs in runs:
        name = plusargs.replace(" +", ",").lstrip("+")
        passed, text = run(binary, plusargs, period, folder / f"run.{name}.log")
        results.append((name, passed, text))
    return results


def main():
    parser = argparse.ArgumentParser(description="Mutant check of the TAG_ERR clear")
    parser.add_argument("--bench", default="tb/mfnr_tb.sv", help="testbench file, from the root")
    parser.add_argument("--mutants", default=str(HERE / "mutants.txt"))
    parser.add_argument("--only", default="", help="comma-separated mutant ids")
    parser.add_argument("--out", default="build/tag_clear_mutants", help="scratch folder, from the root")
    parser.add_argument("--runs", default=",".join(RUN_TESTS), help="comma-separated test names")
    parser.add_argument("--jobs", type=int, default=6)
    options = parser.parse_args()
    start = time.monotonic()

    try:
        if shutil.which("verilator") is None:
            raise CheckError("verilator is not on PATH")
        mutants = read_mutants(Path(options.mutants))
        if options.only:
            wanted = options.only.split(",")
            unknown = [name for name in wanted if name not in {m["id"] for m in mutants}]
            if unknown:
                raise CheckError(f"no mutant {', '.join(unknown)}")
            mutants = [m for m in mutants if m["id"] in wanted]
        setup = bench_setup(ROOT / options.bench, options.runs.split(","))
        scratch = ROOT / options.out
        scratch.mkdir(parents=True, exist_ok=True)

        # The design as changed must pass every run before a mutant can be judged.
        reference = {"id": "unchanged", "file": "-", "from": "", "to": ""}
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            jobs = {pool.submit(judge, m, setup, scratch): m for m in [reference] + mutants}
            outcome = {}
            for job in concurrent.futures.as_completed(jobs):
                outcome[jobs[job]["id"]] = job.result()
    except (CheckError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        print(f"MUTANTS ERROR {error}")
        return 2

    bad = [f"{name}: {text}" for name, passed, text in outcome["unchanged"] if not passed]
    if bad:
        print("MUTANTS ERROR the unchanged design fails: " + "; ".join(bad))
        return 2

    survivors = []
    wrong_equivalents = []
    for mutant in mutants:
        results = outcome[mutant["id"]]
        caught = [(name, text) for name, passed, text in results if not passed]
        listed = "equivalent" in mutant
        if caught:
            verdict = "caught by " + ", ".join(name for name, _ in caught)
            detail = caught[0][1]
            if listed:
                wrong_equivalents.append(mutant["id"])
                verdict += " (listed as equivalent)"
        else:
            verdict = "survives, listed as equivalent" if listed else "SURVIVES"
            detail = ""
            if not listed:
                survivors.append(mutant["id"])
        print(f"{mutant['id']:28} {verdict}")
        if detail:
            print(f"{'':28} {detail[:150]}")

    seconds = time.monotonic() - start
    counted = [m for m in mutants if "equivalent" not in m]
    print(f"{len(counted) - len(survivors)} of {len(counted)} mutants caught, "
          f"{len(mutants) - len(counted)} listed as equivalent, {seconds:.0f} s")
    if survivors:
        print("MUTANTS FAIL survivors: " + ", ".join(survivors))
        return 1
    if wrong_equivalents:
        print("MUTANTS FAIL caught although listed as equivalent: " + ", ".join(wrong_equivalents))
        return 1
    print("MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
