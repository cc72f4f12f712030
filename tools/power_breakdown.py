#!/usr/bin/env python3
"""Power of pse by class and by unit, from a per-instance power table and the database's connectivity."""

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# units of the specification's size table, by the name prefixes of their registers and gates
UNITS = (
    ("ingest", ("u_ingest",)),
    ("sampler", ("u_sampler",)),
    ("scoring lanes", ("g_lane",)),
    ("point buffer", ("u_point_buffer",)),
    ("score and stop", ("u_score", "u_stop")),
    ("label", ("u_label",)),
    ("refit", ("u_plane_table.u_refit", "u_plane_table.u_refit_gate")),
    ("plane table", ("u_plane_table",)),
    ("output", ("u_output",)),
    ("control and bank multiplexer", ("u_control", "u_bank_mux")),
    ("registers and crossing", ("u_ahb_regs", "u_config_cdc")),
    ("top level", ()),
)
TOP = "top level"
UNASSIGNED = "unassigned"

CLASS_ROWS = (
    ("sram", "SRAMs, as modelled"),
    ("clock_buffer", "clock buffers and inverters"),
    ("clock_gate", "clock gates"),
    ("clock_wire", "clock wires"),
    ("register_load", "registers, loading"),
    ("register_hold", "registers, holding"),
    ("register_internal", "registers, not split"),
    ("register_output", "register outputs"),
    ("logic", "combinational logic"),
    ("logic_wire", "combinational wires"),
    ("leakage", "leakage of standard cells"),
)
UNIT_COLUMNS = (
    ("clock", "clock tree and gates"),
    ("register_hold", "registers holding"),
    ("register_load", "registers loading"),
    ("register_internal", "registers, not split"),
    ("logic", "logic and wires"),
    ("leakage", "leakage"),
)
CLASS_NAMES = {"clock_buffer": "in clock buffers", "clock_gate": "in clock gates", "combinational": "in logic",
               "register": "in registers"}
RULE_NAMES = {"fan-out": "by fan-out", "fan-out, split": "split by fan-out", "fan-in": "by fan-in",
              "fan-in, split": "split by fan-in", UNASSIGNED: "unassigned"}


class BreakdownError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def spec_units(path):
    """First column of the size table under the heading Planned size."""
    text = Path(path).read_text().splitlines()
    try:
        start = text.index("Planned size")
    except ValueError:
        raise BreakdownError(f"{path} has no section Planned size")
    names = []
    for line in text[start + 2:]:
        if re.match(r"^\S", line) and names:
            break
        row = re.match(r"^   \* - (.+)$", line)
        if row:
            names.append(row.group(1).strip())
    if not names:
        raise BreakdownError(f"no size table under Planned size in {path}")
    units = [re.sub(r"\s*\(.*\)$", "", name) for name in names[1:]]
    return [unit for unit in units if unit != "total"]


def unit_of_name(name):
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if name == prefix or (name.startswith(prefix) and name[len(prefix)] in "/.["):
                return unit
    return None


