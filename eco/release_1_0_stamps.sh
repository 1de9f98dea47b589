#!/usr/bin/env bash
# Recomputes the content stamp of every release 1.0 stage from the checkout, without building, and fails when one
# differs from the stamp in the build folder or is missing.
set -uo pipefail
cd "$(dirname "$0")/.."
levels=(pca_slice kernite_pca pca_slice_reduced kernite_pca_reduced)
targets=()
for level in "${levels[@]}"; do
  targets+=("build/$level/final.stamp")
done
targets+=(build/pca_slice/views.stamp build/pca_slice_reduced/views.stamp)

# make -n prints each stamp's hash command; it is run here with its output compared instead of written.
commands=$(make -n "${targets[@]}" 2>/dev/null | grep 'sha256sum > build/.*\.stamp\.new' | sort -u)
if [ -z "$commands" ]; then
  echo "FAIL  no stamp commands from make -n"
  exit 1
fi
differ=0
count=0
while IFS= read -r line; do
  stamp=$(sed -E 's/.*sha256sum > (\S+)\.new.*/\1/' <<< "$line")
  hash_command=$(sed -E 's/sha256sum > \S+\.new.*/sha256sum/' <<< "$line")
  count=$((count + 1))
  if [ ! -f "$stamp" ]; then
    echo "FAIL  $stamp is missing"
    differ=1
  elif [ "$(bash -c "$hash_command")" = "$(cat "$stamp")" ]; then
    echo "ok    $stamp"
  else
    echo "FAIL  $stamp: its inputs have changed"
    differ=1
  fi
done <<< "$commands"
echo "release_1_0_stamps: $count stamps, $([ $differ -eq 0 ] && echo "none changed" || echo "FAILED")"
exit $differ
