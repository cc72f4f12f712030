#!/bin/bash
# usage: tb/scan/run.sh NETLIST CHAINS [WORK]
set -eo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 NETLIST CHAINS [WORK]" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$(realpath -m "${3:-$root/build/scan_sim}")
jobs=${PSE_THREADS:-4}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

for file in "$netlist" "$chains"; do
    if [ ! -s "$file" ]; then
        echo "SCAN SHIFT FAIL: $file is missing or empty" >&2
        exit 1
    fi
done
mkdir -p "$work"
cd "$work"

# chain lengths
# Every line is a chain header or a flop, and each chain's flops must be numbered 0 to length - 1.
lengths=$(awk '
    $1 == "chain" && NF == 6 && $3 == "length" && $5 == "clock" {
        if ($2 in size) { print "chain " $2 " is listed twice" > "/dev/stderr"; bad = 1 }
        size[$2] = $4; headers++; next
    }
    NF == 3 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ {
        if ($2 != count[$1]) {
            if (!disordered[$1]++) print "chain " $1 " position " $2 " is out of order" > "/dev/stderr"
            bad = 1
        }
        count[$1]++; next
    }
    NF > 0 { print "unreadable line " NR ": " $0 > "/dev/stderr"; bad = 1 }
    END {
        for (chain = 0; chain < 8; chain++) {
            if (!(chain in size) || size[chain] < 1 || count[chain] != size[chain]) {
                print "chain " chain ": header length " size[chain] ", flops listed " count[chain] > "/dev/stderr"
                bad = 1
            }
            list = list (chain ? "," : "") size[chain]
        }
        if (headers != 8) { print "expected 8 chain headers, found " headers > "/dev/stderr"; bad = 1 }
        if (bad) exit 1
        print list
    }' "$chains") || { echo "SCAN SHIFT FAIL: unreadable chain report $chains" >&2; exit 1; }
echo "chain lengths: $lengths"

# cell models
# The platform's Verilog models latch data in UDPs, which race the gated clocks in a zero-delay netlist, so the
# models are built from the slow Liberty views, whose flops assign nonblocking. The clock gate has no function
# there, and each gate size comes from the testbench models.
commands=""
for flavour in LVT RVT SLVT; do
    for group in AO OA INVBUF SIMPLE SEQ; do
        for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*; do
            commands="$commands read_liberty -ignore_miss_func -ignore_miss_dir $lib;"
        done
    done
done
yosys -q -l cells.log -p "$commands write_verilog -noattr cells.v"

# cells that no model covers
# Taps, fillers and decaps are written with no connection, so an empty module stands in for each. Any other cell
# without a model stops the run.
grep -ohE '^module [A-Za-z0-9_]+' cells.v "$root/tb/models/"*.v | awk '{print $2}' | sort -u > modelled.txt
awk '$1 ~ /_ASAP7_75t_|^fakeram/ {print $1}' "$netlist" | sort -u > used.txt
awk '$1 ~ /_ASAP7_75t_/ && $3 == "();" {print $1}' "$netlist" | sort -u > physical.txt
comm -23 used.txt modelled.txt | comm -23 - physical.txt > missing.txt
if [ -s missing.txt ]; then
    echo "SCAN SHIFT FAIL: no model for $(tr '\n' ' ' < missing.txt)" >&2
    exit 1
fi
comm -23 physical.txt modelled.txt | awk '{print "module " $1 ";\nendmodule"}' > physical.v

# build
start=$(date +%s)
rm -rf obj_dir
verilator --binary --timing -j "$jobs" --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -CFLAGS -O1 --output-split 20000 \
    "$here/scan_shift_tb.sv" "$root/tb/models/fakeram_256x128.v" "$root"/tb/models/ICG*.v \
    cells.v physical.v "$netlist" > build.log 2>&1 || { tail -20 build.log; echo "SCAN SHIFT FAIL: build" >&2; exit 1; }
built=$(date +%s)
echo "build: $((built - start)) s"

# shift
status=0
./obj_dir/Vscan_shift_tb +lengths="$lengths" | tee shift.log || status=$?
echo "shift: $(($(date +%s) - built)) s"
if [ $status -ne 0 ] || grep -q "SCAN SHIFT FAIL" shift.log || ! grep -qx "SCAN SHIFT PASS" shift.log; then
    exit 1
fi