def read_power(path):
    """Per-instance table: name and internal, switching, leakage and total in mW, with columns found by header."""
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader)
        rows = list(reader)
    lower = [column.strip().lower() for column in header]

    def column(word, required=True):
        found = [i for i, name in enumerate(lower) if word in name]
        if len(found) != 1:
            if required:
                raise BreakdownError(f"{path}: no single column for {word} among {header}")
            return None
        return found[0]

    name_column = column("instance", False)
    if name_column is None:
        name_column = column("name")
    parts = {part: column(part) for part in ("internal", "switching", "leakage", "total")}
    if column("fixed", False) is not None:
        parts["fixed"] = column("fixed")
    scales = {}
    for part, index in parts.items():
        label = lower[index]
        if re.search(r"(_|\()mw\)?$", label):
            scales[part] = 1.0
        elif re.search(r"(_|\()uw\)?$", label):
            scales[part] = 1e-3
        elif re.search(r"(_|\()w\)?$", label):
            scales[part] = 1e3
        else:
            raise BreakdownError(f"{path}: column {header[index]} gives no unit (mW, uW or W)")
    master_column = column("master", False)
    class_column = column("class", False)

    table = {}
    for row in rows:
        if not row or row[0].startswith("#"):
            continue
        name = plain(row[name_column])
        entry = {part: float(row[index]) * scales[part] for part, index in parts.items()}
        if "fixed" in entry:
            entry["fixed_column"] = True
        entry.setdefault("fixed", 0.0)
        summed = entry["internal"] + entry["switching"] + entry["leakage"] + entry["fixed"]
        if abs(summed - entry["total"]) > 1e-3 * max(abs(entry["total"]), 1e-6):
            raise BreakdownError(f"{path}: the parts of {name} do not add up to its total")
        if master_column is not None:
            entry["master"] = row[master_column]
        if class_column is not None:
            entry["class"] = row[class_column]
        if name in table:
            raise BreakdownError(f"{path}: {name} is listed twice")
        table[name] = entry
    return table


def read_fixed(path):
    """Fixed milliwatts of each macro that sign-off adds to its Liberty power (macro_mw in the limits)."""
    fixed = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^macro_mw\.(\S+)\s*=\s*([0-9.]+)", line)
        if match:
            fixed[match.group(1)] = float(match.group(2))
    return fixed


def read_nets(path):
    nets = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:4] != ["name", "master", "class", "loads"]:
            raise BreakdownError(f"{path} is no connectivity table of flow/power_nets.tcl")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            loads = fields[3].split() if len(fields) > 3 else []
            nets[fields[0]] = {"master": fields[1], "class": fields[2], "loads": loads}
    return nets


def read_registers(path):
    registers = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            registers[plain(row["name"])] = {"rate": float(row["load_rate"]), "hold": float(row["hold_mw"])}
    return registers


def export_nets(database, out):
    """Connectivity of the database, written by flow/power_nets.tcl."""
    environment = dict(os.environ, PSE_ROOT=str(ROOT), PSE_POWER_DB=str(database), PSE_POWER_NETS=str(out))
    environment.setdefault("PSE_BUILD", str(ROOT / "build" / "flow"))
    environment.setdefault("PSE_THREADS", "2")
    log = out.with_suffix(".log")
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(ROOT / "flow" / "power_nets.tcl")],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.exists():
        raise BreakdownError(f"no connectivity from {database}, see {log}")


def cones(nets, endpoint_bit, reverse=False):
    """Registers that each instance reaches through non-register instances, as a bit set per instance."""
    # Memories end a walk as registers do, but belong to no unit.
    passes = {name for name, entry in nets.items() if entry["class"] != "macro" and name not in endpoint_bit}
    graph = defaultdict(list)
    for name, entry in nets.items():
        for load in entry["loads"]:
            if load in endpoint_bit or load in passes:
                if reverse:
                    if name in passes or name in endpoint_bit:
                        graph[load].append(name)
                else:
                    graph[name].append(load)

    memo = {}
    for start in passes:
        if start in memo:
            continue
        # iterative depth-first walk, so that deep logic does not hit the recursion limit
        stack = [(start, iter(graph.get(start, ())))]
        memo[start] = 0
        while stack:
            name, children = stack[-1]
            advanced = False
            for child in children:
                if child in endpoint_bit:
                    memo[name] |= endpoint_bit[child]
                    continue
                if child not in memo:
                    memo[child] = 0
                    stack.append((child, iter(graph.get(child, ()))))
                    advanced = True
                    break
                memo[name] |= memo[child]
            if not advanced:
                stack.pop()
                if stack:
                    memo[stack[-1][0]] |= memo[name]
    return memo


