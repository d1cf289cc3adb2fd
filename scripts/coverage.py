#!/usr/bin/env python3
# RTL line and branch coverage

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MINIMUM_PCT = 90.0
RUN_MINUTES = 10


def fail(message):
    print(f"coverage: FAIL, {message}")
    sys.exit(1)


def kit_models(out):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    verilog = os.path.join(flow_home, "platforms", "asap7", "verilog")
    cells = os.path.join(verilog, "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    memory = os.path.join(verilog, "fakeram_256x64.v")
    for path in (cells, memory):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # The kit's SRAM model ORs each write into the old word, so a corrected copy is simulated
    text = open(memory).read()
    written = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if text.count(written) != 1:
        fail(f"the write statement of {memory} is not the expected one")
    corrected = os.path.join(out, "fakeram_256x64.v")
    with open(corrected, "w") as handle:
        handle.write(text.replace(written, "mem[addr_in] <= wd_in;"))
    return [corrected, cells]


def build(design, out, jobs):
    bench = design["bench"]
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    macro_models = [os.path.join(ROOT, macro["model"]) for macro in design.get("macros", []) if macro.get("model")]
    bench_files = [os.path.join(ROOT, path) for path in bench["files"]]
    for path in sources + bench_files + macro_models:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    libraries = kit_models(out) + macro_models

    # Compile the bench with line and branch points, and no toggle points
    argv = ["verilator", "--binary", "--timing", "--assert", "--coverage-line", "--timescale", "1ns/1ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
            "-j", str(jobs), "--top-module", bench["top"], "--Mdir", os.path.join(out, "obj"), "-o", "bench"]
    argv += [f"-I{os.path.join(ROOT, path)}" for path in design.get("inc", []) + bench.get("inc", [])]
    argv += sources + bench_files

    # Add the cell and SRAM models, and let the tile's bench find the top's SRAM model by name
    argv += ["-y", os.path.join(ROOT, "rtl")]
    for path in libraries:
        argv += ["-v", path]
    log = os.path.join(out, "build.log")
    print(f"coverage: building {bench['top']} with {len(sources)} RTL files into {out}/obj")
    start = time.time()
    with open(log, "w") as handle:
        done = subprocess.run(argv, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode:
        fail(f"the bench does not build, see {log}")
    print(f"coverage: built in {time.time() - start:.0f} s")
    return os.path.join(out, "obj", "bench")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_one(program, plusargs, period_ns, out):
    name = run_name(plusargs)
    data = os.path.join(out, f"{name}.dat")
    log = os.path.join(out, f"{name}.log")
    if os.path.exists(data):
        os.remove(data)
    argv = [program, *plusargs.split(), f"+period_ns={period_ns}", f"+verilator+coverage+file+{data}"]
    start = time.time()
    try:
        with open(log, "w") as handle:
            done = subprocess.run(argv, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_MINUTES * 60)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    seconds = time.time() - start
    text = open(log, errors="replace").read()
    lines = [line for line in text.split("\n") if line.strip() and not line.startswith(("- ", "FIGURE "))]
    problem = None
    if code == "time-out":
        problem = f"no verdict after {RUN_MINUTES} minutes"
    elif "BENCH FAIL" in text:
        problem = next(line for line in text.split("\n") if "BENCH FAIL" in line)
    elif re.search(r"%(Error|Fatal)|Assertion failed", text):
        problem = re.search(r".*(%(Error|Fatal)|Assertion failed).*", text)[0]
    elif not lines or lines[-1].strip() != "BENCH PASS":
        problem = f"the last line is not BENCH PASS (exit {code})"
    elif not os.path.isfile(data):
        problem = "no coverage data written"
    return name, seconds, problem, data, log


def read_points(paths, rtl_files):
    # Merge the instances of a module into one point, as the sign-off does
    points = {}
    for path in paths:
        for key, count in re.findall(r"^C '(.*)' (\d+)$", open(path, errors="replace").read(), re.M):
            fields = dict(field.split("\2", 1) for field in key.split("\1")[1:])
            file = os.path.realpath(os.path.join(ROOT, fields["f"]))
            if file not in rtl_files or fields["t"] not in ("line", "branch"):
                continue
            module = re.sub(r"_+_(?:[A-Z]|pi\d).*|_$", "", fields["page"].partition("/")[2])
            spans = [[int(end) for end in span.split("-")] for span in fields.get("S", "").split(",") if span]
            lines = tuple(line for span in spans for line in range(span[0], span[-1] + 1))
            place = (os.path.relpath(file, ROOT), int(fields["l"]), int(fields["n"]), fields["o"], module)
            entry = points.setdefault(place, [lines, 0])
            entry[1] += int(count)
    if not points:
        fail("the runs recorded no coverage point in the RTL")
    return points


def measure(points):
    lines = collections.defaultdict(dict)
    branches = collections.defaultdict(dict)
    for (file, line, column, what, module), (spanned, count) in points.items():
        if what != "block":
            branches[module][(file, line, column, what)] = count > 0
        for number in spanned:
            seen = lines[module].get((file, number), False)
            lines[module][(file, number)] = seen or count > 0
    return lines, branches


def share(table):
    covered = sum(sum(entries.values()) for entries in table.values())
    total = sum(len(entries) for entries in table.values())
    return covered, total, 100.0 * covered / total if total else 100.0


def main():
    parser = argparse.ArgumentParser(description="Measure the line and branch coverage of the RTL over the testbench's runs.")
    parser.add_argument("--design", default="design.json", help="design description (default: design.json)")
    parser.add_argument("--out", default="build/coverage", help="build and data folder (default: build/coverage)")
    parser.add_argument("--jobs", type=int, default=4, help="threads for the build and runs side by side (default: 4)")
    parser.add_argument("--minimum", type=float, default=MINIMUM_PCT, help="lowest passing total, in percent (default: 90)")
    parser.add_argument("--runs", nargs="*", help="plusargs of each run (default: the bench's own list)")
    args = parser.parse_args()

    design_path = os.path.join(ROOT, args.design)
    if not os.path.isfile(design_path):
        fail(f"cannot read {design_path}")
    design = json.load(open(design_path))
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    runs = args.runs if args.runs is not None else design["bench"]["plusargs"]
    if not runs:
        fail("no run to measure")
    period_ns = design["clocks"][0]["period_ns"]
    rtl_files = {os.path.realpath(os.path.join(ROOT, path)) for path in design["files"]}

    program = build(design, out, args.jobs)

    # Run the bench once for each plusargs entry
    print(f"coverage: {len(runs)} runs, {args.jobs} at a time")
    results = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, seconds, problem, data, log in pool.map(lambda plusargs: run_one(program, plusargs, period_ns, out), runs):
            print(f"coverage: run {name}: {'FAILED, ' + problem if problem else 'passed'} ({seconds:.1f} s)")
            results.append((name, seconds, problem, data, log))
    print(f"coverage: the runs took {sum(result[1] for result in results):.1f} s together")
    failed = [result for result in results if result[2]]
    if failed:
        fail(f"{len(failed)} of {len(results)} runs failed, see {failed[0][4]}")

    # Count lines and branches by module
    points = read_points([result[3] for result in results], rtl_files)
    lines, branches = measure(points)
    print()
    print(f"{'module':<18} {'lines':>16} {'branches':>16}")
    for module in sorted(lines):
        line_covered, line_total, line_pct = share({module: lines[module]})
        branch_covered, branch_total, branch_pct = share({module: branches.get(module, {})})
        branch_text = f"{branch_covered:>5}/{branch_total:<5} {branch_pct:5.1f}%" if branch_total else f"{'-':>16}"
        low = "  below" if min(line_pct, branch_pct) < args.minimum else ""
        print(f"{module:<18} {line_covered:>5}/{line_total:<5} {line_pct:5.1f}% {branch_text}{low}")
    line_covered, line_total, line_pct = share(lines)
    branch_covered, branch_total, branch_pct = share(branches)
    print(f"{'total':<18} {line_covered:>5}/{line_total:<5} {line_pct:5.1f}% {branch_covered:>5}/{branch_total:<5} {branch_pct:5.1f}%")
    print()

    # List what no run reached
    listing = os.path.join(out, "uncovered.txt")
    with open(listing, "w") as handle:
        for (file, line, column, what, module), (spanned, count) in sorted(points.items()):
            if not count:
                handle.write(f"{file}:{line}\t{module}\t{what}\n")
    print(f"coverage: points that no run reached are listed in {listing}")

    if line_pct < args.minimum or branch_pct < args.minimum:
        fail(f"lines {line_pct:.1f}% and branches {branch_pct:.1f}%, against at least {args.minimum:g}% each")
    print(f"coverage: PASS, lines {line_pct:.1f}% and branches {branch_pct:.1f}%, at least {args.minimum:g}% each")


if __name__ == "__main__":
    main()
