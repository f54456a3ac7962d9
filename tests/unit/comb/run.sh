#!/bin/sh
# Unit benches of the comb canceller, NCO mixer and MRC combiner
set -e
cd "$(dirname "$0")/../../.."
if [ -z "$SIMULATE" ]; then
  SIMULATE=$(printf 'show:\n\t@echo $(SIMULATE_RTL)\n' | make -s --no-print-directory -f tools/tools.mk -f - show)
fi
if [ -z "$SIMULATE" ]; then
  echo "SIMULATE is not set: give the simulator command line that compiles and runs a bench" >&2
  exit 1
fi
export SIMULATE
python3 tests/unit/comb/comb_check.py
python3 tests/unit/comb/mixer_check.py
python3 tests/unit/comb/mrc_check.py
