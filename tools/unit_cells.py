#!/usr/bin/env python3
"""Logic cells of each unit of pse, from an ORFS synthesis that keeps every module."""

import argparse
import io
import os
import re
import subprocess
import sys
import tarfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# units by module of the instances that pse and pse_plane_table hold
UNITS = (
    ("ingest", ("pse_ingest",)),
    ("sampler", ("pse_sampler",)),
    ("scoring lanes and their gates", ("pse_lane", "pse_clock_gate")),
    ("point buffer", ("pse_point_buffer",)),
    ("score and stop", ("pse_score", "pse_stop")),
    ("label", ("pse_label",)),
    ("refit", ("pse_refit",)),
    ("plane table without refit", ("pse_plane_table",)),
    ("output", ("pse_output",)),
    ("control and bank multiplexer", ("pse_control", "pse_bank_mux")),
    ("registers and crossing", ("pse_ahb_regs", "pse_config_cdc")),
    ("top level, reset synchronizer, SRAM wrappers", ("pse", "pse_reset_sync", "pse_sram")),
)

HEADER = re.compile(r"^=== (.+) ===$")
CELL_TOTAL = re.compile(r"^\s*(\d+)\s+\S+\s+cells$")
CELL_TYPE = re.compile(r"^\s*(\d+)\s+\S+\s+(\S+)$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s+(\S+)$")


class StatError(Exception):
    pass


def base_name(module):
    # $paramod\pse_lane\LANE=... and $paramod$hash\pse_csa_tree name their RTL module second
    module = module.lstrip("\\")
    if module.startswith("$paramod"):
        return module.split("\\")[1]
    return module


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_tie(cell):
    return cell.startswith("TIE")


def read_stat(path):
    modules = {}
    current = None
    section = None
    for line in Path(path).read_text().splitlines():
        header = HEADER.match(line)
        if header:
            name = header.group(1)
            if name == "design hierarchy":
                current = None
                continue
            current = modules.setdefault(name, {"cells": Counter(), "submodules": Counter(), "total": None})
            section = None
            continue
        if current is None:
            continue
        if not line.strip():
            section = None
            continue
        total = CELL_TOTAL.match(line)
        if total:
            current["total"] = int(total.group(1))
            section = "cells"
            continue
        if line.strip().endswith("- submodules"):
            section = "submodules"
            continue
        if section == "submodules":
            match = SUBMODULE.match(line)
            if not match:
                raise StatError(f"unread submodule line: {line.strip()}")
            current["submodules"][match.group(2)] += int(match.group(1))
        elif section == "cells":
            match = CELL_TYPE.match(line)
            if not match:
                raise StatError(f"unread cell line: {line.strip()}")
            current["cells"][match.group(2)] += int(match.group(1))

    if "pse" not in modules:
        raise StatError("no module pse in the report")
    for name, module in modules.items():
        counted = sum(module["cells"].values())
        if module["total"] is None or counted != module["total"]:
            raise StatError(f"module {name}: {counted} cells read against a total of {module['total']}")
        for sub in module["submodules"]:
            if sub not in modules and base_name(sub) != "fakeram_256x128":
                raise StatError(f"module {name} holds {sub}, which the report does not give")
    return modules


def flat_cells(modules, name, memo):
    if name not in memo:
        cells = Counter()
        module = modules.get(name)
        if module is not None:
            cells.update(module["cells"])
            for sub, count in module["submodules"].items():
                for cell, number in flat_cells(modules, sub, memo).items():
                    cells[cell] += count * number
        memo[name] = cells
    return memo[name]


def unit_cells(modules):
    memo = {}
    units = {label: Counter() for label, _ in UNITS}
    owner = {module: label for label, names in UNITS for module in names}

    def add(label, cells, count=1):
        for cell, number in cells.items():
            units[label][cell] += count * number

    def place(parent, module, count):
        label = owner.get(base_name(module))
        if label is None:
            raise StatError(f"{parent} holds {module}, which belongs to no unit")
        if base_name(module) == "pse_plane_table":
            add(label, modules[module]["cells"], count)
            for sub, number in modules[module]["submodules"].items():
                if base_name(sub) == "pse_clock_gate":
                    add("refit", flat_cells(modules, sub, memo), count * number)
                else:
                    place(module, sub, count * number)
        else:
            add(label, flat_cells(modules, module, memo), count)

    add(owner["pse"], modules["pse"]["cells"])
    for sub, count in modules["pse"]["submodules"].items():
        place("pse", sub, count)

    whole = flat_cells(modules, "pse", memo)
    summed = Counter()
    for cells in units.values():
        summed.update(cells)
    if summed != whole:
        raise StatError("the units do not add up to the design")
    return units, whole


