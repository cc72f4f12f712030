#!/bin/sh
# usage: tb/unit/run_sampler.sh [output folder] [seed] [tiles]
set -e
unit=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$unit/../.." && pwd)
out=${1:-$root/build/unit_sampler}
seed=${2:-7}
tiles=${3:-20}
mkdir -p "$out"
cd "$out"

rtl="$root/rtl/pse_hyp_plane.v $root/rtl/pse_hyp_mult.v $root/rtl/pse_isqrt.v $root/rtl/pse_normal_div.v"
python3 "$unit/plane_cases.py" "$seed" 20000
iverilog -g2005 -Wall -o plane.vvp "$unit/pse_hyp_plane_tb.v" $rtl
vvp -n plane.vvp | tee plane.log
grep -qx PASS plane.log

rtl="$rtl $root/rtl/pse_sampler.v $root/rtl/pse_lfsr.v $root/rtl/pse_subset_walk.v $root/rtl/pse_rank_draw.v $root/rtl/pse_capture.v"
python3 "$unit/sampler_cases.py" "$seed" "$tiles"
iverilog -g2005 -Wall -o sampler.vvp "$unit/pse_sampler_tb.v" $rtl
vvp -n sampler.vvp | tee sampler.log
grep -qx PASS sampler.log
