#!/usr/bin/env python3
# Summary of the measurement steps

import argparse
import os
import re
import sys

CORNER_FIGURES = ["flat_setup_func_{corner}", "flat_hold_func_{corner}",
                  "clock_insertion_clk_trig_{corner}", "clock_skew_clk_trig_{corner}",
                  "clock_insertion_clk_cfg_{corner}", "clock_skew_clk_cfg_{corner}"]
STEP_FIGURES = {
    "utilization": ["utilization_dtf_tile"],
    "gated_tile": ["gated_flops_dtf_tile"],
    "gated_top": ["gated_flops_dtf_top"],
    "slvt_tile": ["slvt_cells_dtf_tile"],
    "slvt_top": ["slvt_cells_dtf_top"],
    "power": ["power_full_dtf_top", "power_quarter_dtf_top", "power_idle_dtf_top",
              "power_quarter_share_dtf_top", "power_idle_share_dtf_top"],
    "scan": ["scan_chains_dtf_top"],
    "fourstate": ["fourstate_dtf_top"],
    "floorplan_tile": ["floorplan_dtf_tile"],
    "floorplan_top": ["floorplan_dtf_top"],
}
FIGURE = re.compile(r"^MEASURE (\S+) (\S+) (\S+) (PASS|MISS|INFO)$")


def expected(step):
    match = re.match(r"^timing_(\w+)$", step)
    if match:
        return [name.format(corner=match.group(1)) for name in CORNER_FIGURES]
    if step not in STEP_FIGURES:
        print(f"measure: FAIL, no figures are known for the step {step}")
        sys.exit(1)
    return STEP_FIGURES[step]


def figures_of(step, text):
    figures = {}
    for line in text.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.groups()[1:]

    # Turn the verdicts of the four-state run and the floorplan check into figures
    if step == "fourstate":
        for line in text.splitlines():
            if line == "FOURSTATE PASS":
                figures["fourstate_dtf_top"] = ("0", "0", "PASS")
            match = re.match(r"^FOURSTATE FAIL: (\d+) checks", line)
            if match:
                figures["fourstate_dtf_top"] = (match.group(1), "0", "MISS")
    if step.startswith("floorplan_"):
        level = "dtf_tile" if step == "floorplan_tile" else "dtf_top"
        match = re.search(r"^(\d+) passed, (\d+) failed", text, flags=re.M)
        if match:
            failed = int(match.group(2))
            figures[f"floorplan_{level}"] = (str(failed), "0", "PASS" if failed == 0 else "MISS")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Collect the figures of the measurement steps and judge them")
    parser.add_argument("folder", help="folder with STEP.log and STEP.rc of each step")
    parser.add_argument("steps", nargs="+", help="steps that must have run")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one row a key")
    arguments = parser.parse_args()

    # Read the open items of these measurements
    pending = {}
    if os.path.exists(arguments.pending):
        for line in open(arguments.pending):
            match = re.match(r"^\s*measure/(\S+)\s+(.*)$", line)
            if match:
                pending[match.group(1)] = match.group(2)

    failures = []
    missed = 0
    opened = 0
    passed = 0
    for step in arguments.steps:
        log = os.path.join(arguments.folder, f"{step}.log")
        rc = os.path.join(arguments.folder, f"{step}.rc")
        if not os.path.exists(log) or not os.path.exists(rc):
            failures.append(f"step {step} has not run ({log})")
            continue
        code = open(rc).read().strip()
        figures = figures_of(step, open(log, errors="replace").read())

        # Print every figure that the step owes, and judge it
        for name in expected(step):
            if name not in figures:
                failures.append(f"{name} was not measured, see {log}")
                continue
            value, limit, verdict = figures[name]
            print(f"MEASURE {name} {value} {limit} {verdict}")
            if verdict == "MISS" and name in pending:
                opened += 1
            elif verdict == "MISS":
                missed += 1
                failures.append(f"{name} is {value}, limit {limit}")
            elif verdict == "PASS" and name in pending:
                failures.append(f"{name} passes, so its row in {arguments.pending} must be removed")
            elif verdict == "PASS":
                passed += 1

        # A step that stopped without missing a figure has failed to run
        if code == "124":
            failures.append(f"step {step} timed out, see {log}")
        elif code != "0" and not any(figures[name][2] == "MISS" for name in figures):
            failures.append(f"step {step} stopped with exit code {code}, see {log}")

    for failure in failures:
        print(f"measure: FAIL, {failure}")
    print(f"measure: {passed} passed, {missed} missed, {opened} open, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