def flops(cells):
    return sum(n for cell, n in cells.items() if cell.startswith(("DFF", "SDF", "ASYNC_DFF")))


def logic(cells):
    return sum(n for cell, n in cells.items() if not is_buffer(cell) and not is_tie(cell)
               and not cell.startswith("fakeram"))


def report(units, whole, lanes, out):
    lines = [f"{'unit':46s} {'cells':>8s} {'logic':>8s} {'flops':>8s}"]
    for label, _ in UNITS:
        cells = units[label]
        standard = sum(n for cell, n in cells.items() if not cell.startswith("fakeram"))
        lines.append(f"{label:46s} {standard:8d} {logic(cells):8d} {flops(cells):8d}")
    standard = sum(n for cell, n in whole.items() if not cell.startswith("fakeram"))
    buffers = sum(n for cell, n in whole.items() if is_buffer(cell))
    ties = sum(n for cell, n in whole.items() if is_tie(cell))
    lines.append(f"{'total at ' + str(lanes) + ' lanes':46s} {standard:8d} {logic(whole):8d} {flops(whole):8d}")
    lines.append(f"buffers {buffers}, ties {ties}, memories {whole['fakeram_256x128']}")
    text = "\n".join(lines) + "\n"
    out.write_text(text)
    print(text, end="")


def export_rtl(revision, folder):
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", "--format=tar", revision, "rtl"],
                             check=True, capture_output=True).stdout
    folder.mkdir(parents=True, exist_ok=True)
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(folder, filter="data")
    return sorted((folder / "rtl").glob("*.v"))


def synthesize(args, out):
    cells = out / "cells"
    subprocess.run(["tclsh", str(ROOT / "flow" / "cells.tcl"), str(cells)], check=True,
                   stdout=subprocess.DEVNULL)
    dont_use = (cells / "dont_use.txt").read_text().split() + ["DFFHQx4_ASAP7_75t_*"]

    if args.revision:
        rtl = export_rtl(args.revision, out / "src")
    else:
        rtl = sorted((ROOT / "rtl").glob("*.v"))
    if not rtl:
        raise StatError("no RTL files")

    # Every module keeps its hierarchy, as in the first synthesis, so that each unit has its own count.
    # Registers may merge, so the register hook of the flow is left out.
    work = out / "orfs"
    orfs = ["make", "-f", str(Path(os.environ["FLOW_HOME"]) / "Makefile"), f"PSE_ROOT={ROOT}",
            f"DESIGN_CONFIG={ROOT / 'flow' / 'config.mk'}", f"WORK_HOME={work}",
            f"NUM_CORES={args.threads}", f"DONT_USE_CELLS={' '.join(dont_use)}",
            f"RTL_FILES={' '.join(str(p) for p in rtl)}", f"VERILOG_TOP_PARAMS=LANES {args.lanes}",
            "SYNTH_MINIMUM_KEEP_SIZE=0", "SYNTH_KEEP_MODULES=", "SYNTH_CANONICALIZE_TCL="]
    netlist = work / "results" / "asap7" / "pse" / "base" / "1_2_yosys.v"
    log = out / "orfs.log"
    with open(log, "w") as stream:
        subprocess.run(orfs + ["clean_synth"], check=True, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
        result = subprocess.run(orfs + [str(netlist)], cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise StatError(f"synthesis failed, see {log}")
    return work / "reports" / "asap7" / "pse" / "base" / "synth_stat.txt"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "size"))
    parser.add_argument("--revision", help="synthesize the rtl/ of this commit instead of the working tree")
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--stat", help="read this synth_stat.txt and run no synthesis")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        stat = Path(args.stat) if args.stat else synthesize(args, out)
        units, whole = unit_cells(read_stat(stat))
    except (StatError, OSError, subprocess.CalledProcessError) as error:
        print(f"UNIT_CELLS FAIL: {error}")
        return 1
    report(units, whole, args.lanes, out / "units.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