def assign(nets):
    """Share of each instance's power that goes to each unit."""
    register_unit = {}
    shares = {}
    for name, entry in nets.items():
        if entry["class"] == "register":
            register_unit[name] = unit_of_name(name) or TOP
            shares[name] = {register_unit[name]: 1.0}
        elif entry["class"] == "clock_gate" and unit_of_name(name):
            shares[name] = {unit_of_name(name): 1.0}
        elif entry["class"] == "macro":
            shares[name] = {"sram": 1.0}

    endpoint_bit = {name: 1 << index for index, name in enumerate(sorted(register_unit))}
    unit_masks = defaultdict(int)
    for name, unit in register_unit.items():
        unit_masks[unit] |= endpoint_bit[name]

    def split(bits):
        counts = {unit: (bits & mask).bit_count() for unit, mask in unit_masks.items()}
        total = sum(counts.values())
        return {unit: count / total for unit, count in counts.items() if count}

    forward = cones(nets, endpoint_bit)
    backward = None
    rules = defaultdict(int)
    for name, entry in nets.items():
        if name in shares or entry["class"] == "physical":
            continue
        if forward.get(name):
            shares[name] = split(forward[name])
            rules["fan-out" if len(shares[name]) == 1 else "fan-out, split"] += 1
            continue
        # Cells that feed no register, such as those at memory inputs and output ports, go by their fan-in.
        if backward is None:
            backward = cones(nets, endpoint_bit, reverse=True)
        if backward.get(name):
            shares[name] = split(backward[name])
            rules["fan-in" if len(shares[name]) == 1 else "fan-in, split"] += 1
        else:
            shares[name] = {UNASSIGNED: 1.0}
            rules[UNASSIGNED] += 1
    return shares, rules


def breakdown(power, nets, registers, fixed):
    missing = [name for name, entry in nets.items() if name not in power and entry["class"] != "physical"]
    stray = [name for name in power if name not in nets]
    powered = sum(entry["total"] for entry in power.values())
    stray_mw = sum(power[name]["total"] for name in stray)
    if len(missing) > 0.01 * len(nets) or stray_mw > 0.01 * powered:
        raise BreakdownError(f"{len(missing)} instances of the database have no power and {len(stray)} listed "
                             f"instances ({stray_mw:.3f} mW) are not in the database, e.g. "
                             f"{(missing + stray)[:3]}")

    shares, rules = assign(nets)
    by_class = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    unassigned = defaultdict(float)
    loadless = [0, 0.0, 0, 0.0]
    split_mw = 0.0
    unsplit = 0
    for name, entry in nets.items():
        if name not in power or entry["class"] == "physical":
            continue
        figures = power[name]
        kind = entry["class"]
        parts = defaultdict(float)
        if kind == "macro":
            parts["sram"] = figures["total"]
            if "fixed_column" not in figures:
                parts["sram"] += fixed.get(entry["master"], 0.0)
        else:
            parts["leakage"] = figures["leakage"]
            if kind in ("clock_buffer", "clock_gate"):
                parts[kind] = figures["internal"]
                parts["clock_wire"] = figures["switching"]
            elif kind == "register":
                parts["register_output"] = figures["switching"]
                if name in registers:
                    hold = min(registers[name]["hold"], figures["internal"])
                    parts["register_hold"] = hold
                    parts["register_load"] = figures["internal"] - hold
                else:
                    parts["register_internal"] = figures["internal"]
                    unsplit += 1
            else:
                parts["logic"] = figures["internal"]
                parts["logic_wire"] = figures["switching"]
        for part, value in parts.items():
            by_class[part] += value
        if len(shares[name]) > 1:
            split_mw += figures["total"]
        if UNASSIGNED in shares[name]:
            unassigned[kind] += figures["total"]
        if not entry["loads"] and kind != "register":
            loadless[0] += 1
            loadless[1] += figures["total"]
            if kind == "clock_buffer":
                loadless[2] += 1
                loadless[3] += figures["total"]
        for unit, share in shares[name].items():
            for part, value in parts.items():
                column = {"clock_buffer": "clock", "clock_gate": "clock", "clock_wire": "clock",
                          "register_output": "logic", "logic_wire": "logic"}.get(part, part)
                by_unit[unit][column] += share * value
    return {"class": by_class, "unit": by_unit, "rules": rules, "split": split_mw, "unassigned": unassigned,
            "unsplit": unsplit, "missing": len(missing), "stray": stray_mw, "loadless": loadless}


