#!/usr/bin/env bash
# usage: tb/xcheck/run.sh NETLIST|rtl [OUT]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
design=${1:?usage: tb/xcheck/run.sh NETLIST|rtl [OUT]}
out=${2:-$root/build/xcheck}
limit_seconds=${XCHECK_SECONDS:-900}
mkdir -p "$out"
out=$(cd "$out" && pwd)
if [ "$design" != rtl ]; then
    netlist=$(readlink -f -- "$design" || true)
    if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
        echo "XCHECK FAIL: no netlist at $design"
        exit 1
    fi
    design=$netlist
fi
cd "$root"

# sources
sources=()
if [ "$design" = rtl ]; then
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
    kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
    models=$out/cells.v
    : > "$models"

    # The kit has RVT models only, so each one is renamed for LVT and SLVT. The kit's clock gate models race
    # the gated clocks in a zero-delay netlist, so each gate with a model of the project's takes that one.
    gates=$(sed -n 's/^module \(ICG[A-Za-z0-9_]*\).*/\1/p' tb/models/ICG*.v | tr '\n' ' ')
    for file in "$kit"/asap7sc7p5t_*_RVT_*.v; do
        awk -v gates=" $gates" '/^module / { name = $2; sub(/[ (].*/, "", name); if (index(gates, " " name " ")) skip = 1 }
            !skip { print } /^endmodule/ { skip = 0 }' "$file" > "$out/rvt.v"
        for suffix in R L SL; do
            sed -E "s/_ASAP7_75t_R([ (;])/_ASAP7_75t_${suffix}\\1/g" "$out/rvt.v" >> "$models"
        done
    done
    rm -f "$out/rvt.v"
    sources=("$design" "$models")
fi
sources+=(tb/models/fakeram_256x128.v tb/models/ICG*.v)

# build and run
start=$(date +%s)
if ! iverilog -g2012 -s pse_xcheck_tb -o "$out/xcheck.vvp" tb/xcheck/pse_xcheck_tb.sv "${sources[@]}" \
        > "$out/build.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out/build.log" | tail -20
    echo "XCHECK FAIL: the build stopped"
    exit 1
fi
built=$(date +%s)

status=0
timeout "$limit_seconds" vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || status=$?
finish=$(date +%s)
grep -E '^(ERROR|XCHECK)|cycles checked' "$out/run.log" | head -30 || true
echo "build $((built - start)) s, simulation $((finish - built)) s"

if [ "$status" -eq 124 ]; then
    echo "XCHECK FAIL: time-out after $limit_seconds s"
    exit 1
fi
if [ "$status" -ne 0 ] || [ "$(grep -c '^ERROR' "$out/run.log")" -ne 0 ] || [ "$(tail -n 2 "$out/run.log" | grep -c '^XCHECK PASS$')" -ne 1 ]; then
    echo "XCHECK FAIL: see $out/run.log"
    exit 1
fi
