#!/usr/bin/env python3
# ============================================================================
# bench_steady.py : steady-state cases of the bench under Verilator
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FIGURES = ("steady_lookups_per_cycle", "steady_waiting_start", "steady_waiting_end",
           "steady_busiest_offered", "steady_busiest_carried", "steady_busiest_measured")
LOG_BYTES = 50_000_000

LINES = (
    re.compile(r"test steady seed \d+ period [\d.]+ ns"),
    re.compile(r"cycle \d+: .*"),
    re.compile(r"port \d+: .*"),
    re.compile(r"\d+ decisions \(OK \d+, NO_HIT \d+, UNBOUND \d+, ECC \d+\), \d+ completions, \d+ register accesses, \d+ cycles"),
    re.compile(r"batch phases seen by polls: [01]+ \(bit n is phase n\)"),
    re.compile(r"- \S+: Verilog \$finish"),
    re.compile(r"- S i m u l a t i o n   R e p o r t: .*"),
    re.compile(r"- Verilator: .*"),
)


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
def sources(design, rtl):
    """Design files (rtl/ replaced by the given folder), the SRAM and clock gate models, then the bench."""
    top = json.loads((ROOT / design).read_text())
    files = [rtl / Path(name).relative_to("rtl") if name.startswith("rtl/") else ROOT / name for name in top["files"]]
    files += sorted((ROOT / "sim").glob("*.v"))
    files += [ROOT / name for name in top["bench"]["files"]]
    for path in files:
        if not path.is_file():
            raise Failure(f"missing file {path}")
    period = top["clocks"][0]["period_ns"]
    return top["bench"]["top"], files, period


# Verilator inlines every task of the bench into its main process. At -O1 that
# one function takes the compiler many minutes, so it is moved to a file of its
# own and built without optimization, beside declarations of the rest.
FUNCTION = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)


def set_long_processes_aside(obj):
    for path in sorted(obj.glob("Vbench___024root__*.cpp")):
        text = path.read_text(errors="surrogateescape")
        long = [match for match in FUNCTION.finditer(text) if match[1].startswith("VlCoroutine ") and len(match[0]) > 200_000]
        if not long:
            continue
        declarations = FUNCTION.sub(r"\1;\n", text)
        for number, match in enumerate(long):
            text = text.replace(match[0], match[1] + ";\n")
            (obj / f"{path.stem}_long{number}.cpp").write_text(declarations + match[0], errors="surrogateescape")
            with open(obj / "Vbench_classes.mk", "a") as rules:
                rules.write(f"\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += {path.stem}_long{number}\n")
        path.write_text(text, errors="surrogateescape")


def limited(command, log, minutes):
    """Exit status of command, run with its output in log, or None once it has taken too long.

    The command runs in a process group of its own, so that a time-out also stops the compilers under make.
    """
    log.write(" ".join(command) + "\n")
    log.flush()
    process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, start_new_session=True,
                               env={**os.environ, "MAKEFLAGS": ""})
    try:
        return process.wait(timeout=60 * minutes)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def step(command, log, what, minutes):
    status = limited(command, log, minutes)
    if status is None:
        raise Failure(f"{what} took more than {minutes:g} minutes, see {log.name}")
    if status != 0:
        raise Failure(f"{what} failed with status {status}, see {log.name}")


