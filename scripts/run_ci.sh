#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -25 "$log"
  fi
}

# A verdict line other than PASS or PARTIAL fails the step, as does a non-zero exit.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.run" 2>&1
  local status=$?
  cat "$log.run"
  if [ $status -ne 0 ]; then
    return $status
  fi
  tail -1 "$log.run" | grep -qE "^SIGNOFF (PASS|PARTIAL)"
}

# FUNCTION
step function-kernite_pca signoff_step build/ci/function-kernite_pca \
  signoff/kernite_pca.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-kernite_pca -j 8
step function-pca_slice signoff_step build/ci/function-pca_slice \
  signoff/pca_slice.toml --only lock,design,bench,mutants --out build/ci/signoff-pca_slice -j 8

# FLOW OF THE SLICE THROUGH GLOBAL PLACEMENT
step flow-pca_slice make ci-flow
step floorplan-check-pca_slice make check-floorplan-broken

# EARLY SIGN-OFF
step early-pca_slice signoff_step build/ci/early-pca_slice \
  signoff/pca_slice.toml --early build/pca_slice/global_place.odb --out build/ci/early-pca_slice -j 8
step synth-kernite_pca make synth-kernite_pca
step early-kernite_pca signoff_step build/ci/early-kernite_pca \
  signoff/kernite_pca.toml --early build/kernite_pca/synth.v --out build/ci/early-kernite_pca -j 8

# RELEASE 1.1
# The patched copy that make prepares, and the bench on its RTL and cases
step eco-copy make eco-copy
step function-kernite_pca_eco signoff_step build/ci/function-kernite_pca_eco \
  signoff/kernite_pca_eco.toml --only lock,design,bench --out build/ci/signoff-kernite_pca_eco -j 8

# RELEASE 1.3
# The tree that make prepares from release 1.1's copy and the 1.3 patches, and the bench on its RTL and cases
step metal-copy make metal-copy
step function-kernite_pca_metal signoff_step build/ci/function-kernite_pca_metal \
  signoff/kernite_pca_metal.toml --only lock,design,bench --out build/ci/signoff-kernite_pca_metal -j 8

# RELEASE 1.4
# The tree that make prepares with the 1.4 patches, the bench on its RTL and cases with coverage and mutants, the
# new cases on release 1.3's RTL, and the early sign-off of the mended top on its synthesis
step mend-copy make mend-copy
step function-kernite_pca_mend signoff_step build/ci/function-kernite_pca_mend \
  signoff/kernite_pca_mend.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-kernite_pca_mend -j 8
step mend-cases-on-1.3 make mend-cases-on-1.3
step synth-kernite_pca_mend make mend-synth
step early-kernite_pca_mend signoff_step build/ci/early-kernite_pca_mend \
  signoff/kernite_pca_mend.toml --early build/mend/build/kernite_pca/synth.v --out build/ci/early-kernite_pca_mend -j 8

# RELEASE 2.0
# The derivative's tree that make prepares, the bench at 16 slots with coverage and mutants, the slice's flow through
# global placement with its floorplan check, and the early sign-off of both levels
step l4-copy make l4-copy
step function-kernite_pca_l4 signoff_step build/ci/function-kernite_pca_l4 \
  signoff/kernite_pca_l4.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-kernite_pca_l4 -j 8
step function-pca_slice_l4 signoff_step build/ci/function-pca_slice_l4 \
  signoff/pca_slice_l4.toml --only lock,design,bench,mutants --out build/ci/signoff-pca_slice_l4 -j 8
step flow-pca_slice_l4 make l4-ci-flow
step early-pca_slice_l4 signoff_step build/ci/early-pca_slice_l4 \
  signoff/pca_slice_l4.toml --early build/l4/build/pca_slice_l4/global_place.odb --out build/ci/early-pca_slice_l4 -j 8
step synth-kernite_pca_l4 make l4-synth-kernite_pca_l4
step early-kernite_pca_l4 signoff_step build/ci/early-kernite_pca_l4 \
  signoff/kernite_pca_l4.toml --early build/l4/build/kernite_pca_l4/synth.v --out build/ci/early-kernite_pca_l4 -j 8

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
