#!/usr/bin/env bash
# usage: tools/workload_saif.sh NETLIST|DATABASE|rtl OUT_DIR
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: tools/workload_saif.sh NETLIST|DATABASE|rtl OUT_DIR"
design=${1:?$usage}
out=${2:?$usage}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
period_ns=${PSE_PERIOD_NS:-1.111}

fail() {
    echo "WORKLOAD SAIF FAIL: $*"
    exit 1
}

mkdir -p "$out"
out=$(cd "$out" && pwd)
if [ "$design" != rtl ]; then
    path=$(readlink -f -- "$design" || true)
    if [ -z "$path" ] || [ ! -s "$path" ]; then
        fail "no netlist or database at $design"
    fi
    design=$path
fi
cd "$root"
start=$(date +%s)

# A gate-level build takes several GB, which the detailed router cannot spare.
if [ "$design" != rtl ]; then
    if pgrep -f 'detail_route|eco_route|eco_repair' > /dev/null; then
        fail "the detailed router is running, so no gate-level build starts"
    fi
    available=$(free -g | awk '/^Mem:/ {print $7}')
    if [ "$available" -lt "${PSE_SAIF_MIN_GB:-12}" ]; then
        fail "$available GB available, at least ${PSE_SAIF_MIN_GB:-12} GB needed for a gate-level build"
    fi
fi

# netlist of a database
if [[ $design == *.odb ]]; then
    PSE_POWER_DB=$design PSE_POWER_NETLIST=$out/pse.v openroad -no_splash -no_init -exit flow/power_netlist.tcl \
        > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; fail "no netlist written from $design"; }
    design=$out/pse.v
    echo "netlist: $design, $(($(date +%s) - start)) s"
fi

sources=(tb/power/power_top.sv tb/pse_tb.sv)
if [ "$design" = rtl ]; then
    mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    sources+=("${rtl[@]}")
else
    # cell models
    # The kit's Verilog models latch data in UDPs, and Verilator lets a register on an early clock leaf take
    # the new value of one on a late leaf, so the models come from Liberty, whose flops assign nonblocking.
    # Clock gates have no function there and come from the testbench models.
    commands=""
    for flavour in LVT RVT SLVT; do
        for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_${flavour}_TT_nldm_2*; do
            commands="$commands read_liberty -ignore_miss_func -ignore_miss_dir $lib;"
        done
    done
    yosys -q -l "$out/cells.log" -p "$commands write_verilog -noattr $out/cells.v" > /dev/null

    # cells that no model covers
    grep -ohE '^module [A-Za-z0-9_]+' "$out/cells.v" tb/models/*.v | awk '{print $2}' | sort -u > "$out/modelled.txt"
    awk '$1 ~ /_ASAP7_75t_|^fakeram/ {print $1}' "$design" | sort -u > "$out/used.txt"
    comm -23 "$out/used.txt" "$out/modelled.txt" > "$out/missing.txt"
    if [ -s "$out/missing.txt" ]; then
        fail "no model for $(tr '\n' ' ' < "$out/missing.txt")"
    fi
    sources+=("$design" "$out/cells.v")
fi
sources+=(tb/models/ICG*.v tb/models/fakeram_256x128.v)

# build
# Synthesis names its cells _NNN_, which Verilator leaves out of the trace unless told. The trace code of a
# netlist is several hundred files, which the compiler takes hours over when told to optimize them, so the
# compiler keeps Verilator's defaults.
# PSE_SAIF_REUSE=1 runs the workload again on the build already in OUT_DIR.
if [ "${PSE_SAIF_REUSE:-0}" = 1 ] && [ -x "$out/obj/Vpower_top" ]; then
    echo "build: reused $out/obj"
else
    rm -rf "$out/obj"
    /usr/bin/time -v -o "$out/build.time" \
        verilator --binary --timing -j 2 --top-module power_top -Wno-fatal -Wno-lint -Wno-style --trace-saif \
        --trace-underscore --output-split 20000 --Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; fail "the build stopped"; }
    echo "build: $(($(date +%s) - start)) s," \
        "peak $(awk '/Maximum resident/ {printf "%.1f", $NF / 1048576}' "$out/build.time") GB"
fi
built=$(date +%s)

# workload
rm -f "$out/workload.saif" "$out/raw.saif"
status=0
"$out/obj/Vpower_top" +test=workload +period_ns="$period_ns" +saif="$out/raw.saif" > "$out/run.log" 2>&1 \
    || status=$?
echo "workload: $(($(date +%s) - built)) s"
grep -E '^FIGURE|BENCH' "$out/run.log" || true
if [ "$status" -ne 0 ] || [ "$(tail -n 20 "$out/run.log" | grep -c '^BENCH PASS$')" -ne 1 ] ||
        grep -q 'BENCH FAIL' "$out/run.log"; then
    fail "the workload did not pass, see $out/run.log"
fi
if [ ! -s "$out/raw.saif" ]; then
    fail "no SAIF written"
fi

# names
# OpenSTA's SAIF reader takes letters, digits and _ $ [ ] . in a name, so every other character (the / of a
# flattened hierarchy, the : of a source line) becomes a dot. The power estimate renames its instances alike.
awk '
/^ *\(INSTANCE / {
    match($0, /^ *\(INSTANCE /)
    head = substr($0, 1, RLENGTH)
    name = substr($0, RLENGTH + 1)
    gsub(/[^]A-Za-z0-9_$.\\[]/, ".", name)
    print head name
    next
}
/^ *\([^ ]+ \(T0 / {
    match($0, /^ *\(/)
    head = substr($0, 1, RLENGTH)
    rest = substr($0, RLENGTH + 1)
    split(rest, parts, " ")
    name = parts[1]
    tail = substr(rest, length(name) + 1)
    gsub(/[^]A-Za-z0-9_$.\\[]/, ".", name)
    print head name tail
    next
}
{ print }' "$out/raw.saif" > "$out/workload.saif"
rm "$out/raw.saif"
echo "saif: $out/workload.saif, $(du -m "$out/workload.saif" | cut -f1) MB"

# Every cell of a netlist must have a scope of its own in the SAIF, or its pins get no activity.
if [ "$design" != rtl ]; then
    cells=$(awk '$1 ~ /_ASAP7_75t_|^fakeram/ && $2 != "(" {count++} END {print count + 0}' "$design")
    scopes=$(grep -c '(INSTANCE ' "$out/workload.saif" || true)
    echo "cells in the netlist: $cells, scopes in the SAIF: $scopes"
    if [ "$scopes" -lt "$cells" ]; then
        fail "the SAIF holds $scopes scopes for $cells cells"
    fi
fi
