#!/bin/bash
# Scan flush of one level

set -o pipefail
level=$1
database=$2
out=${3:-build/own_checks/scan}
limit=${SCAN_STEP_LIMIT:-2400}

fail() {
    echo "scan: FAIL: $*"
    exit 1
}

# Fail on a time-out or an error of the step just run
check() {
    local status=$1 step=$2 log=$3
    [ $status -ne 124 ] || fail "$step of $level passed its ${limit}s limit"
    if [ $status -ne 0 ]; then
        grep -m 20 -E "^%Error|error:" "$log"
        fail "$step of $level stopped with status $status, see $log"
    fi
}

[ -n "$level" ] && [ -n "$database" ] || fail "usage: scan_flush.sh LEVEL DATABASE [FOLDER]"
for tool in openroad verilator make python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ] || fail "no ASAP7 Liberty under FLOW_HOME ($FLOW_HOME)"
mkdir -p "$out" || fail "cannot create $out"
objects=$out/${level}_obj
rm -rf "$objects" "$out/$level.chains" "$out/$level.v" "$out/${level}_flush_tb.v" "$out/$level.log" "$out/${level}_build.log"

# Derive the cell models from the Liberty of every threshold
python3 scripts/cell_models.py "$FLOW_HOME/platforms/asap7/lib/NLDM" tb/cells "$out/cells.v" || fail "no cell models"

# Trace the chains and write the netlist and testbench
LEVEL=$level SCAN_DB=$database SCAN_OUT=$out timeout $limit openroad -no_init -no_splash -exit -threads 1 \
    scripts/scan_chains.tcl 2>&1 | tee "$out/${level}_chains.log"
check ${PIPESTATUS[0]} "chain trace" "$out/${level}_chains.log"
[ -s "$out/${level}_flush_tb.v" ] || fail "no testbench for $level"

# Add the partitions' netlists below the top
netlists=("$out/$level.v")
if [ "$level" = aggregator ]; then
    for partition in normalizer merge; do
        [ -s "$out/$partition.v" ] || fail "the top needs $out/$partition.v: flush $partition first"
        netlists+=("$out/$partition.v")
    done
fi

# Convert first and compile after, since Verilator holds its memory through a build of its own
echo "scan: converting $level in Verilator"
start=$SECONDS
timeout $limit verilator --main --exe --timing -j 2 --threads 1 --top-module ${level}_flush_tb \
    --timescale 1ns/10ps --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH -Wno-UNOPTFLAT -Wno-COMBDLY \
    -Mdir "$objects" -o ${level}_flush \
    "$out/cells.v" rtl/macros/fakeregfile_128x64.v "${netlists[@]}" "$out/${level}_flush_tb.v" \
    > "$out/${level}_build.log" 2>&1
check $? "conversion" "$out/${level}_build.log"
echo "scan: $level converted in $((SECONDS - start))s"

# Compile on two jobs at -O1, since the model runs for seconds and routing shares the machine
echo "scan: compiling $level"
start=$SECONDS
timeout $limit make -C "$objects" -f V${level}_flush_tb.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
    >> "$out/${level}_build.log" 2>&1
check $? "compilation" "$out/${level}_build.log"
[ -x "$objects/${level}_flush" ] || fail "no simulator for $level"
echo "scan: $level compiled in $((SECONDS - start))s"

# Start every flop at a random value, since two-state simulation has no X to show an unset flop
echo "scan: simulating $level"
start=$SECONDS
timeout $limit "$objects/${level}_flush" +verilator+rand+reset+2 +verilator+seed+7 2>&1 | tee "$out/$level.log"
check ${PIPESTATUS[0]} "simulation" "$out/$level.log"
echo "scan: $level simulated in $((SECONDS - start))s"
grep -q "^scan: PASS" "$out/$level.log" || fail "$level flush, see $out/$level.log"
