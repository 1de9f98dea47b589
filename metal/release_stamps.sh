#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# A stamp hashes THREADS, and a parent make passes its command line in
# MAKEFLAGS. Both are dropped, so that every hash is taken with the Makefile's
# own settings, which the releases were built with.
unset THREADS MAKEFLAGS MFLAGS GNUMAKEFLAGS MAKELEVEL

usage() {
  echo "usage: $0 [--files-root FOLDER]" >&2
  exit 2
}

# --files-root reads the released GDS and databases under a scratch folder in
# place of the checkout, so that the check can be seen to fail there.
files_root=
case $# in
  0) ;;
  2) [ "$1" = --files-root ] || usage
     files_root=${2%/}/ ;;
  *) usage ;;
esac

failed=0

# RELEASES 1.0 AND 1.1
# The release 1.2 script checks both, and its own lines are passed on.
expected_1_0=40
expected_1_1=3
summary_pattern='^release_stamps: ([0-9]+) stamps \(release 1\.0: ([0-9]+), release 1\.1: ([0-9]+)\), (none changed|FAILED)$'
count_1_0=0
count_1_1=0
summary_seen=
output=$(spares/release_stamps.sh 2>&1)
status=$?
while IFS= read -r line; do
  [ -n "$line" ] || continue
  if [[ $line =~ $summary_pattern ]]; then
    count_1_0=${BASH_REMATCH[2]}
    count_1_1=${BASH_REMATCH[3]}
    summary_seen=1
    [ "${BASH_REMATCH[4]}" = "none changed" ] || failed=1
  elif [[ $line == "ok    "* || $line == "FAIL  "* ]]; then
    echo "$line"
  else
    echo "FAIL  unparsed line from spares/release_stamps.sh: ${line:0:120}"
    failed=1
  fi
done <<< "$output"
if [ $status -ne 0 ]; then
  echo "FAIL  spares/release_stamps.sh exited with $status"
  failed=1
fi
if [ -z "$summary_seen" ]; then
  echo "FAIL  spares/release_stamps.sh printed no count"
  failed=1
fi
if [ "$count_1_0" -ne $expected_1_0 ] || [ "$count_1_1" -ne $expected_1_1 ]; then
  echo "FAIL  $count_1_0 stamps of release 1.0 and $count_1_1 of release 1.1 checked, not $expected_1_0 and $expected_1_1"
  failed=1
fi

# RELEASE 1.2
# One stamp a level, spares.stamp. It hashes the level's copy of its start
# database, and at the tops also the 1.2 slice views that the top was placed
# on, which have no stamp of their own.
levels=(pca_slice pca_slice_reduced kernite_pca kernite_pca_reduced)
targets=()
for level in "${levels[@]}"; do
  targets+=("build/spares/build/$level/spares.stamp")
done

# make -n also prints the copy of the order-only tree build/spares/copied, the
# start copies and every session, and only the hash command of each stamp line
# is run. The copy's synthesis of release 1.1 is marked old with -o, because its
# rule calls make in build/eco, which make -n would start.
count_1_2=0
if ! dry_run=$(make --no-print-directory -n -o build/eco/build/kernite_pca/synth.v "${targets[@]}" 2>&1); then
  echo "FAIL  make -n of the release 1.2 stamps: $(tail -1 <<< "$dry_run")"
  failed=1
  dry_run=
fi
stamp_lines=$(grep -E 'sha256sum > build/spares/build/[^/ ]*/spares\.stamp\.new' <<< "$dry_run" | sort -u)
hash_pattern='^\{ echo "[^"]*"; sha256sum [^;|&<>$`]+; \} \| sha256sum > (build/spares/build/[a-z_]+/spares\.stamp)\.new$'
while IFS= read -r line; do
  [ -n "$line" ] || continue
  count_1_2=$((count_1_2 + 1))
  if [[ ! $line =~ $hash_pattern ]]; then
    echo "FAIL  unparsed stamp line: ${line:0:120}"
    failed=1
    continue
  fi
  stamp=${BASH_REMATCH[1]}
  if [ ! -f "$stamp" ]; then
    echo "FAIL  $stamp is missing"
    failed=1
  elif [ "$(bash -c "${line% > *}")" = "$(cat "$stamp")" ]; then
    echo "ok    $stamp"
  else
    echo "FAIL  $stamp: its inputs have changed"
    failed=1
  fi
done <<< "$stamp_lines"
for stamp in "${targets[@]}"; do
  grep -qF "sha256sum > $stamp.new" <<< "$stamp_lines" || { echo "FAIL  no hash command for $stamp"; failed=1; }
done
if [ $count_1_2 -ne ${#targets[@]} ]; then
  echo "FAIL  $count_1_2 stamps of release 1.2 checked, not ${#targets[@]}"
  failed=1
fi

# START COPIES OF RELEASE 1.2
# The stamps hash the copies, and make copies a start again whenever the
# released file is newer, so each copy must still equal the file it came from.
starts=(
  build/spares/build/pca_slice/start:build/pca_slice/final
  build/spares/build/pca_slice_reduced/start:build/pca_slice_reduced/final
  build/spares/build/kernite_pca/start:build/eco/build/kernite_pca/final
  build/spares/build/kernite_pca_reduced/start:build/eco/build/kernite_pca_reduced/final
)
copies=0
for pair in "${starts[@]}"; do
  copy=${pair%%:*}
  start=${pair#*:}
  for suffix in odb spef; do
    copies=$((copies + 1))
    if cmp -s "$copy.$suffix" "$start.$suffix"; then
      echo "ok    $copy.$suffix equals $start.$suffix"
    else
      echo "FAIL  $copy.$suffix differs from $start.$suffix, or one of them is missing"
      failed=1
    fi
  done
done

# RELEASED GDS AND DATABASES
# No stamp covers a GDS, and make streams a missing one again without a word,
# so each must be there and hold data.
released=(
  "1.0 build/pca_slice" "1.0 build/kernite_pca" "1.0 build/pca_slice_reduced" "1.0 build/kernite_pca_reduced"
  "1.1 build/eco/build/kernite_pca" "1.1 build/eco/build/kernite_pca_reduced"
  "1.2 build/spares/build/pca_slice" "1.2 build/spares/build/pca_slice_reduced"
  "1.2 build/spares/build/kernite_pca" "1.2 build/spares/build/kernite_pca_reduced"
)
[ -z "$files_root" ] || echo "note  released GDS and databases are read under $files_root"
present=0
for entry in "${released[@]}"; do
  release=${entry% *}
  for file in final.gds final.odb; do
    path=$files_root${entry#* }/$file
    if [ ! -f "$path" ]; then
      echo "FAIL  release $release: $path is missing"
      failed=1
    elif [ ! -s "$path" ]; then
      echo "FAIL  release $release: $path is empty"
      failed=1
    else
      echo "ok    release $release: $path, $(stat -L -c %s "$path") bytes"
      present=$((present + 1))
    fi
  done
done

# VERDICT
verdict="none changed"
[ $failed -eq 0 ] || verdict=FAILED
echo "release_stamps: $count_1_0 stamps of release 1.0, $count_1_1 of release 1.1, $count_1_2 of release 1.2" \
  "and its $copies start files, $present of $((2 * ${#released[@]})) released GDS and databases present, $verdict"
exit $failed
