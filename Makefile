THREADS ?= 12
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

LEVELS := pca_slice kernite_pca

# OUTLINES
# LEVEL_reduced is LEVEL in the outline that has given up the north strip. It
# reads LEVEL's own files and is laid out from the base build's netlist, pins,
# macros and scan chains.
REDUCED_LEVELS := $(addsuffix _reduced,$(LEVELS))
base_level = $(patsubst %_reduced,%,$(1))

# Abstract and timing views of a build: folder, design
view_files = $(addprefix build/$(1)/views/$(2), .lef _slow.lib _fast.lib _typical.lib)
SLICE_VIEWS := $(call view_files,pca_slice,pca_slice)
REDUCED_SLICE_VIEWS := $(call view_files,pca_slice_reduced,pca_slice)

# Each level's RTL is the file list of its design description, with the includes.
rtl_of = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_pca_slice := $(call rtl_of,designs/pca_slice.json) $(wildcard rtl/*.vh)
RTL_kernite_pca := $(call rtl_of,design.json) $(wildcard rtl/*.vh)
FLOW_LIB := flow/lib/kit.tcl flow/lib/config.tcl flow/lib/common.tcl
LEVEL_FILES = flow/$(call base_level,$*)/setup.tcl $(wildcard constraints/$(call base_level,$*)/flow.sdc)
CLOCK_FILES = $(LEVEL_FILES) flow/$(call base_level,$*)/clock.tcl

OPENROAD := openroad -no_init -threads $(THREADS) -exit

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE ci ci-flow check-floorplan check-floorplan-broken bumps signoff pictures \
	$(foreach level,$(LEVELS) $(REDUCED_LEVELS),synth-$(level) floorplan-$(level) power-$(level) \
	global-place-$(level) place-$(level) cts-$(level) groute-$(level) route-$(level) eco-$(level) final-$(level) \
	early-$(level) check-floorplan-$(level)) views views-reduced handoff handoff-reduced signoff-reduced

# CONTENT STAMPS
# The checkout is laid anew each session, so dates say nothing. Each stage has
# a stamp that holds the hash of its inputs and of the settings below, and is
# rewritten only when that hash changes.
STAMP_SETTINGS = THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)

define update_stamp
	@mkdir -p $(@D)
	@{ echo "$(STAMP_SETTINGS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# A stage runs in its own tool session, logs to build/LEVEL/STAGE.log and
# prints its run time there.
define run_stage
	@echo "$(1) $*"
	@start=$$(date +%s); \
	if LEVEL=$* $(2) > build/$*/$(1).log 2>&1; then \
		echo "elapsed $$(( $$(date +%s) - start )) s" >> build/$*/$(1).log; \
		grep -h "^$(1):\|^timing:\|^macros:\|^scan:\|^clock:\|^route:\|^gds:" build/$*/$(1).log || true; \
	else \
		tail -20 build/$*/$(1).log; exit 1; \
	fi
endef

# SYNTHESIS
build/%/synth.stamp: $$(RTL_$$*) flow/lib/synth.tcl flow/$$*/setup.tcl \
		$(FLOW_LIB) FORCE
	$(update_stamp)

build/%/synth.v: build/%/synth.stamp
	$(call run_stage,synth,yosys -c flow/lib/synth.tcl)

# The reduced outline starts from the base's signed-off netlist, which is
# copied and never synthesised again.
$(foreach level,$(LEVELS),$(eval build/$(level)_reduced/synth.v: build/$(level)/synth.v ; \
	@mkdir -p $$(@D) && cp $$< $$@ && echo "synth $(level)_reduced: copied from $$<"))

# FLOORPLAN, SCAN FLOPS AND TAPS
# The top reads the slice's abstract and timing views, the reduced outline also
# the base's final database, whose pins, macros and chains it keeps.
VIEWS_kernite_pca := $(SLICE_VIEWS)
VIEWS_kernite_pca_reduced := $(REDUCED_SLICE_VIEWS)
$(foreach level,$(LEVELS),$(eval BASE_$(level)_reduced := build/$(level)/final.odb flow/lib/outline.tcl))

build/%/floorplan.stamp: build/%/synth.v flow/lib/floorplan.tcl flow/lib/scan.tcl \
		flow/$$(call base_level,$$*)/floorplan.tcl $$(LEVEL_FILES) $(FLOW_LIB) $$(VIEWS_$$*) \
		$$(BASE_$$*) FORCE
	$(update_stamp)

build/%/floorplan.odb: build/%/floorplan.stamp
	$(call run_stage,floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

# POWER GRID
build/%/power.stamp: build/%/floorplan.odb flow/lib/power.tcl flow/$$(call base_level,$$*)/power.tcl \
		$$(LEVEL_FILES) $(FLOW_LIB) FORCE
	$(update_stamp)

build/%/power.odb: build/%/power.stamp
	$(call run_stage,power,$(OPENROAD) flow/lib/power.tcl)

# GLOBAL PLACEMENT AND SCAN STITCHING
build/%/global_place.stamp: build/%/power.odb flow/lib/global_place.tcl flow/lib/scan.tcl \
		$$(LEVEL_FILES) $(FLOW_LIB) $$(VIEWS_$$*) $$(BASE_$$*) FORCE
	$(update_stamp)

build/%/global_place.odb: build/%/global_place.stamp
	$(call run_stage,global_place,$(OPENROAD) flow/lib/global_place.tcl)

# REPAIR AND DETAILED PLACEMENT
build/%/place.stamp: build/%/global_place.odb flow/lib/place.tcl \
		$$(LEVEL_FILES) $(FLOW_LIB) $$(VIEWS_$$*) FORCE
	$(update_stamp)

build/%/place.odb: build/%/place.stamp
	$(call run_stage,place,$(OPENROAD) flow/lib/place.tcl)

# CLOCK TREE, HOLD AND SETUP REPAIR
build/%/cts.stamp: build/%/place.odb flow/lib/cts.tcl flow/lib/reports.tcl \
		flow/lib/clock_tree.tcl flow/lib/scan.tcl \
		$$(CLOCK_FILES) $(FLOW_LIB) $$(VIEWS_$$*) FORCE
	$(update_stamp)

build/%/cts.odb: build/%/cts.stamp
	$(call run_stage,cts,$(OPENROAD) flow/lib/cts.tcl)

# GLOBAL ROUTE WITH REPAIR, THEN DETAILED ROUTE
build/%/groute.stamp: build/%/cts.odb flow/lib/groute.tcl flow/lib/reports.tcl \
		$$(CLOCK_FILES) $(FLOW_LIB) $$(VIEWS_$$*) FORCE
	$(update_stamp)

build/%/groute.odb: build/%/groute.stamp
	$(call run_stage,groute,$(OPENROAD) flow/lib/groute.tcl)

build/%/route.stamp: build/%/groute.odb flow/lib/route.tcl flow/lib/reports.tcl \
		$$(CLOCK_FILES) $(FLOW_LIB) $$(VIEWS_$$*) FORCE
	$(update_stamp)

build/%/route.odb: build/%/route.stamp
	$(call run_stage,route,$(OPENROAD) flow/lib/route.tcl)

# ECO ON THE ROUTED DATABASE
# Hold repair on extracted parasitics, the level's own edits and the router's
# last markers, then routing of the touched nets.
ECO_FILES = $(CLOCK_FILES) flow/$(call base_level,$*)/eco.tcl $(ECO_LIBRARY_$(call base_level,$*))
ECO_LIBRARY_kernite_pca := flow/lib/route_buffers.tcl
ECO_LIBRARY_pca_slice := flow/lib/eco_setup.tcl

# The reduced outline's ECO ends with a closing pass (flow/lib/closing.tcl),
# which mends by rule what the reduced top of r17 failed at sign-off: port skew,
# clock slew at TT and data slew at SS. The base levels, signed off without it
# (r16), keep the ECO alone. A pass that fails leaves no eco.odb behind.
CLOSING_FILES = $(if $(filter %_reduced,$*),flow/lib/closing.tcl flow/lib/route_buffers.tcl \
	flow/lib/clock_tree.tcl)

build/%/eco.stamp: build/%/route.odb flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/reports.tcl \
		flow/lib/scan.tcl $$(ECO_FILES) $$(CLOSING_FILES) $(FLOW_LIB) $$(VIEWS_$$*) FORCE
	$(update_stamp)

build/%/eco.odb: build/%/eco.stamp
	$(call run_stage,eco,$(OPENROAD) flow/lib/eco.tcl)
	$(if $(CLOSING_FILES),@mv $@ build/$*/eco_before_closing.odb)
	$(if $(CLOSING_FILES),$(call run_stage,closing,CLOSING_STEP=find $(OPENROAD) flow/lib/closing.tcl))
	$(if $(CLOSING_FILES),$(call run_stage,closing_route,CLOSING_STEP=route $(OPENROAD) flow/lib/closing.tcl))

# FILL, FINAL DATABASE AND DEF
build/%/final.stamp: build/%/eco.odb flow/lib/final.tcl flow/lib/extract.tcl flow/lib/reports.tcl \
		$$(CLOCK_FILES) $(FLOW_LIB) FORCE
	$(update_stamp)

build/%/final.odb: build/%/final.stamp
	$(call run_stage,final,$(OPENROAD) flow/lib/final.tcl)

# The final stage writes the netlist and the extracted SPEF beside its database.
build/%/final.v build/%/final.spef: build/%/final.odb ;

# GDS
# The DEF is streamed with the platform's layer map, and the cells' layouts
# are merged in from the kit (and the slice's GDS at the top).
GDS_kernite_pca := build/pca_slice/final.gds
GDS_kernite_pca_reduced := build/pca_slice_reduced/final.gds

build/%/final.gds: build/%/final.odb scripts/stream_gds.sh $$(GDS_$$*)
	LEVEL=$* scripts/stream_gds.sh > build/$*/gds.log 2>&1 || { tail -20 build/$*/gds.log; exit 1; }

# BUMP SITES
# The top's feed points for the static drop analysis, written from its grid into
# a file that the sign-off configuration includes. The file is committed.
bumps: build/kernite_pca/power.odb scripts/bump_sources.tcl
	LEVEL=kernite_pca $(OPENROAD) scripts/bump_sources.tcl

# LAYOUT PICTURES
# A small PNG of each level's final database for the run records.
runs/%_final.png: build/%/final.odb scripts/dump_layout.tcl scripts/render_layout.py
	ODB=build/$*/final.odb OUT=build/$*/layout_boxes.txt $(OPENROAD) scripts/dump_layout.tcl > /dev/null
	klayout -zz -r scripts/render_layout.py -rd boxes=build/$*/layout_boxes.txt -rd out=$@ \
		-rd width=$(if $(filter kernite_pca%,$*),700,300)

pictures: $(foreach level,$(LEVELS),runs/$(level)_final.png)

# VIEWS
# The abstract and one timing model a corner, each from the routed level in a
# session of its own, on parasitics extracted there. Each outline has its own,
# and the top's are written on its slice's views.

define view_rules
build/$(1)/views.stamp: build/$(1)/final.odb flow/lib/views.tcl flow/lib/extract.tcl \
		constraints/$(2)/views.sdc flow/$(2)/setup.tcl $(FLOW_LIB) $$(VIEWS_$(1)) FORCE
	$$(update_stamp)

build/$(1)/views/$(2).lef: build/$(1)/views.stamp
	@mkdir -p $$(@D)
	LEVEL=$(1) VIEW=lef $$(OPENROAD) flow/lib/views.tcl > build/$(1)/views_lef.log 2>&1 \
		|| { tail -20 build/$(1)/views_lef.log; exit 1; }

build/$(1)/views/$(2)_%.lib: build/$(1)/views.stamp
	@mkdir -p $$(@D)
	LEVEL=$(1) VIEW=$$* $$(OPENROAD) flow/lib/views.tcl > build/$(1)/views_$$*.log 2>&1 \
		|| { tail -20 build/$(1)/views_$$*.log; exit 1; }
endef
$(foreach build,$(LEVELS) $(REDUCED_LEVELS),$(eval $(call view_rules,$(build),$(call base_level,$(build)))))

views: $(SLICE_VIEWS)
views-reduced: $(REDUCED_SLICE_VIEWS)

# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS, FF and TT, final netlist and SPEF of both levels of
# one outline. The kit has one set of extraction rules, so one SPEF serves every
# corner. The SDC of each mode is constraints/LEVEL/func.sdc and shift.sdc.
handoff_files = $(foreach level,$(LEVELS),build/$(level)$(1)/final.gds build/$(level)$(1)/final.v \
	build/$(level)$(1)/final.spef $(call view_files,$(level)$(1),$(level)))

handoff: $(call handoff_files,)
handoff-reduced: $(call handoff_files,_reduced)

# STAGE TARGETS
STAGE_LEVELS := $(LEVELS) $(REDUCED_LEVELS)
$(foreach level,$(STAGE_LEVELS),$(eval synth-$(level): build/$(level)/synth.v))
$(foreach level,$(STAGE_LEVELS),$(eval floorplan-$(level): build/$(level)/floorplan.odb))
$(foreach level,$(STAGE_LEVELS),$(eval power-$(level): build/$(level)/power.odb))
$(foreach level,$(STAGE_LEVELS),$(eval global-place-$(level): build/$(level)/global_place.odb))
$(foreach level,$(STAGE_LEVELS),$(eval place-$(level): build/$(level)/place.odb))
$(foreach level,$(STAGE_LEVELS),$(eval cts-$(level): build/$(level)/cts.odb))
$(foreach level,$(STAGE_LEVELS),$(eval groute-$(level): build/$(level)/groute.odb))
$(foreach level,$(STAGE_LEVELS),$(eval route-$(level): build/$(level)/route.odb))
$(foreach level,$(STAGE_LEVELS),$(eval eco-$(level): build/$(level)/eco.odb))
$(foreach level,$(STAGE_LEVELS),$(eval final-$(level): build/$(level)/final.odb build/$(level)/final.gds))

# EARLY SIGN-OFF
# Constraints and taps of each level on its placed database.
$(foreach level,$(STAGE_LEVELS),$(eval early-$(level): build/$(level)/place.odb ; \
	signoff run signoff/$(level).toml --early build/$(level)/place.odb))

# FLOORPLAN AND SCAN TARGETS
CHECK_FLOORPLAN = LEVEL=$(1) DB=$(2) $(OPENROAD) scripts/check_floorplan.tcl

$(foreach level,$(STAGE_LEVELS),$(eval check-floorplan-$(level): build/$(level)/place.odb ; \
	$$(call CHECK_FLOORPLAN,$(level),build/$(level)/place.odb)))

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level)) check-floorplan-broken

