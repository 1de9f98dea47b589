#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# STAMPS OF EACH RELEASE
# Release 1.1 is held by its ECO stage stamps and by the copy's synthesis stamp
# of the patched top. The copy's own build/eco/copy.stamp is left out because it
# hashes the whole copied tree and changes with any edit of the checkout.
release_1_0_targets=(build/pca_slice/final.stamp build/kernite_pca/final.stamp build/pca_slice_reduced/final.stamp
  build/kernite_pca_reduced/final.stamp build/pca_slice/views.stamp build/pca_slice_reduced/views.stamp)
release_1_1_targets=(build/eco/build/kernite_pca/eco.stamp build/eco/build/kernite_pca_reduced/eco.stamp)
copy_targets=(build/kernite_pca/synth.v)

failed=0

stamp_lines() {
  local folder=$1 pattern=$2
  shift 2
  local output
  if ! output=$(make --no-print-directory -C "$folder" -n "$@" 2>&1); then
    echo "FAIL  make -n $* in $folder: $(tail -1 <<< "$output")" >&2
    return 1
  fi
  grep -E "sha256sum > $pattern\.new" <<< "$output" | sort -u
}

# HASH COMMANDS FROM MAKE -N
# The targets behind build/eco/copied print copy and patch commands as well, and
# only the hash command of each stamp line is ever run. The copy's synthesis is
# marked old with -o, so that make -n does not start the copy's make, whose stamp
# paths are relative to build/eco and would mix with release 1.0's.
release_1_0_lines=$(stamp_lines . 'build/[^ ]*\.stamp' "${release_1_0_targets[@]}") || failed=1
release_1_1_lines=$(stamp_lines . 'build/eco/build/[^/ ]*/eco\.stamp' \
  -o build/eco/build/kernite_pca/synth.v "${release_1_1_targets[@]}") || failed=1
copy_lines=$(stamp_lines build/eco 'build/kernite_pca/[^/ ]*\.stamp' "${copy_targets[@]}") || failed=1

# COMPARE
hash_pattern='^\{ echo "[^"]*"; sha256sum [^;|&<>$`]+; \} \| sha256sum > ([^ ]+)\.new$'

check_stamps() {
  local folder=$1 lines=$2
  local line stamp shown hash_command
  count=0
  while IFS= read -r line; do
    [ -n "$line" ] || continue
    count=$((count + 1))
    if [[ ! $line =~ $hash_pattern ]]; then
      echo "FAIL  unparsed stamp line in $folder: ${line:0:120}"
      failed=1
      continue
    fi
    stamp=${BASH_REMATCH[1]}
    shown=$stamp
    [ "$folder" = . ] || shown=$folder/$stamp
    hash_command=${line% > *}
    if [ ! -f "$folder/$stamp" ]; then
      echo "FAIL  $shown is missing"
      failed=1
    elif [ "$(cd "$folder" && bash -c "$hash_command")" = "$(cat "$folder/$stamp")" ]; then
      echo "ok    $shown"
    else
      echo "FAIL  $shown: its inputs have changed"
      failed=1
    fi
  done <<< "$lines"
}

check_stamps . "$release_1_0_lines"
release_1_0_count=$count
check_stamps . "$release_1_1_lines"
release_1_1_count=$count
check_stamps build/eco "$copy_lines"
release_1_1_count=$((release_1_1_count + count))

# EVERY TARGET SEEN
for stamp in "${release_1_0_targets[@]}" "${release_1_1_targets[@]}"; do
  grep -qF "sha256sum > $stamp.new" <<< "$release_1_0_lines"$'\n'"$release_1_1_lines" \
    || { echo "FAIL  no hash command for $stamp"; failed=1; }
done
grep -qF 'sha256sum > build/kernite_pca/synth.stamp.new' <<< "$copy_lines" \
  || { echo "FAIL  no hash command for build/eco/build/kernite_pca/synth.stamp"; failed=1; }

total=$((release_1_0_count + release_1_1_count))
[ $total -gt 0 ] || failed=1
echo "release_stamps: $total stamps (release 1.0: $release_1_0_count, release 1.1: $release_1_1_count)," \
  "$([ $failed -eq 0 ] && echo "none changed" || echo "FAILED")"
exit $failed
