#!/bin/bash
# Usage: scripts/targets.sh
set -u
cd "$(dirname "$0")/.."
design_json=${DESIGN_JSON:-design.json}
out=${BUILD_DIR:-build/fde}/checks/targets
jobs=4

# BOUNDS
# SC-FDE burst demodulator: block specification, Cycle budgets, sections
# First-block delay and Throughput (bursts of 15 data blocks or more). The
# environment may only tighten them, to show the check failing.
first_block_bound=2200
block_cycles_bound=650
first_block_max=${TARGETS_FIRST_BLOCK_MAX:-$first_block_bound}
block_cycles_max=${TARGETS_BLOCK_CYCLES_MAX:-$block_cycles_bound}

fail() {
  echo "$*"
  echo "TARGETS FAIL"
  exit 1
}

at_most() {
  awk -v value="$1" -v bound="$2" 'BEGIN { exit !(value <= bound) }'
}

design() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print($1)" "$design_json" 2>/dev/null
}

# INPUTS
for tool in verilator python3 awk timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit="$PDK_ROOT/sky130A/libs.ref"
for bound in "$first_block_max" "$block_cycles_max"; do
  [[ "$bound" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "bound '$bound' is not a number"
done
at_most "$first_block_max" "$first_block_bound" && at_most "$block_cycles_max" "$block_cycles_bound" \
  || fail "a bound may be tightened, never relaxed"

top=$(design 'design["bench"]["top"]') || fail "$design_json names no bench top"
sources=$(design '" ".join(design["files"] + design["bench"]["files"])') || fail "$design_json lists no files"
includes=$(design '" ".join("-I" + path for path in design["inc"] + design["bench"]["inc"])') || fail "$design_json has no include list"
macros=$(design '" ".join(design["macros"])') || fail "$design_json lists no macros"
period=$(design 'design["clocks"][0]["period_ns"]') || fail "$design_json gives no clk_core period"
for file in $sources; do
  [ -f "$file" ] || fail "$file is listed in $design_json but does not exist"
done

# KIT MODELS
# The RTL instantiates the kit's SRAM macros and its clock-gate cell, so
# their own functional models go into the build.
models=()
for macro in $macros; do
  models+=("$kit/sky130_sram_macros/verilog/$macro.v")
done
models+=("$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no kit model at $file"
done

# BUILD
# Verilator runs make for its C++ build. The flags of a calling make are
# cleared first, so that its dry run or job server does not reach this build.
rm -rf "$out"
mkdir -p "$out"
timeout 1800 env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --binary --timing --timescale 1ns/1ps --threads 1 -j $jobs \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module "$top" --Mdir "$out/obj" -o bench \
  $includes "${models[@]}" $sources >"$out/build.log" 2>&1 \
  || fail "verilator could not build the bench, see $out/build.log"
[ -x "$out/obj/bench" ] || fail "verilator wrote no bench"

# RUNS
# Each run gets the plusargs that design.json gives it, the clk_core period
# and a fixed seed.
status=0
check() {
  local run=$1 figure=$2 bound=$3
  local plusargs log lines value
  plusargs=$(design "next(entry for entry in design['bench']['plusargs'] if entry.split()[0] == '+test=$run')") \
    || { echo "$figure: FAIL, design.json has no run test=$run"; status=1; return; }
  log="$out/$run.log"
  timeout 600 "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period >"$log" 2>&1
  local exit_status=$?
  [ "$exit_status" -eq 0 ] \
    || { echo "$figure: FAIL, test=$run exited with $exit_status, see $log"; status=1; return; }
  grep -q '^BENCH PASS$' "$log" \
    || { echo "$figure: FAIL, test=$run did not pass: $(grep -m1 'BENCH FAIL' "$log")"; status=1; return; }
  lines=$(grep -c "^FIGURE $figure " "$log")
  [ "$lines" -eq 1 ] \
    || { echo "$figure: FAIL, test=$run printed $lines FIGURE $figure lines"; status=1; return; }
  value=$(grep "^FIGURE $figure " "$log" | cut -d' ' -f3-)
  [[ "$value" =~ ^[0-9]+(\.[0-9]+)?$ ]] \
    || { echo "$figure: FAIL, test=$run gave the unparsed value '$value'"; status=1; return; }
  if at_most "$value" "$bound"; then
    echo "$figure $value <= $bound: PASS (test=$run)"
  else
    echo "$figure $value > $bound: FAIL (test=$run)"
    status=1
  fi
}

check first_block first_block_cycles "$first_block_max"
check short_burst block_cycles "$block_cycles_max"

[ "$status" -eq 0 ] || fail "see $out/ for the logs"
echo "TARGETS PASS"
