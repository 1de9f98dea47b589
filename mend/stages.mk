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

# SPARES AND GDS
# Clusters of release 1.2's make-up go in after the chains are stitched, by
# the derivative's script (doc/specification.rst, Release 2.0, Spares), and
# the GDS is streamed by the released script when its inputs change in content.
SPARE_LEVELS := $(MEND_TOPS)
GDS_SCRIPT := scripts/stream_gds.sh
include l4/spare_stages.mk

# REDUCED TOP
# Its pins, macros and chains come from the base's placed database
# (mend/release_1_4_flow.patch, flow/lib/outline.tcl).
BASE_kernite_pca_reduced := build/kernite_pca/place.odb flow/lib/outline.tcl

# Its cells then take the base's global placement, in a third session of the
# stage (flow/lib/base_placement.tcl).
build/kernite_pca_reduced/global_place.stamp: build/kernite_pca/global_place.odb flow/lib/base_placement.tcl

build/kernite_pca_reduced/global_place.odb: build/%/global_place.odb: build/%/global_place.stamp
	$(call run_stage,global_place,$(OPENROAD) flow/lib/global_place.tcl)
	$(call run_stage,spare_cells,SPARES_STEP=place $(OPENROAD) l4/spare_cells.tcl)
	$(call run_stage,base_placement,$(OPENROAD) flow/lib/base_placement.tcl)

# ECO AND CLOSING PASS OF THE REDUCED TOP
# Two stages, so that a change to the closing pass (flow/lib/closing.tcl,
# changed in mend/release_1_4_flow.patch) starts from the ECO's database,
# eco_before_closing.odb, rather than running the ECO again.
build/kernite_pca_reduced/eco_before_closing.stamp: build/%/eco_before_closing.stamp: build/%/route.odb \
		flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/reports.tcl flow/lib/scan.tcl $$(ECO_FILES) $(FLOW_LIB) \
		$$(VIEWS_$$*) FORCE
	$(update_stamp)

build/kernite_pca_reduced/eco_before_closing.odb: build/%/eco_before_closing.odb: build/%/eco_before_closing.stamp
	$(call run_stage,eco,$(OPENROAD) flow/lib/eco.tcl)
	@mv build/$*/eco.odb $@

build/kernite_pca_reduced/eco.stamp: build/%/eco.stamp: build/%/eco_before_closing.odb $$(CLOSING_FILES) \
		$(FLOW_LIB) $$(VIEWS_$$*) FORCE
	$(update_stamp)

build/kernite_pca_reduced/eco.odb: build/%/eco.odb: build/%/eco.stamp
	$(call run_stage,closing,CLOSING_STEP=find $(OPENROAD) flow/lib/closing.tcl)
	$(call run_stage,closing_route,CLOSING_STEP=route $(OPENROAD) flow/lib/closing.tcl)

# SETUP SWAPS
# Threshold swaps for setup, found on the ECO's extracted wires by
# flow/lib/setup_swap.tcl and applied by the final stage
# (mend/release_1_4_flow.patch).
build/%/setup_swap.stamp: build/%/eco.odb flow/lib/setup_swap.tcl flow/lib/extract.tcl flow/lib/reports.tcl \
		$$(CLOCK_FILES) $(FLOW_LIB) $$(VIEWS_$$*) FORCE
	$(update_stamp)

build/%/setup_swaps.tcl: build/%/setup_swap.stamp
	$(call run_stage,setup_swap,$(OPENROAD) flow/lib/setup_swap.tcl)

$(foreach top,$(MEND_TOPS),$(eval build/$(top)/final.stamp: build/$(top)/setup_swaps.tcl))
