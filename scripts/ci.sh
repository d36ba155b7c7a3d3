#!/bin/bash
# steps run side by side; each logs to build/ci/NAME.log
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
mkdir -p build/ci
rm -f build/ci/*.status

step() {
  local name=$1
  shift
  echo "== $name: $*"
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" )
}

# generated vectors must match their generator
vectors() {
  python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

# sign-off's function checks on the RTL
tile_function() {
  signoff run signoff/lane_tile.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_lane_tile
}
top_function() {
  signoff run signoff/estimator.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_estimator
}

# release 1.2's patch applied to a copy of the sources, then the change's function checks
eco_function() {
  make eco-source &&
    signoff run signoff/estimator_eco.toml --only lock,design,bench,mutants --out build/ci/signoff_estimator_eco
}

# the tile through global placement, then its early sign-off on that database
tile_flow() {
  make ci-flow THREADS="$threads" &&
    signoff run signoff/lane_tile.toml --early build/lane_tile/global.odb --out build/ci/signoff_lane_tile_early
}

# the top's synthesized netlist and its early sign-off, then its floorplan held to its targets
top_early() {
  make top-early THREADS="$threads" || return 1
  signoff run signoff/estimator.toml --early build/estimator/synth.v --out build/ci/signoff_estimator_early
  local early=$?

  # The floorplan needs the tile placed, so it waits for tile_flow to finish with the tile's
  # make, to avoid two make runs building the same tile stages at once.
  while [ ! -e build/ci/tile_flow.status ]; do
    sleep 10
  done
  make ci-top-floorplan THREADS="$threads"
  local floorplan=$?
  [ "$early" = 0 ] && [ "$floorplan" = 0 ]
}

names=(vectors tile_function top_function eco_function tile_flow top_early)
for name in "${names[@]}"; do
  step "$name" "$name" &
done
wait

passed=0
failed=0
for name in "${names[@]}"; do
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (status $status)"
    tail -30 "build/ci/$name.log"
  fi
  grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" "build/ci/$name.log" | sed 's/^/    /'
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