# The check must be seen to fail: one bank of a copy of the placed slice is
# moved into the north strip, and the check has to reject that copy for it.
build/pca_slice/broken.stamp: build/pca_slice/global_place.odb flow/lib/broken_copy.tcl \
		$(FLOW_LIB) FORCE
	$(update_stamp)

build/pca_slice/broken.odb: build/pca_slice/broken.stamp
	LEVEL=pca_slice $(OPENROAD) flow/lib/broken_copy.tcl > build/pca_slice/broken.log 2>&1 \
		|| { tail -20 build/pca_slice/broken.log; exit 1; }

check-floorplan-broken: build/pca_slice/broken.odb
	@if $(call CHECK_FLOORPLAN,pca_slice,build/pca_slice/broken.odb) \
		> build/pca_slice/check_broken.log 2>&1; then \
		echo "check_floorplan passed a slice with a bank in the north strip"; exit 1; \
	elif grep "FAIL.*north strip\|FAIL  no instance above" build/pca_slice/check_broken.log; then \
		echo "check_floorplan rejected the broken copy, as it must"; \
	else \
		echo "check_floorplan failed on the broken copy for another reason"; \
		tail -20 build/pca_slice/check_broken.log; exit 1; \
	fi

# FULL SIGN-OFF
# Every level to GDS, the sign-off command on each level in both modes, then the
# project's own checks. A level's sign-off starts as soon as its own final
# database and GDS exist, so the slice's runs beside the top's flow (make -j 2
# inside the target). A verdict other than PASS is reported, and the target
# fails at the end if any step failed.
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--record adds each run's figures to runs/signoff.csv. A release
# is a second run, SIGNOFF_FLAGS=--release, which applies the release bars
# (nothing may be open) and compares the figures with that record; the sign-off
# command refuses both flags in one run.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVEL_JOBS_pca_slice ?= 4
SIGNOFF_LEVEL_JOBS_pca_slice_reduced ?= 4

