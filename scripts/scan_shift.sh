#!/bin/bash
set -euo pipefail

results=${RESULTS_DIR:-build/flow/results/ihp-sg13g2/trg/base}
export ODB_FILE=${ODB_FILE:-$results/6_final.odb}
export CHAINS_FILE=${CHAINS_FILE:-$results/scan_chains.tsv}
export OUT_DIR=${OUT_DIR:-build/checks/scan}
export NETLIST_FILE=${NETLIST_FILE:-}
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
black_box=${SRAM_BLACK_BOX:-tests/models/sram_black_box.v}
mkdir -p "$OUT_DIR"

fail() {
  echo "scan chains                  FAIL  $1"
  exit 1
}

# netlist and chain list
timeout 600 openroad -exit -no_init scripts/scan_shift.tcl >"$OUT_DIR/netlist.log" 2>&1 ||
  fail "openroad stopped, see $OUT_DIR/netlist.log"
grep "^scan chains" "$OUT_DIR/netlist.log"
netlist=${NETLIST_FILE:-$OUT_DIR/trg_scan.v}
[ -r "$netlist" ] || fail "cannot read $netlist"

# cell models from the Liberty view
timeout 300 yosys -q -l "$OUT_DIR/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $OUT_DIR/cells.v" >/dev/null ||
  fail "yosys could not write the cell models, see $OUT_DIR/cells.log"

# build and run
timeout 1200 verilator --binary --timing -j 4 --build-jobs 4 --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -I"$OUT_DIR" --Mdir "$OUT_DIR/obj" \
  tests/scan_shift_tb.sv "$netlist" "$OUT_DIR/cells.v" tests/models/sg13g2_slgcp_1.v \
  "$black_box" >"$OUT_DIR/build.log" 2>&1 ||
  fail "verilator stopped, see $OUT_DIR/build.log"
timeout 600 "$OUT_DIR/obj/Vscan_shift_tb" >"$OUT_DIR/run.log" 2>&1 ||
  fail "simulation stopped, see $OUT_DIR/run.log"

grep -E "^scan (chain|shift)" "$OUT_DIR/run.log" | head -60
grep -qx "SCAN PASS" "$OUT_DIR/run.log" || fail "see $OUT_DIR/run.log"
echo "scan chains                  PASS  every chain shifts its own length"
