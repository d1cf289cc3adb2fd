#!/usr/bin/env python3
# Top-level testbench runs outside the sign-off list

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RUN_MINUTES = 4
INSTANCE = "  dtf_top dut ("
CONFIG_LINE = "  localparam integer N_ENGINES = 1;"
PROGRESS = re.compile(r"^(phase |reload \d+:|\d+ reload placements|ID reads|FIGURE |\d+ cycles an event|BENCH PASS|BENCH FAIL:|%Error|%Fatal|.*Assertion failed)")

print_lock = threading.Lock()


def fail(message):
    print(f"run_bench: FAIL, {message}")
    sys.exit(1)


def say(text):
    with print_lock:
        print(text, flush=True)


def kit_models(out):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    verilog = os.path.join(flow_home, "platforms", "asap7", "verilog")
    cells = os.path.join(verilog, "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    memory = os.path.join(verilog, "fakeram_256x64.v")
    for path in (cells, memory):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # Simulate a corrected copy of the kit's SRAM model, which ORs each write into the old word
    text = open(memory).read()
    written = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if text.count(written) != 1:
        fail(f"the write statement of {memory} is not the expected one")
    corrected = os.path.join(out, "fakeram_256x64.v")
    with open(corrected, "w") as handle:
        handle.write(text.replace(written, "mem[addr_in] <= wd_in;"))
    return [corrected, cells]


def engine_copies(design, out, engines):
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    if engines is None:
        return sources, bench
    means = 0

    # Set the count in a copy of the configuration package, where the RTL has one
    config = os.path.join(ROOT, "rtl", "dtf_config.v")
    if config in sources:
        text = open(config).read()
        if text.count(CONFIG_LINE) != 1:
            fail(f"{config} does not hold the line '{CONFIG_LINE.strip()}' exactly once")
        copy = os.path.join(out, "dtf_config.v")
        with open(copy, "w") as handle:
            handle.write(text.replace(CONFIG_LINE, CONFIG_LINE.replace("= 1;", f"= {engines};")))
        sources = [copy if path == config else path for path in sources]
        say(f"run_bench: configuration package copy {copy} at N_ENGINES = {engines}")
        means += 1

    # Give the dut instance of a copy of the testbench the count, where dtf_top has the parameter
    top = open(os.path.join(ROOT, "rtl", "dtf_top.v")).read()
    if re.search(r"^\s*parameter\s+N_ENGINES\b", top, re.M):
        source = os.path.join(ROOT, "tb", "dtf_tb.sv")
        text = open(source).read()
        if text.count(INSTANCE) != 1:
            fail(f"{source} does not hold the line '{INSTANCE}' exactly once")
        copy = os.path.join(out, "dtf_tb.sv")
        with open(copy, "w") as handle:
            handle.write(text.replace(INSTANCE, f"  dtf_top #(.N_ENGINES({engines})) dut ("))
        if f"dtf_top #(.N_ENGINES({engines})) dut (" not in open(copy).read():
            fail(f"the copy {copy} does not set N_ENGINES")
        bench = [copy if os.path.realpath(path) == os.path.realpath(source) else path for path in bench]
        say(f"run_bench: testbench copy {copy} with dtf_top at N_ENGINES = {engines}")
        means += 1
    if means == 0:
        fail("the RTL has neither a configuration package nor a parameter of dtf_top that sets N_ENGINES")
    return sources, bench


def build(design, out, engines, jobs):
    macro_models = [os.path.join(ROOT, macro["model"]) for macro in design.get("macros", []) if macro.get("model")]
    for path in design["files"] + macro_models:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"cannot read {path}")
    sources, bench = engine_copies(design, out, engines)

    # Build as the sign-off bench does, with the assertions and random initial values
    argv = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--x-initial", "unique", "--x-assign", "unique",
            "-j", str(jobs), "--top-module", design["bench"]["top"], "--Mdir", os.path.join(out, "obj"), "-o", "bench"]
    argv += sources + bench + ["-y", os.path.join(ROOT, "rtl")]
    for path in kit_models(out) + macro_models:
        argv += ["-v", path]
    log = os.path.join(out, "build.log")
    say(f"run_bench: building {design['bench']['top']} into {out}/obj")
    start = time.time()
    with open(log, "w") as handle:
        done = subprocess.run(argv, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode:
        fail(f"the testbench does not build, see {log}")
    say(f"run_bench: built in {time.time() - start:.0f} s")
    return os.path.join(out, "obj", "bench")


def run_one(program, plusargs, period_ns, out):
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    log = os.path.join(out, f"{name}.log")
    argv = [program, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}"]
    say(f"{name}: {' '.join(argv[1:])}")
    start = time.time()
    code = None
    with open(log, "w") as handle:
        process = subprocess.Popen(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
        timer = threading.Timer(RUN_MINUTES * 60, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            if PROGRESS.match(line):
                say(f"{name}: {line.rstrip()}")
        code = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    seconds = time.time() - start

    # Judge by the last line, as the sign-off does
    text = open(log, errors="replace").read()
    lines = [line for line in text.split("\n") if line.strip() and not line.startswith(("- ", "FIGURE "))]
    problem = None
    if timed_out:
        problem = f"no verdict after {RUN_MINUTES} minutes"
    elif "BENCH FAIL" in text:
        problem = next(line for line in text.split("\n") if "BENCH FAIL" in line)
    elif re.search(r"%(Error|Fatal)|Assertion failed", text):
        problem = re.search(r".*(%(Error|Fatal)|Assertion failed).*", text)[0]
    elif not lines or lines[-1].strip() != "BENCH PASS":
        problem = f"the last line is not BENCH PASS (exit {code})"
    return name, seconds, problem, log


def main():
    parser = argparse.ArgumentParser(description="Build the top-level testbench and run it outside the sign-off list.")
    parser.add_argument("runs", nargs="*", help="plusargs of each run, for example 'test=reload_sweep'")
    parser.add_argument("--signoff-runs", action="store_true", help="add the runs that design.json lists")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--engines", type=int, help="build dtf_top at this N_ENGINES and check the ID against it")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs and parallel runs")
    args = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, "design.json")))
    listed = design["bench"]["plusargs"] if args.signoff_runs else []
    if not listed + args.runs:
        fail("no run given")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    program = build(design, out, args.engines, args.jobs)
    period_ns = design["clocks"][0]["period_ns"]
    runs = [" ".join("+" + word.lstrip("+") for word in run.split()) for run in listed + args.runs]
    if args.engines is not None:
        runs = [f"{run} +engines={args.engines}" for run in runs]

    # Run, then report every verdict
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda run: run_one(program, run, period_ns, out), runs))
    failed = 0
    for name, seconds, problem, log in results:
        if problem:
            failed += 1
            print(f"run_bench: {name} FAILED in {seconds:.1f} s: {problem} (see {log})")
        else:
            print(f"run_bench: {name} passed in {seconds:.1f} s")
    if failed:
        fail(f"{failed} of {len(results)} runs failed")
    print(f"run_bench: PASS, {len(results)} runs")


if __name__ == "__main__":
    main()
