#!/usr/bin/env bash
# Runs release 1.3's edit on one top of the tree, then the route, mending,
# fill and report sessions of spares/spares.tcl. Mending stops once a check
# finds no routed net in a marker.
set -uo pipefail
tree=$1
level=$2
rounds=${SPARES_MEND_ROUNDS:-0 1 2 3 4}
last=${rounds##* }
cd "$tree"
rm -f build/$level/spares_*.log build/$level/metal_*.log

steps="edit route"
for round in $rounds; do
  steps="$steps check_$round"
  [ "$round" != "$last" ] && steps="$steps mend_$round"
done
steps="$steps fill report"

clean=
for step in $steps; do
  case $step in
    check_*|mend_*) [ -n "$clean" ] && continue;;
  esac
  script=spares/spares.tcl
  log=build/$level/spares_$step.log
  if [ "$step" = edit ]; then
    script=metal/edit.tcl
    log=build/$level/metal_edit.log
  fi
  start=$(date +%s)
  if SPARES_STEP=${step%%_*} SPARES_ROUND=${step#*_} SPARES_ROUNDS=$last LEVEL=$level PLAN=build/$level/plan.tcl \
      openroad -no_init -threads "$SPARES_THREADS" -exit $script > $log 2>&1; then
    echo "elapsed $(( $(date +%s) - start )) s" >> $log
    grep -h "^metal: \|^spares: [0-9]\|^timing:\|^route:\|^mend:" $log || true
  else
    tail -20 $log
    exit 1
  fi
  grep -q "^mend: clean" $log && clean=1
done
exit 0
