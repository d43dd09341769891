import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys

import check_log
import kit_cells

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KITS = ["asap7", "sg13g2"]
TESTS = ["reset_minimum", "reset_clock_stop", "reset_clk", "reset_apb", "reset_both", "reset_apb_transfer"]
# resets that check_after_reset judges, the random power-up included
CHECKED_RESETS = {"reset_minimum": 7, "reset_clock_stop": 7}
START = re.compile(r"random start state: (\d+) of 52 sel_phase, (\d+) of 168 m_axis_tdata and (\d+) of 32 apb_prdata")
BUILD_SECONDS = 600
RUN_SECONDS = 120

check = check_log.Check("reset_random")
fail = check.fail
note = check.note

# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("work", help="folder for the build and the logs")
parser.add_argument("--rtl", help="a folder to take the RTL files from in place of rtl/")
parser.add_argument("--tb", help="a folder to take the bench files and the pending list from in place of tb/")
parser.add_argument("--netlist", help="a netlist of tisc written from a database, simulated with one kit's cells")
parser.add_argument("--kits", nargs="+", choices=KITS, default=KITS)
parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
parser.add_argument("--tests", nargs="+", choices=TESTS, default=TESTS)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args(sys.argv[1:])

os.makedirs(arguments.work, exist_ok=True)
work = os.path.abspath(arguments.work)

# SOURCES
designs = {}
for kit in arguments.kits:
    with open(f"{ROOT}/designs/tisc_{kit}.json") as file:
        designs[kit] = json.load(file)
folder = os.path.abspath(arguments.rtl) if arguments.rtl else f"{ROOT}/rtl"
sources = [f"{folder}/{os.path.basename(path)}" for path in designs[arguments.kits[0]]["files"]]
inline = ["-fno-inline"]
if arguments.netlist:
    if len(arguments.kits) != 1:
        fail("a netlist is simulated with the cells of one kit, so give one kit")
        check.finish()
    if not os.path.isfile(arguments.netlist):
        fail(f"there is no file {arguments.netlist}")
        check.finish()
    models = f"{work}/cells.v"
    trouble = kit_cells.write_models(arguments.kits[0], models)
    if trouble:
        fail(trouble)
        check.finish()
    # The package gives the bench its constants. Every register of a netlist is a cell, so inlining
    # keeps its start state random.
    sources = [sources[0], kit_cells.CLOCK_GATES, models, os.path.abspath(arguments.netlist)]
    inline = []
    BUILD_SECONDS = 1800
    RUN_SECONDS = 1200
bench_folder = os.path.abspath(arguments.tb) if arguments.tb else f"{ROOT}/tb"
bench = sorted(glob.glob(f"{bench_folder}/*.sv"))
missing = [path for path in sources if not os.path.isfile(path)]
if missing:
    fail(f"there is no file {missing[0]}")
    check.finish()
if not bench:
    fail(f"there is no bench in {bench_folder}")
    check.finish()
design_text = f"netlist {arguments.netlist}" if arguments.netlist else f"RTL from {folder}"
note(f"{design_text}, bench from {bench_folder}, every variable random at the start")

# BUILD
# Every variable without an initial value starts random, under the run's own seed. Modules are not
# inlined, because Verilator then starts a register that drives a slice of a wider port (the
# accumulators, m_axis_tdata) at zero.
build_command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", *inline, "--x-assign", "unique", "--x-initial", "unique",
                 "-j", str(arguments.threads), "--top-module", "tisc_tb", "--Mdir", f"{work}/obj", "-o", "tisc_tb",
                 *sources, *bench]
if not check.run(build_command, f"{work}/build.log", BUILD_SECONDS, "verilator"):
    check.finish()
program = f"{work}/obj/tisc_tb"

# PENDING MISSES
pending = []
if os.path.isfile(f"{bench_folder}/pending"):
    with open(f"{bench_folder}/pending") as file:
        pending = [line.strip() for line in file if line.strip()]


# RUNS
def periods(kit):
    clocks = {clock["port"]: clock["period_ns"] for clock in designs[kit]["clocks"]}
    return [f"+period_ns={clocks['clk']}", f"+apb_period_ns={clocks['apb_clk']}"]


def simulate(kit, seed, test):
    log_path = f"{work}/{kit}_seed{seed}_{test}.log"
    command = [program, f"+test={test}", f"+seed={seed}", "+random_start", *periods(kit),
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
            code = done.returncode
        except subprocess.TimeoutExpired:
            code = None
    return kit, seed, test, log_path, code


def verdict(kit, seed, test, log_path, code):
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log if line.strip() and not line.startswith("- ")]
    problems = []
    if code is None:
        problems.append(f"did not end within {RUN_SECONDS} s")
    elif code != 0:
        problems.append(f"exited with {code}")
    start = [match for match in map(START.match, lines) if match]
    if not start:
        problems.append("no line on the random start state")
    elif any(int(count) == 0 for count in start[0].groups()):
        problems.append(f"the start state has no bit set in a port ({start[0][0]}), so the random initialization "
                        "did not reach every register")
    checked = sum(1 for line in lines if line.startswith("checked every register and port after"))
    if checked != CHECKED_RESETS.get(test, 1):
        problems.append(f"{checked} resets checked, expected {CHECKED_RESETS.get(test, 1)}")
    # errors that differ only in their numbers are one kind, shown by its first line
    errors = {}
    for line in lines:
        match = re.match(r"ERROR at [0-9.]+ ns, cycle (\d+): (.*)", line)
        if match:
            kind = re.sub(r"-?\b[0-9a-fA-F]*[0-9][0-9a-fA-F]*\b", "#", match[2])
            errors.setdefault(kind, (match[2], []))[1].append(match[1])
    for text, cycles in errors.values():
        shown = ", ".join(cycles[:4]) + (f" and {len(cycles) - 4} more" if len(cycles) > 4 else "")
        problems.append(f"{text} (cycle {shown})")
    if any(line.startswith("%Error") or "Assertion failed" in line for line in lines):
        problems.append("the simulator reported an error")
    if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        if not errors:
            problems.append(f"the last line is '{lines[-1] if lines else ''}', not BENCH PASS")
    name = f"{kit} seed {seed} {test}"
    listed = [line for line in pending if line.startswith(f"{test} {kit} seed {seed}:")]
    if not problems:
        cycles = [line for line in lines if line.startswith("compared ")]
        print(f"reset_random: PASS {name}, {checked} resets checked{', ' + cycles[0] if cycles else ''}", flush=True)
        if listed:
            fail(f"{name}: passes, but tb/pending still lists it as a miss")
        return

    # A miss listed in tb/pending is shown on every run and fails nothing. Any other problem fails.
    for problem in problems:
        text = problem.rsplit(" (cycle ", 1)[0]
        if any(text in line for line in listed):
            misses.append(name)
            print(f"reset_random: MISS {name}: {problem} (listed in tb/pending)", flush=True)
        else:
            fail(f"{name}: {problem}")


misses = []


jobs = [(kit, seed, test) for kit in arguments.kits for seed in arguments.seeds for test in arguments.tests]
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
    for result in pool.map(lambda job: simulate(*job), jobs):
        verdict(*result)
note(f"{len(jobs)} runs, {len(set(misses))} of them with a miss listed in tb/pending, logs in {work}")
check.finish()
