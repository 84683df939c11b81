#!/bin/bash
# Bench tests at another tile side, run by the sign-off command's bench check in a scratch copy of the
# project whose RTL and cases are made for that side
set -euo pipefail

side=${1:?usage: run.sh TILE_SIDE}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${TILE_SIDE_BUILD:-/tmp/iru_tile_side_$side}")
rtl=$(realpath "${TILE_SIDE_RTL:-$root/rtl}")
tests=${TILE_SIDE_TESTS:-search malformed}
project=$out/project

# Scratch project
rm -rf "$project" "$out/signoff"
mkdir -p "$project/signoff" "$project/tests"
cp -r "$rtl" "$project/rtl"
cp -r "$root/tb" "$project/tb"
cp "$root/design.json" "$project/"
cp "$root"/signoff/iru_chip*.toml "$project/signoff/"

sed -i -E "s/(localparam int TILE_SIDE = )[0-9]+;/\1$side;/" "$project/rtl/iru_pkg.sv"
if ! grep -q "localparam int TILE_SIDE = $side;" "$project/rtl/iru_pkg.sv"; then
  echo "TILE SIDE FAIL: no TILE_SIDE in $project/rtl/iru_pkg.sv"
  exit 1
fi

python3 "$root/model/gen_cases.py" --tile-side "$side" --out "$project/tests/cases" > "$out/cases.log"

python3 - "$project/design.json" $tests <<'EOF'
import json
import sys

path, tests = sys.argv[1], sys.argv[2:]
design = json.load(open(path))
design["bench"]["plusargs"] = [f"+test={test}" for test in tests]
with open(path, "w") as file:
    json.dump(design, file, indent=2)
EOF

# Bench build and runs as sign-off makes them
cd "$project"
status=0
signoff run signoff/iru_chip.toml --only bench -j "${NUM_THREADS:-4}" --out "$out/signoff" > "$out/signoff.log" 2>&1 || status=1
cat "$out/signoff.log"

passed=0
for test in $tests; do
  log=$out/signoff/bench/run.test=$test.log
  if [ -f "$log" ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "TILE SIDE $side test=$test passed"
    passed=$((passed + 1))
  else
    echo "TILE SIDE $side test=$test FAILED, see $log"
    if [ -f "$log" ]; then grep -m 5 "BENCH FAIL" "$log" || tail -3 "$log"; fi
  fi
done

if [ $status -ne 0 ] || ! grep -q "^PASS  bench" "$out/signoff.log" || [ $passed -ne $(echo $tests | wc -w) ]; then
  echo "TILE SIDE FAIL: $passed of $(echo $tests | wc -w) tests passed at TILE_SIDE $side, see $out/signoff.log"
  exit 1
fi
echo "TILE SIDE PASS: $passed tests at TILE_SIDE $side"
