#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/workload_duty}
jobs=${JOBS:-2}
macros=14

# With --log, an earlier run's log is judged and nothing is built
log=""
if [ "${1:-}" = "--log" ]; then
  log=${2:-}
fi

# BUILD AND RUN
if [ -z "$log" ]; then
  mkdir -p "$work"
  rm -rf "$work/obj" "$work/build.log" "$work/run.log"
  log=$work/run.log

  # RTL and bench lists from the design manifest
  mapfile -t files < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$root/design.json")
  sources=()
  for file in "${files[@]}"; do
    sources+=("$root/$file")
  done

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$work/obj" --top-module organetto_gsp_tb -o bench -j "$jobs" \
      "$root"/tb/models/*.sv "$root"/tests/cells/*.sv "${sources[@]}" "$root/tests/workload_probes.sv" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "workload_duty: FAIL, the bench does not build"
    exit 1
  fi

  cd "$root"
  "$work/obj/bench" +test=workload +period_ns=1.25 > "$log" 2>&1 || true
fi

if [ ! -f "$log" ]; then
  echo "workload_duty: FAIL, no run log at $log"
  exit 1
fi
grep -E '^(FIGURE|duty|note|run workload)' "$log" || true

# JUDGE
if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
  echo "workload_duty: FAIL, the workload run did not pass ($log)"
  exit 1
fi
count=$(grep -c '^FIGURE duty_' "$log" || true)
if [ "$count" -ne "$macros" ]; then
  echo "workload_duty: FAIL, $count of $macros duty figures"
  exit 1
fi

# Every macro must be read and written between the two marks, because the power run takes its
# activity from this workload.
idle=$(awk '/^duty [a-z0-9_]+: / && ($7 == 0 || $9 == 0) { sub(":", "", $2); printf " %s (%s reads, %s writes)", $2, $7, $9 }' "$log")
if [ -n "$idle" ]; then
  echo "workload_duty: FAIL, not both read and written:$idle"
  exit 1
fi
echo "workload_duty: PASS, $macros duty figures, every macro read and written"
