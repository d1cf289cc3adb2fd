#!/usr/bin/env python3
# SLVT cell share

import argparse
import collections
import os
import re
import subprocess
import sys

MAXIMUM_PCT = 25.0
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
MACROS = ("fakeram_256x64", "fakeram7_128x64")
TILE = "dtf_tile"
KEYWORDS = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor",
            "parameter", "localparam", "defparam")


def fail(message):
    print(f"slvt_share: FAIL, {message}")
    sys.exit(1)


def strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # Escaped identifiers end at white space and may hold any character
    return re.sub(r"\\(\S+)", lambda match: "ESC_" + re.sub(r"\W", "_", match.group(1)), text)


def read_verilog(path):
    modules = {}
    text = strip_verilog(open(path).read())
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")
        cells = collections.Counter()
        for statement in statements[1:]:
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                continue
            instance = re.match(r"^\s*(\w+)\s*(#\s*\(.*\))?\s*(\w+)\s*(\[[^\]]*\])?\s*\(.*\)\s*$", statement, flags=re.S)
            if not instance:
                fail(f"cannot read this statement of module {name} in {path}: {' '.join(words)[:120]}")
            cells[instance.group(1)] += 1
        modules[name] = cells
    if not modules:
        fail(f"no module found in {path}")
    return modules


def verilog_counts(path, top):
    modules = read_verilog(path)
    if top not in modules:
        fail(f"module {top} is not in {path}")
    totals = collections.Counter()

    def expand(name, copies):
        for cell, count in modules[name].items():
            if cell in modules:
                expand(cell, copies * count)
            else:
                totals[cell] += copies * count

    expand(top, 1)
    return totals


def def_counts(path):
    totals = collections.Counter()
    declared = None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            declared = int(words[1])
            inside = True
        elif inside and words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            totals[words[2]] += 1
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if sum(totals.values()) != declared:
        fail(f"{path} declares {declared} components and lists {sum(totals.values())}")
    return totals


def odb_counts(path):
    script = (
        f"read_db {{{path}}}\n"
        "foreach inst [[ord::get_db_block] getInsts] { puts \"MASTER [[$inst getMaster] getName]\" }\n"
    )
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"], input=script,
                         capture_output=True, text=True)
    totals = collections.Counter(line.split()[1] for line in run.stdout.splitlines() if line.startswith("MASTER "))
    if run.returncode != 0 or not totals:
        fail(f"openroad could not list the cells of {path}: {run.stderr.strip()[-300:]}")
    return totals


def counts(path, top):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    print(f"slvt_share: reading {path}")
    if path.endswith(".def"):
        return def_counts(path)
    if path.endswith(".odb"):
        return odb_counts(path)
    return verilog_counts(path, top)


def by_flavour(totals, path):
    flavours = collections.Counter()
    others = collections.Counter()
    for cell, count in totals.items():
        match = CELL.match(cell)
        if PHYSICAL.match(cell):
            others["physical"] += count
        elif match:
            flavours[match.group(1)] += count
        elif cell in MACROS:
            others["macro"] += count
        elif cell == TILE:
            others[TILE] += count
        else:
            fail(f"cell {cell} of {path} is neither a kit cell nor a known macro")
    return flavours, others


def print_row(label, flavours):
    total = sum(flavours.values())
    print(f"{label:<22} {total:9d} {flavours['SL']:9d} {flavours['L']:9d} {flavours['R']:9d} {100.0 * flavours['SL'] / total:10.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist, DEF or database")
    parser.add_argument("design", help="netlist (.v), DEF (.def) or OpenROAD database (.odb) of the level")
    parser.add_argument("--top", default=None, help="top module of a netlist (default dtf_tile, or dtf_top with --tile)")
    parser.add_argument("--tile", help="netlist, DEF or database of the tile, counted once for each copy at the top")
    arguments = parser.parse_args()

    top = arguments.top or ("dtf_top" if arguments.tile else TILE)
    own, others = by_flavour(counts(arguments.design, top), arguments.design)
    if others["physical"]:
        print(f"slvt_share: {others['physical']} tap, fill and decap cells left out")
    if others["macro"]:
        print(f"slvt_share: {others['macro']} SRAM macros left out")

    print(f"{'part':<22} {'cells':>9} {'SLVT':>9} {'LVT':>9} {'RVT':>9} {'SLVT share':>11}")
    block = collections.Counter(own)
    print_row(top, own)
    if others[TILE]:
        if not arguments.tile:
            fail(f"{arguments.design} holds {others[TILE]} copies of {TILE}: give the tile with --tile")
        tile, tile_others = by_flavour(counts(arguments.tile, TILE), arguments.tile)
        if tile_others[TILE] or not tile:
            fail(f"{arguments.tile} is no tile")
        print_row(f"{TILE} x{others[TILE]}", collections.Counter({flavour: count * others[TILE] for flavour, count in tile.items()}))
        for flavour, count in tile.items():
            block[flavour] += count * others[TILE]
        print_row("block", block)
    elif arguments.tile:
        fail(f"--tile given, but {arguments.design} holds no {TILE}")

    total = sum(block.values())
    if total == 0:
        fail("no standard cell found")
    share = 100.0 * block["SL"] / total
    name = "dtf_top" if others[TILE] else top
    print(f"MEASURE slvt_cells_{name} {share:.1f}% {MAXIMUM_PCT:.0f}% {'MISS' if share > MAXIMUM_PCT else 'PASS'}")
    if share > MAXIMUM_PCT:
        fail(f"{share:.1f}% of {total} cells are SLVT, at most {MAXIMUM_PCT:.0f}% allowed")
    print(f"slvt_share: PASS, {share:.1f}% of {total} cells are SLVT (at most {MAXIMUM_PCT:.0f}%)")


if __name__ == "__main__":
    main()
