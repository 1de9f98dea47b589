#!/bin/bash
# Builds the release 2.0 tree in $1 from the checkout: the released RTL, bench,
# model and flow with the 1.1, 1.3 and 1.4 patches, the derivative's own patch, the
# level names of the derivative and its own per-block files.
set -euo pipefail
tree=$1
work=$tree.new
copied=(rtl tb tests model flow constraints scripts designs doc design.json Makefile)
patches=(eco/release_1_1.patch metal/release_1_3_rtl.patch metal/release_1_3_bench.patch mend/release_1_4_rtl.patch
  mend/release_1_4_bench.patch l4/release_2_0_rtl.patch l4/release_2_0_bench.patch)

# COPY AND PATCH
# The tree is made beside the old one and only files whose content changed are
# copied over, so that runs reading the tree meet no half-written file.
rm -rf "$work"
mkdir -p "$work" "$tree/build/signoff"
cp -r "${copied[@]}" "$work/"
for patch in "${patches[@]}"; do
  patch -s -d "$work" -p1 < "$patch"
done

# LEVEL NAMES
# The two level modules, their folders and files take the derivative's names,
# and the slices are u_slice0 to u_slice3, so that no netlist, LEF or Liberty
# cell of the derivative shares a name with the released block's.
rename_text='s/\bpca_slice\b/pca_slice_l4/g; s/\bkernite_pca\b/kernite_pca_l4/g;
  s/\bu_slice_(\d|\*|\(|\{)/u_slice$1/g; s{build/metal/tests/cases}{build/l4/tests/cases}g'
find "$work" -type f -not -name '*.hex' -print0 \
  | xargs -0 perl -pi -e "$rename_text"
for path in rtl/pca_slice.v rtl/kernite_pca.v designs/pca_slice.json flow/pca_slice flow/kernite_pca \
    constraints/pca_slice constraints/kernite_pca; do
  mv "$work/$path" "$work/$(echo "$path" | perl -pe "$rename_text")"
done

# DERIVATIVE'S OWN FILES
# Per-block flow files and constraints replace the renamed released ones, and
# the stages that the derivative adds are included by its Makefile, which
# drops the release targets of 1.1 to 1.3.
cp -r l4/flow l4/constraints "$work/"
mkdir -p "$work/signoff"
cp signoff/pca_slice_l4.limits.toml signoff/kernite_pca_l4.limits.toml "$work/signoff/"
mkdir -p "$work/l4"
cp l4/stages.mk l4/spare_stages.mk l4/stream_gds.sh $(find l4 -maxdepth 1 -name "*.tcl" -o -maxdepth 1 -name "*.py") "$work/l4/"
perl -ni -e 'print unless /^-?include (eco|spares|metal)\//' "$work/Makefile"
echo "include l4/stages.mk" >> "$work/Makefile"

# CASES FOR 16 SLOTS
(cd "$work" && python3 tests/cases/generate.py > /dev/null)
find "$work" -name __pycache__ -prune -exec rm -rf {} +

# SIGN-OFF RUNS
# The project's checks in the tree read each level's sign-off run, which
# signoff writes under the checkout's build/signoff.
for level in pca_slice_l4 kernite_pca_l4; do
  ln -sfn "../../../signoff/$level" "$tree/build/signoff/$level"
done

# INTO PLACE
rsync -a --checksum --delete --exclude /build --exclude /build.log "$work/" "$tree/"
rm -rf "$work"