# signoff-run-LEVEL: the sign-off command on one build; its last line is the verdict.
define signoff_level_rule
.PHONY: signoff-run-$(1)
signoff-run-$(1): $(2)
	@signoff run signoff/$(1).toml -j $$(or $$(SIGNOFF_LEVEL_JOBS_$(1)),$$(SIGNOFF_JOBS)) \
		$$(SIGNOFF_FLAGS) > build/signoff_$(1).log 2>&1 || true
	@echo "$(1): $$$$(tail -1 build/signoff_$(1).log)"
endef
$(eval $(call signoff_level_rule,pca_slice,final-pca_slice))
$(eval $(call signoff_level_rule,kernite_pca,views final-kernite_pca signoff-run-pca_slice))
$(eval $(call signoff_level_rule,pca_slice_reduced,final-pca_slice_reduced))
$(eval $(call signoff_level_rule,kernite_pca_reduced,views-reduced final-kernite_pca_reduced \
	signoff-run-pca_slice_reduced))

# The verdicts of a list of builds: fails unless each log ends in SIGNOFF PASS.
define signoff_verdicts
	@status=0; \
	for level in $(1); do \
		tail -1 build/signoff_$$level.log 2>/dev/null | grep -q "^SIGNOFF PASS" \
			|| { echo "$$level: not signed off"; status=1; }; \
	done; \
	exit $$status
