#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/reset_xcheck}
mkdir -p "$work/rtl"
rm -f "$work"/rtl/*.sv "$work/sim" "$work/sim.log" "$work/compile.log"

# RTL list from the design manifest, each file replaced by an argument of the same name
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
sources=()
for file in "${files[@]}"; do
  source="$root/$file"
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      source=$replacement
    fi
  done
  if [ ! -f "$source" ]; then
    echo "reset_xcheck: FAIL, missing $file"
    exit 1
  fi
  # Icarus does not parse concurrent assertions, so a run-time copy leaves them out
  copy="$work/rtl/$(basename "$file")"
  perl -0777 -pe 's/^[ \t]*(\w+[ \t]*:[ \t]*)?(assert|assume|cover)[ \t]+property\b[^;]*;//mg' "$source" > "$copy"
  sources+=("$copy")
done

if ! iverilog -g2012 -o "$work/sim" -s reset_xcheck_tb \
    "$root/tests/reset_xcheck_tb.sv" \
    "${sources[@]}" \
    "$root"/tb/models/*.sv \
    "$root"/tests/cells/*.sv > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "reset_xcheck: FAIL, the design does not compile"
  exit 1
fi

status=0
vvp -n "$work/sim" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^reset_xcheck: PASS' "$work/sim.log"; then
  exit 1
fi
