#!/usr/bin/env bash
# Runs the sessions of spares/spares.tcl on one level of a tree, after its
# first session (place, or the edit of spares/rehearsal.tcl). The mending
# rounds stop once a check finds no routed net in a marker.
set -uo pipefail
tree=$1
level=$2
first=$3
rounds=${SPARES_MEND_ROUNDS:-0 1 2 3 4}
last=${rounds##* }
cd "$tree"
rm -f build/$level/spares_*.log

steps="$first route"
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
  [ "$step" = edit ] && script=spares/rehearsal.tcl
  log=build/$level/spares_$step.log
  start=$(date +%s)
  if SPARES_STEP=${step%%_*} SPARES_ROUND=${step#*_} SPARES_ROUNDS=$last LEVEL=$level \
      openroad -no_init -threads "$SPARES_THREADS" -exit $script > $log 2>&1; then
    echo "elapsed $(( $(date +%s) - start )) s" >> $log
    grep -h "^spares: [0-9]\|^rehearsal:\|^timing:\|^route:\|^mend:" $log || true
  else
    tail -20 $log
    exit 1
  fi
  grep -q "^mend: clean" $log && clean=1
done
exit 0