def build(work, top, files, jobs, minutes):
    obj = work / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    include = list(dict.fromkeys([path.parent for path in files if path.suffix == ".sv"] + [ROOT]))
    verilate = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", str(obj),
                "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", top, "-o", "bench",
                "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
                *(f"-I{path}" for path in include), *map(str, files)]
    compile_bench = ["make", "-s", "-C", str(obj), "-f", "Vbench.mk", "-j", str(jobs), "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    with open(work / "build.log", "w") as log:
        step(verilate, log, "Verilator", minutes)
        set_long_processes_aside(obj)
        step(compile_bench, log, "the C++ build", minutes)
    program = obj / "bench"
    if not program.is_file():
        raise Failure("the build left no bench program")
    return program


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def judge(output, status):
    """Verdict, reason and figures of one run's output. Only a clean BENCH PASS with every figure passes."""
    figures = {}
    verdicts = []
    unread = []
    for line in output.splitlines():
        if not line.strip():
            continue
        if line == "BENCH PASS" or line.startswith("BENCH FAIL "):
            verdicts.append(line)
            continue
        match = re.fullmatch(r"FIGURE (\w+) (-?[\d.]+)", line)
        if match:
            figures[match[1]] = float(match[2])
        elif not any(pattern.fullmatch(line) for pattern in LINES):
            unread.append(line)
    if any(verdict.startswith("BENCH FAIL ") for verdict in verdicts):
        reason = next(verdict for verdict in verdicts if verdict != "BENCH PASS")[len("BENCH FAIL "):]
        if verdicts == [f"BENCH FAIL {reason}"] and not unread and re.fullmatch(r"steady case \d+: .*", reason):
            return False, reason, figures
        return False, "other: " + reason, figures
    if unread:
        return False, f"cannot parse simulation line '{unread[0]}'", figures
    if status != 0:
        return False, f"the bench stopped with status {status}", figures
    if verdicts != ["BENCH PASS"]:
        return False, "the bench gave no verdict", figures
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        return False, f"no figure {missing[0]}", figures
    return True, "", figures


def classify(case, passed, reason, listed):
    """pass, miss or fail, and the text for the table.

    A listed case must fail on its steady rule on every seed. One that passes,
    or fails in any other way, fails the target, so that the list stays true.
    """
    if case not in listed:
        return ("pass", "PASS") if passed else ("fail", "FAIL " + reason.removeprefix("other: "))
    if passed:
        return "fail", "FAIL a listed miss that now passes: take the case off the list"
    if reason.startswith("steady case "):
        return "miss", "MISS (listed) " + reason
    return "fail", "FAIL " + reason.removeprefix("other: ")


def run_case(work, program, case, seed, period, extra, minutes):
    path = work / f"case{case}.seed{seed}.log"
    argv = ["prlimit", f"--fsize={LOG_BYTES}", "--core=0", "--stack=1000000000", str(program), "+verilator+seed+1",
            "+test=steady", f"+case={case}", f"+seed={seed}", *extra, f"+period_ns={period:g}"]
    start = time.time()
    with open(path, "w") as log:
        status = limited(argv, log, minutes)
    seconds = time.time() - start
    if status is None:
        return case, seed, False, f"no verdict after {minutes:g} minutes, see {path}", {}, seconds
    output = path.read_text(errors="replace").split("\n", 1)[1]
    passed, reason, figures = judge(output, status)
    return case, seed, passed, reason, figures, seconds


def main():
    parser = argparse.ArgumentParser(description="Build the bench and run its steady cases on every seed.")
    parser.add_argument("--design", default="designs/pbr_top.json")
    parser.add_argument("--rtl", default="rtl", help="folder that replaces rtl/ in the design's files")
    parser.add_argument("--work", default="build/bench_steady")
    parser.add_argument("--cases", default="1 2 3 4 5 6")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--plusargs", default="", help="further plusargs for every run")
    parser.add_argument("--listed-misses", default="",
                        help="cases that the design is known to miss on every seed: each run must fail on its steady rule")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--minutes", type=float, default=3.0, help="time-out of each run")
    parser.add_argument("--build-minutes", type=float, default=15.0, help="time-out of each build step")
    args = parser.parse_args()

    start = time.time()
    try:
        for tool in ("verilator", "make", "prlimit"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on the path")
        cases = [int(word) for word in args.cases.split()]
        listed = {int(word) for word in args.listed_misses.split()}
        seeds = [int(word) for word in args.seeds.split()]
        if not cases or not seeds:
            raise Failure("no case or no seed to run")
        work = ROOT / args.work
        work.mkdir(parents=True, exist_ok=True)
        top, files, period = sources(args.design, (ROOT / args.rtl).resolve())
        program = build(work, top, files, args.jobs, args.build_minutes)
        built = time.time() - start

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda pair: run_case(work, program, *pair, period, args.plusargs.split(), args.minutes),
                                    [(case, seed) for case in cases for seed in seeds]))
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL  bench steady: {error}")
        return 1

    print(f"{'case':>4} {'seed':>4}  {'lookups':>7} {'waiting':>15} {'busiest':>13} {'measured':>8} {'seconds':>7}  verdict")
    for case, seed, passed, reason, figures, seconds in results:
        waiting = (f"{figures['steady_waiting_start']:.0f} to {figures['steady_waiting_end']:.0f}"
                   if "steady_waiting_end" in figures and "steady_waiting_start" in figures else "-")
        busiest = (f"{figures['steady_busiest_offered']:.3f}/{figures['steady_busiest_carried']:.3f}"
                   if "steady_busiest_carried" in figures and "steady_busiest_offered" in figures else "-")
        measured = f"{figures['steady_busiest_measured']:.3f}" if "steady_busiest_measured" in figures else "-"
        lookups = f"{figures['steady_lookups_per_cycle']:.3f}" if "steady_lookups_per_cycle" in figures else "-"
        print(f"{case:>4} {seed:>4}  {lookups:>7} {waiting:>15} {busiest:>13} {measured:>8} {seconds:>7.1f}  "
              f"{classify(case, passed, reason, listed)[1]}")
    verdicts = [classify(case, passed, reason, listed)[0] for case, seed, passed, reason, figures, seconds in results]
    failed = verdicts.count("fail")
    misses = verdicts.count("miss")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}  bench steady: {verdicts.count('pass')} of {len(results)} runs passed, {misses} listed misses "
          f"(cases {' '.join(map(str, sorted(listed))) or 'none'}), build {built:.0f} s, {time.time() - start:.0f} s in all, "
          f"logs in {work}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
