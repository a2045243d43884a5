#!/bin/bash
set -uo pipefail
export TMPDIR=${TMPDIR:-/tmp}

out=${OUT_DIR:-build/xinit}
jobs=${JOBS:-6}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
run_timeout=${RUN_TIMEOUT:-300}
copies=${COPIES:-base:design.json eco4:eco/trg_eco4.json deep:deep/trg_deep.json}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)
rm -rf "$out"
mkdir -p "$out"

# one bench run, verdict in a file beside its log
run_one() {
  local folder=$1 seed=$2 index=$3
  local run log status
  run=$(sed -n "${index}p" "$folder/runs.txt")
  log=$folder/seed_$seed/run_$index.log
  mkdir -p "$folder/seed_$seed"
  timeout "$RUN_TIMEOUT" "$folder/obj/bench" $run +period_ns=$(cat "$folder/period.txt") \
    +verilator+seed+$seed +verilator+rand+reset+2 >"$log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "timeout after $RUN_TIMEOUT s" >"${log%.log}.verdict"
  elif grep -q 'BENCH FAIL' "$log"; then
    echo "$(grep -m1 'BENCH FAIL' "$log")" >"${log%.log}.verdict"
  elif grep -q '^BENCH PASS' "$log"; then
    echo PASS >"${log%.log}.verdict"
  else
    echo "no verdict line, exit status $status" >"${log%.log}.verdict"
  fi
}
export -f run_one
export RUN_TIMEOUT=$run_timeout

# A copy is name:design file, with an optional third field that replaces the folder holding the design file's
# rtl/, model/ and tb/, so that a patched copy runs under its original's design file.
: >"$out/jobs.txt"
for copy in $copies; do
  IFS=: read -r name design source <<<"$copy"
  folder=$out/$name
  mkdir -p "$folder"

  settings=$(python3 - "$design" "${source:-}" "$folder" <<'EOF'
import json, os, sys
design, source, folder = sys.argv[1:]
data = json.load(open(design))
bench = data["bench"]
files = data["files"] + bench["files"]
root = os.path.commonpath([os.path.dirname(name) for name in files])
moved = [os.path.join(source or root, os.path.relpath(name, root or ".")) for name in files]
period = next(clock["period_ns"] for clock in data["clocks"] if clock["port"] == "clk_smp")
open(os.path.join(folder, "files.txt"), "w").write("\n".join(moved) + "\n")
open(os.path.join(folder, "runs.txt"), "w").write("\n".join(bench["plusargs"]) + "\n")
open(os.path.join(folder, "period.txt"), "w").write(f"{period}\n")
print(data["macros"][0], bench["top"], bench["timescale"], " ".join("-I" + path for path in data["inc"] + bench["inc"]))
EOF
  ) || { echo "cannot read $design" >"$folder/build.verdict"; continue; }
  read -r macro top timescale includes <<<"$settings"

  # Random power-up values need --x-initial-edge. Without it a reset net whose power-up value is already low
  # never falls, so registers on gated clocks keep their random values, which a reset pin held low would clear.
  timeout 1200 verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique --x-initial-edge --build-jobs "$jobs" -O1 --top-module "$top" \
    --Mdir "$folder/obj" -o bench $includes "$sram/$macro.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/models/sg13g2_slgcp_1.v $(cat "$folder/files.txt") >"$folder/build.log" 2>&1
  if [ ! -x "$folder/obj/bench" ]; then
    echo "bench does not build, see $folder/build.log" >"$folder/build.verdict"
    continue
  fi

  runs=$(grep -c . "$folder/runs.txt")
  for seed in $seeds; do
    for index in $(seq 1 "$runs"); do
      echo "$folder $seed $index" >>"$out/jobs.txt"
    done
  done
done

xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ <"$out/jobs.txt"

# one line per copy and seed
failed=0
total=0
for copy in $copies; do
  name=${copy%%:*}
  folder=$out/$name
  for seed in $seeds; do
    total=$((total + 1))
    if [ -f "$folder/build.verdict" ]; then
      printf "%-24s FAIL  %s\n" "xinit $name seed $seed" "$(cat "$folder/build.verdict")"
      failed=$((failed + 1))
      continue
    fi
    runs=$(grep -c . "$folder/runs.txt")
    passed=0
    misses=""
    first=""
    for index in $(seq 1 "$runs"); do
      verdict=$(cat "$folder/seed_$seed/run_$index.verdict" 2>/dev/null || echo "not run")
      if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
      else
        misses="$misses, $(sed -n "${index}p" "$folder/runs.txt")"
        first=${first:-$verdict}
      fi
    done
    if [ "$passed" -eq "$runs" ]; then
      printf "%-24s PASS  %s\n" "xinit $name seed $seed" "$passed of $runs runs"
    else
      printf "%-24s FAIL  %s\n" "xinit $name seed $seed" "$passed of $runs runs pass, failed:${misses#,}"
      printf "%-24s       %s\n" "" "first: ${first:0:120}"
      failed=$((failed + 1))
    fi
  done
done

elapsed=$(($(date +%s) - start))
if [ "$failed" -eq 0 ]; then
  echo "xinit regression: PASS $total of $total copy and seed pairs, $elapsed s at $jobs jobs"
else
  echo "xinit regression: FAIL $failed of $total copy and seed pairs, $elapsed s at $jobs jobs, logs in $out"
  exit 1
fi