def table(header, rows, widths=None):
    """A reStructuredText simple table."""
    cells = [header] + rows
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        text = []
        for i, cell in enumerate(row):
            text.append(cell.ljust(widths[i]) if i == 0 else cell.rjust(widths[i]))
        lines.append("  ".join(text).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True,
                        help="per-instance power: sign-off's power/instances.tsv or the estimate's instances.tsv")
    parser.add_argument("--db", help="database whose connectivity is exported with flow/power_nets.tcl")
    parser.add_argument("--nets", help="connectivity already exported by flow/power_nets.tcl")
    parser.add_argument("--registers", help="registers.tsv of flow/power_estimate.tcl, for the load and hold split")
    parser.add_argument("--source", help="what the figures come from, for the text")
    parser.add_argument("--spec", default=str(ROOT / "doc" / "spec.rst"), help="specification with the size table")
    parser.add_argument("--out", help="reStructuredText output, else standard output")
    args = parser.parse_args()

    try:
        listed = spec_units(args.spec)
        known = [unit for unit, _ in UNITS]
        if listed != known:
            raise BreakdownError(f"the specification's size table lists {listed}, this script {known}")
        if args.nets:
            nets_path = Path(args.nets)
        elif args.db:
            work = Path(args.out).resolve().parent if args.out else ROOT / "build" / "power"
            work.mkdir(parents=True, exist_ok=True)
            nets_path = work / "nets.tsv"
            export_nets(Path(args.db).resolve(), nets_path)
        else:
            raise BreakdownError("give --db or --nets")
        power = read_power(args.instances)
        nets = read_nets(nets_path)
        registers = read_registers(args.registers) if args.registers else {}
        fixed = read_fixed(ROOT / "signoff" / "pse.limits.toml")
        result = breakdown(power, nets, registers, fixed)
    except (BreakdownError, OSError, ValueError, KeyError) as error:
        print(f"POWER_BREAKDOWN FAIL: {error}")
        return 1

    output = report(result, nets, power, fixed, args, nets_path)
    if args.out:
        Path(args.out).write_text(output)
    print(output, end="")
    return 0


def source_text(args, power):
    """Where the figures come from: the estimate's summary beside its table, else the path given."""
    if args.source:
        return args.source
    summary = Path(args.instances).with_name("summary.txt")
    if any("class" in entry for entry in power.values()) and summary.exists():
        lines = dict(line.split(" ", 1) for line in summary.read_text().splitlines() if " " in line)
        return (f"the power estimate of ``flow/power_estimate.tcl`` on ``{lines.get('database', '?')}`` at TT "
                f"(parasitics {lines.get('parasitics', '?')}, activity from ``{lines.get('saif', '?')}`` under "
                f"``{lines.get('scope', '?')}``, "
                f"known for {float(lines.get('known_activity_pct', 'nan')):.1f}% of the pins)")
    return f"the per-instance table ``{args.instances}``"


