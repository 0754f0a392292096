#!/bin/bash
# Usage: tests/xcheck/run.sh [plusargs for the simulation, e.g. +no_reset]
set -u
cd "$(dirname "$0")/../.."
design=${DESIGN_JSON:-design.json}
out=${BUILD_DIR:-build/fde}/xcheck
mkdir -p "$out"
rm -f "$out/fde_rtl.v" "$out/xcheck.vvp" "$out/sim.log"

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit="$PDK_ROOT/sky130A/libs.ref"
[ -f "$design" ] || fail "$design does not exist"
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "$design has no file list"
for file in $sources; do
  [ -f "$file" ] || fail "$file is listed in $design but does not exist"
done

# ELABORATE
# Kit cells and SRAM macros stay as instances, so the kit's own models simulate them.
# The cells come in from the Liberty file, and each macro that the RTL uses is read as a black box.
liberty="$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
[ -f "$liberty" ] || fail "no kit Liberty file at $liberty"
macros=$(grep -ho '\bsky130_sram_[A-Za-z0-9_]*' $sources | sort -u)
models=()
blackboxes=""
for macro in $macros; do
  file="$kit/sky130_sram_macros/verilog/$macro.v"
  [ -f "$file" ] || fail "no kit model for $macro"
  # The kit model reads mem before declaring it, which slang and Icarus reject. Yosys
  # reads only its ports and parameters, and Icarus a copy with the declaration moved up.
  awk '/^ *reg /{exit} {print} END{print "endmodule"}' "$file" >"$out/${macro}_ports.v"
  awk '/ mem \[0:RAM_DEPTH-1\];/{next} /^ *reg / && !moved {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"; moved=1} {print}' \
    "$file" >"$out/${macro}_model.v"
  grep -q "mem \[0:RAM_DEPTH-1\]" "$out/${macro}_model.v" || fail "the model of $macro has no memory declaration"
  models+=("$out/${macro}_model.v")
  blackboxes="$blackboxes --blackboxed-module $macro $out/${macro}_ports.v"
done
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $liberty; read_slang --top fde $blackboxes $sources; hierarchy -top fde; proc; opt_clean; bwmuxmap; write_verilog -noattr $out/fde_rtl.v" \
  >/dev/null 2>&1 || fail "yosys could not elaborate the RTL, see $out/yosys.log"

# KIT MODELS
if grep -q '\bsky130_fd_sc_hd__' "$out/fde_rtl.v"; then
  models+=("$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
fi

# SIMULATE
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$out/xcheck.vvp" -s fde_xcheck_tb \
  tests/xcheck/fde_xcheck_tb.v "$out/fde_rtl.v" "${models[@]}" >"$out/iverilog.log" 2>&1 \
  || fail "iverilog could not build the simulation, see $out/iverilog.log"
timeout 600 vvp -n "$out/xcheck.vvp" "$@" >"$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q "XCHECK FAIL" "$out/sim.log" && exit 1
grep -q "^ERROR" "$out/sim.log" && fail "an assertion of the RTL failed"
grep -q "^XCHECK PASS" "$out/sim.log" || fail "the simulation gave no verdict"
exit 0
