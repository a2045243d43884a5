#!/bin/bash
set -euo pipefail

out=${OUT_DIR:-build/checks/xprop}
netlist=${NETLIST:-}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_model=${SRAM_MODEL:-$sram/${TRG_SRAM:-RM_IHPSG13_1P_512x32_c2_bm_bist}.v}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
item="reset xprop"
[ -z "$netlist" ] || item="reset xprop netlist"
mkdir -p "$out"

fail() {
  printf "%-28s FAIL  %s\n" "$item" "$1"
  exit 1
}

# sources, testbench and cell models
if [ -z "$netlist" ]; then
  sources=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')} ||
    fail "cannot read the file list in design.json"
  [ -n "$sources" ] || fail "design.json lists no files"
  bench=reset_xprop_tb
  cell_models=$cells/sg13g2_stdcell.v
else
  sources=$netlist
  bench=reset_xprop_netlist_tb

  # In zero delay a flop's Q changes in the time step of its clock edge, so a flop a few clock buffers further
  # down the tree samples the new value and a bit is lost. A copy of the kit's cell file, made here for each run,
  # gives every flip-flop output a delay of 100 ps and leaves the clock tree at zero delay.
  cell_models=$out/sg13g2_stdcell_flop_delay.v
  sed -e '/ihp_dff/,/^endmodule/ s/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" \
    >"$cell_models" || fail "cannot copy the cell models to $out"
  flops=$(grep -c '^\s*ihp_dff' "$cell_models" || true)
  delayed=$(grep -c '^\s*buf #0.1 (Q, ' "$cell_models" || true)
  [ "$flops" -gt 0 ] && [ "$flops" -eq "$delayed" ] ||
    fail "the Q delay reached $delayed of $flops flip-flop models in $cells/sg13g2_stdcell.v"
fi
for file in $sources $sram_model; do
  [ -r "$file" ] || fail "cannot read $file"
done

# The RTL takes only the clock gate from the kit's cell file. Icarus warns about each specify path that it skips,
# so those lines are left out of the log.
status=0
timeout 300 iverilog -g2012 -DFUNCTIONAL -s $bench -o "$out/reset_xprop.vvp" \
  tests/$bench.sv $sources $sram_model \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cell_models $cells/sg13g2_udp.v \
  >"$out/build_all.log" 2>&1 || status=$?
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$out/build_all.log" >"$out/build.log" || true
[ "$status" -eq 0 ] || fail "icarus could not build the design, see $out/build.log"

timeout 300 vvp -n "$out/reset_xprop.vvp" >"$out/run.log" 2>&1 || fail "simulation stopped, see $out/run.log"
grep "^reset xprop" "$out/run.log" || true
grep -qx "XPROP PASS" "$out/run.log" || fail "see $out/run.log"
if [ -z "$netlist" ]; then
  printf "%-28s PASS  %s\n" "$item" "no control output unknown after reset"
else
  printf "%-28s PASS  %s\n" "$item" "no control output unknown and trig_out low after reset, $netlist"
fi
