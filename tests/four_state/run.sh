#!/bin/bash
# Four-state reset check in Icarus
# Usage: tests/four_state/run.sh [ROOT [OUT]], where ROOT holds the rtl/ to check (default: this checkout)
# and OUT takes the build and log (default: build/tb/four_state).
set -euo pipefail

here=$(cd "$(dirname "$0")/../.." && pwd)
root=$(cd "${1:-$here}" && pwd)
out=${2:-$here/build/tb/four_state}
mkdir -p "$out"

# Compile the design, the macro and cell models and the bench
echo "compiling $root/rtl with Icarus"
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
    "$root"/rtl/common/*.v "$root"/rtl/normalizer/*.v "$root"/rtl/merge/*.v "$root"/rtl/aggregator/*.v \
    "$root"/rtl/macros/fakeregfile_128x64.v "$here"/tb/cells/ICGx2_ASAP7_75t_R.v \
    "$here"/tests/four_state/four_state_tb.v

# Run and judge by the last verdict line
echo "simulating"
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"
tail -n 3 "$out/four_state.log" | grep -q "^FOUR-STATE PASS$"
