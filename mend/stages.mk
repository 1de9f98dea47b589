# RELEASE 1.4 STAGES
# Included at the end of the release 1.4 tree's Makefile, where a rule of the
# same target and prerequisites replaces the released one.
MEND_TOPS := kernite_pca kernite_pca_reduced

# SLICES
# The tops are placed, timed and streamed on their outline's 1.2 slice, whose
# folder in the tree links to build/spares. The views and GDS are named by
# that path, which no rule of this Makefile builds.
VIEWS_kernite_pca := $(addprefix ../spares/build/pca_slice/views/pca_slice,.lef _slow.lib _fast.lib _typical.lib)
VIEWS_kernite_pca_reduced := $(addprefix ../spares/build/pca_slice_reduced/views/pca_slice,.lef _slow.lib _fast.lib \
	_typical.lib)
GDS_kernite_pca := ../spares/build/pca_slice/final.gds
GDS_kernite_pca_reduced := ../spares/build/pca_slice_reduced/final.gds

# SPARE CELLS
# Clusters of release 1.2's make-up go in after the chains are stitched, by
# the derivative's script (doc/specification.rst, Release 2.0). The spare flops
# hold their sites as blockages until the clock tree is built, because the
# released stages stop on an unclocked register.
$(foreach top,$(MEND_TOPS),$(eval build/$(top)/global_place.stamp: l4/spare_cells.tcl))
$(foreach top,$(MEND_TOPS),$(eval build/$(top)/cts.stamp: l4/spare_cells.tcl))

build/%/global_place.odb: build/%/global_place.stamp
	$(call run_stage,global_place,$(OPENROAD) flow/lib/global_place.tcl)
	$(call run_stage,spare_cells,SPARES_STEP=place $(OPENROAD) l4/spare_cells.tcl)

build/%/cts.odb: build/%/cts.stamp
	$(call run_stage,cts,$(OPENROAD) flow/lib/cts.tcl)
	$(call run_stage,spare_flops,SPARES_STEP=flops $(OPENROAD) l4/spare_cells.tcl)

# GDS
# Streamed again only when the database, the script or the slice's layout
# changes in content. The released rule, which follows dates, is cancelled.
build/%/final.gds: build/%/final.odb scripts/stream_gds.sh $$(GDS_$$*)

build/%/gds.stamp: build/%/final.odb scripts/stream_gds.sh $$(GDS_$$*) FORCE
	$(update_stamp)

build/%/final.gds: build/%/gds.stamp
	LEVEL=$* scripts/stream_gds.sh > build/$*/gds.log 2>&1 || { tail -20 build/$*/gds.log; exit 1; }
