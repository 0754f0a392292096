#!/bin/bash
# Usage: tests/scan/run.sh [database [scan chain report]]
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/fde/place.odb}
report=${2:-$(dirname "$database")/reports/scan_chains.rpt}
name=$(basename "$database" .odb)
out=build/scan/$(basename "$(dirname "$database")")_$name
threads=2

# The shift netlist drops the logic that only feeds D and DE, which the scan
# mux ignores. SCAN_NETLIST=full simulates the whole netlist, about ten times
# slower.
case "${SCAN_NETLIST:-shift}" in
  shift) netlist=fde_shift.v; limit=600 ;;
  full) netlist=fde_scan.v; limit=3600; out=${out}_full ;;
  *) echo "SCAN_NETLIST must be shift or full"; echo "SCAN FAIL"; exit 1 ;;
esac

fail() {
  echo "$*"
  echo "SCAN FAIL"
  exit 1
}

# INPUTS
for tool in openroad iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
srams="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "no kit cell models at $file"
done
[ -f "$database" ] || fail "no database at $database"
[ -f "$report" ] || fail "no scan chain report at $report"
mkdir -p "$out"
rm -f "$out"/*.v "$out"/*.vh "$out"/*.vvp "$out"/*.log "$out"/trace.txt
start=$(date +%s)

# NETLIST AND CHAIN TRACE
SCAN_DB=$database SCAN_OUT=$out SCAN_REPORT=$report \
  timeout 600 openroad -threads $threads -no_init -exit tests/scan/netlist.tcl >"$out/openroad.log" 2>&1 \
  || fail "openroad could not write the netlist, see $out/openroad.log"
for file in fde_scan.v fde_shift.v dut.vh chains.vh lengths.vh trace.txt; do
  [ -s "$out/$file" ] || fail "openroad wrote no $out/$file"
done

# SRAM STUBS
# The macros are on no chain, so each is an empty module with the kit
# model's ports, and its outputs float.
stubs=()
for macro in $(grep -o '^ *sky130_sram_[A-Za-z0-9_]*' "$out/$netlist" | sort -u); do
  model="$srams/$macro.v"
  [ -f "$model" ] || fail "no kit model for $macro"
  awk '/^ *reg /{exit} {print} END{print "endmodule"}' "$model" >"$out/${macro}_stub.v"
  stubs+=("$out/${macro}_stub.v")
done

# SIMULATE
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$out" -s fde_scan_tb -o "$out/scan.vvp" \
  tests/scan/fde_scan_tb.v "$out/$netlist" "${stubs[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  >"$out/iverilog.log" 2>&1 || fail "iverilog could not build the simulation, see $out/iverilog.log"
timeout $limit vvp -n "$out/scan.vvp" >"$out/sim.log" 2>&1
status=$?
grep -v 'finish called\|^SCAN ' "$out/sim.log"
grep -v ': ok$\|on no chain: 0$' "$out/trace.txt" | sed 's/^/trace: /'
echo "run time $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q '^SCAN PASS$' "$out/sim.log" && { echo "SCAN PASS"; exit 0; }
grep -q '^SCAN FAIL$' "$out/sim.log" && { echo "SCAN FAIL"; exit 1; }
fail "the simulation gave no verdict"
