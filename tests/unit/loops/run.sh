#!/bin/sh
# Builds and runs the loop testbench for BPSK and FSK
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/loops/unit
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module loops_tb -Mdir "$out/obj" \
  "$root/rtl/costas_loop.sv" "$root/rtl/gardner_timing.sv" "$root/rtl/symbol_decider.sv" \
  "$root/tests/unit/loops/clock_gate.sv" "$root/tests/unit/loops/loops_tb.sv" > "$out/build.log"
for args in "+fsk=0 +seed=1" "+fsk=0 +seed=2 +amplitude=4500 +offset=-50 +timing=0.9" \
  "+fsk=0 +seed=3 +amplitude=13600 +offset=50 +timing=0.6" "+fsk=1 +seed=1" "+fsk=1 +seed=4 +amplitude=4500 +offset=-30"; do
  echo "run $args"
  "$out/obj/Vloops_tb" $args | grep -v "^- "
done