endef

signoff:
	@$(MAKE) --no-print-directory -j 2 $(addprefix signoff-run-,$(LEVELS)); \
	status=0; \
	$(MAKE) --no-print-directory signoff-verdicts-base || status=1; \
	$(MAKE) --no-print-directory checks checks-broken || status=1; \
	exit $$status

.PHONY: signoff-verdicts-base signoff-verdicts-reduced
signoff-verdicts-base:
	$(call signoff_verdicts,$(LEVELS))
signoff-verdicts-reduced:
	$(call signoff_verdicts,$(REDUCED_LEVELS))

# The reduced outline of every level, from the base's signed-off builds, its
# sign-off and the project's checks on it.
signoff-reduced:
	@$(MAKE) --no-print-directory -j 2 $(addprefix signoff-run-,$(REDUCED_LEVELS)); \
	status=0; \
	$(MAKE) --no-print-directory signoff-verdicts-reduced || status=1; \
	$(MAKE) --no-print-directory checks OUTLINE=reduced || status=1; \
	exit $$status

include scripts/checks.mk
include eco/eco.mk
-include spares/spares.mk
-include metal/metal.mk
-include l4/l4.mk
-include mend/mend.mk

# CI
# Synthesis through global placement of the slice, which stops on an
# unconstrained endpoint, an SDC name that matches nothing, an illegal macro or
# an open supply pin, then the floorplan and scan check on that placement.
ci-flow: build/pca_slice/global_place.odb
	$(call CHECK_FLOORPLAN,pca_slice,build/pca_slice/global_place.odb)

# Every CI step: function checks of both levels, the flow above, the broken-copy
# check and the early sign-off of both levels.
ci:
	scripts/run_ci.sh