def report(result, nets, power, fixed_mw, args, nets_path):
    by_class = result["class"]
    by_unit = result["unit"]
    total = sum(by_class.values())
    memories = [name for name, entry in nets.items() if entry["class"] == "macro"]
    fixed = sum(power[name]["fixed"] if power[name].get("fixed_column") else fixed_mw.get(nets[name]["master"], 0.0)
                for name in memories if name in power)
    text = []

    paragraph = (f"Figures are in mW, from {source_text(args, power)}, with the connectivity of "
                 f"``{args.db or nets_path}``.")
    if args.registers:
        paragraph += (" Register internal power is split with each register's clock-pin power from a second pass "
                      f"of the estimate (``{args.registers}``), in which its data pins and outputs are still. The "
                      "holding share is that power times one less the register's load rate (output toggles per "
                      "clock pulse that it receives), and the loading share is the rest.")
    text += [paragraph, ""]

    rows = [[label, f"{by_class[key]:.2f}", f"{100.0 * by_class[key] / total:.1f}%"]
            for key, label in CLASS_ROWS if by_class.get(key)]
    rows.sort(key=lambda row: -float(row[1]))
    rows.append(["total", f"{total:.2f}", "100.0%"])
    text += [table(["class", "mW", "share"], rows), ""]

    sram = by_class.get("sram", 0.0)
    paragraph = (f"The {len(memories)} SRAMs take {sram:.2f} mW as modelled: their Liberty view charges the clock "
                 "energy on every edge whatever the chip select, so the figure follows neither accesses nor "
                 "gating")
    if fixed:
        paragraph += (f", and {fixed:.2f} mW of it is the fixed figure of the limits (macro_mw) that sign-off adds "
                      "to each memory")
    text += [paragraph + ". The memories stay out of the units.", ""]

    text += ["Registers and clock gates belong to the unit of their instance name. Every other cell goes to the "
             "units whose registers its outputs reach through logic, clock buffers and gates, in proportion to "
             "the number of those registers in each unit. A cell that reaches no register goes the same way by "
             "the registers that drive it (memory inputs and output ports). Registers of no listed unit count "
             "as top level.", ""]

    order = sorted((unit for unit in by_unit if unit != "sram"), key=lambda unit: -sum(by_unit[unit].values()))
    columns = [(key, label) for key, label in UNIT_COLUMNS if any(by_unit[unit].get(key) for unit in order)]
    rows = []
    for unit in order:
        values = by_unit[unit]
        rows.append([unit] + [f"{values.get(key, 0.0):.2f}" for key, _ in columns]
                    + [f"{sum(values.values()):.2f}"])
    logic_total = sum(sum(by_unit[unit].values()) for unit in order)
    sums = [sum(by_unit[unit].get(key, 0.0) for unit in order) for key, _ in columns]
    rows.append(["total without SRAMs"] + [f"{value:.2f}" for value in sums] + [f"{logic_total:.2f}"])
    text += [table(["unit"] + [label for _, label in columns] + ["total"], rows), ""]

    rules = result["rules"]
    unassigned = result["unassigned"]
    kinds = ", ".join(f"{mw:.2f} mW {CLASS_NAMES.get(kind, kind)}" for kind, mw in
                      sorted(unassigned.items(), key=lambda item: -item[1]) if mw >= 0.005)
    paragraph = (f"Of the {logic_total:.2f} mW outside the SRAMs, {result['split']:.2f} mW are in cells whose share "
                 f"is split between units, and {sum(unassigned.values()):.2f} mW stay unassigned in "
                 f"{rules.get(UNASSIGNED, 0):,} cells that reach no register and are reached by none")
    paragraph += f" ({kinds})." if kinds else "."
    count, milliwatts, clocks, clock_mw = result["loadless"]
    if count:
        paragraph += (f" {count:,} cells other than registers drive no load at all and take {milliwatts:.2f} mW, "
                      f"{clock_mw:.2f} mW of it in {clocks} clock buffers.")
    paragraph += (" Cells by rule: " + ", ".join(f"{RULE_NAMES[rule]} {count:,}" for rule, count in
                                                 sorted(rules.items())) + ".")
    text.append(paragraph)
    if result["unsplit"]:
        text += ["", f"{result['unsplit']:,} registers have no clock-pin figure, so their internal power is not "
                 "split."]
    if result["missing"] or result["stray"]:
        text += ["", f"{result['missing']:,} instances of the database have no power figure, and "
                 f"{result['stray']:.3f} mW belong to instances that the database does not hold."]
    return "\n".join(text) + "\n"


if __name__ == "__main__":
    sys.exit(main())
