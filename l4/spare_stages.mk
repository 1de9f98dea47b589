# SPARE AND GDS STAGES
# Included by a tree's stage file after SPARE_LEVELS and GDS_SCRIPT are set.
# A rule of the same target and prerequisites replaces the released one.

# SPARE CELLS
# The spares go in after the chains are stitched and before detailed
# placement, so that the stitcher never meets a spare flop and the legalizer
# places the logic around them. A second session of the global placement
# stage places every cluster into the database that the first has saved. The
# spare flops only hold their sites there, because the released stages stop on
# any unclocked register. A second session of the clock tree stage creates
# them on those sites.
$(foreach level,$(SPARE_LEVELS),$(eval build/$(level)/global_place.stamp: l4/spare_cells.tcl))
$(foreach level,$(SPARE_LEVELS),$(eval build/$(level)/cts.stamp: l4/spare_cells.tcl))

build/%/global_place.odb: build/%/global_place.stamp
	$(call run_stage,global_place,$(OPENROAD) flow/lib/global_place.tcl)
	$(call run_stage,spare_cells,SPARES_STEP=place $(OPENROAD) l4/spare_cells.tcl)

build/%/cts.odb: build/%/cts.stamp
	$(call run_stage,cts,$(OPENROAD) flow/lib/cts.tcl)
	$(call run_stage,spare_flops,SPARES_STEP=flops $(OPENROAD) l4/spare_cells.tcl)

# GDS
# Streamed again only when the database, the script or the slice's layout
# changes in content. The released rule, which follows dates, is cancelled first.
build/%/final.gds: build/%/final.odb scripts/stream_gds.sh $$(GDS_$$*)

build/%/gds.stamp: build/%/final.odb $(GDS_SCRIPT) $$(GDS_$$*) FORCE
	$(update_stamp)

build/%/final.gds: build/%/gds.stamp
	LEVEL=$* $(GDS_SCRIPT) > build/$*/gds.log 2>&1 || { tail -20 build/$*/gds.log; exit 1; }
