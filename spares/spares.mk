# RELEASE 1.2 SPARE CELLS
# Spares go into every level of both outlines in a tree of its own,
# build/spares: a copy of release 1.1's patched checkout, whose level folders
# are real folders holding copies of their start databases. Nothing of
# releases 1.0 and 1.1 is written. The slices come first; each top then reads
# its own outline's 1.2 slice views and GDS from the tree.
SPARES_DIR := build/spares
SPARES_LEVELS := pca_slice pca_slice_reduced kernite_pca kernite_pca_reduced
SPARES_SLICES := pca_slice pca_slice_reduced
SPARES_TOPS := kernite_pca kernite_pca_reduced
SPARES_FILES := $(sort $(wildcard spares/*.tcl spares/*.py spares/*.sh))
# Pinned so that two levels run side by side and every route repeats exactly
SPARES_THREADS := 7
SPARES_MEND_ROUNDS := 0 1 2 3 4 5 6 7 8
SPARES_OPENROAD := openroad -no_init -threads $(SPARES_THREADS) -exit

SPARES_START_pca_slice := build/pca_slice/final
SPARES_START_pca_slice_reduced := build/pca_slice_reduced/final
SPARES_START_kernite_pca := build/eco/build/kernite_pca/final
SPARES_START_kernite_pca_reduced := build/eco/build/kernite_pca_reduced/final
SPARES_SLICE_kernite_pca := pca_slice
SPARES_SLICE_kernite_pca_reduced := pca_slice_reduced
SPARES_OUTLINE_pca_slice := base
SPARES_OUTLINE_kernite_pca := base
SPARES_OUTLINE_pca_slice_reduced := reduced
SPARES_OUTLINE_kernite_pca_reduced := reduced

.PHONY: spares spares-copy spares-rehearsal spares-tops spares-signoff spares-release spares-checks spares-report spares-views \
	spares-slack spares-power spares-stamps spares-handoff $(addprefix spares-,$(SPARES_LEVELS)) \
	$(addprefix spares-signoff-,$(SPARES_LEVELS))

# TREE
# Release 1.1's patched copy, with this folder's scripts, and links from its
# sign-off folders to the 1.2 runs, which the project's checks read.
$(SPARES_DIR)/copied: $(ECO_DIR)/copied $(SPARES_FILES)
	@rm -rf $(addprefix $(SPARES_DIR)/,$(ECO_COPIED) spares)
	@mkdir -p $(SPARES_DIR)/build/signoff
	@cp -r $(addprefix $(ECO_DIR)/,$(ECO_COPIED)) spares $(SPARES_DIR)/
	@for level in $(SPARES_LEVELS); do \
		ln -sfn ../../../signoff/$${level}_spares $(SPARES_DIR)/build/signoff/$$level; \
	done
	@touch $@
	@echo "spares: tree in $(SPARES_DIR)"

spares-copy: $(SPARES_DIR)/copied

# LEVELS
# start.odb and start.spef are copies of the level's start, never links. The
# sessions run in the tree, one after another (spares/sessions.sh).
define spares_rules
$(SPARES_DIR)/build/$(1)/start.odb: $(SPARES_START_$(1)).odb $(SPARES_START_$(1)).spef
	@mkdir -p $$(@D)
	@cp $(SPARES_START_$(1)).spef $(SPARES_DIR)/build/$(1)/start.spef
	@cp $(SPARES_START_$(1)).odb $$@

# private: the start's own stamps, remade on the way, keep their settings.
$(SPARES_DIR)/build/$(1)/spares.stamp: private STAMP_SETTINGS = SPARES_THREADS=$(SPARES_THREADS) FLOW_HOME=$(FLOW_HOME)
$(SPARES_DIR)/build/$(1)/spares.stamp: $(SPARES_DIR)/build/$(1)/start.odb spares/spares.tcl spares/sessions.sh $(FLOW_LIB) \
		flow/lib/extract.tcl flow/lib/reports.tcl flow/$(call base_level,$(1))/setup.tcl \
		flow/$(call base_level,$(1))/clock.tcl $(SPARES_VIEWS_$(1)) FORCE
	$$(update_stamp)

# The tree is order-only: it is copied again whenever the checkout changes,
# and the stamp holds the content that the sessions read.
$(SPARES_DIR)/build/$(1)/final.odb: $(SPARES_DIR)/build/$(1)/spares.stamp | $(SPARES_DIR)/copied
	@echo "spares $(1)"
	@SPARES_THREADS=$(SPARES_THREADS) SPARES_MEND_ROUNDS="$(SPARES_MEND_ROUNDS)" spares/sessions.sh $(SPARES_DIR) $(1) place

$(SPARES_DIR)/build/$(1)/final.gds: $(SPARES_DIR)/build/$(1)/final.odb $(SPARES_GDS_$(1))
	@cd $(SPARES_DIR) && LEVEL=$(1) scripts/stream_gds.sh > build/$(1)/gds.log 2>&1 \
		|| { tail -20 build/$(1)/gds.log; exit 1; }

spares-$(1): $(SPARES_DIR)/build/$(1)/final.gds
endef

# The slices' views, each in a session of its own, by the released view
# script in the tree; the tops are placed and timed on them.
define spares_view_rules
$(SPARES_DIR)/build/$(1)/views/pca_slice.lef: $(SPARES_DIR)/build/$(1)/final.odb
	@mkdir -p $$(@D)
	@cd $(SPARES_DIR) && LEVEL=$(1) VIEW=lef $$(SPARES_OPENROAD) flow/lib/views.tcl > build/$(1)/views_lef.log 2>&1 \
		|| { tail -20 build/$(1)/views_lef.log; exit 1; }

$(SPARES_DIR)/build/$(1)/views/pca_slice_%.lib: $(SPARES_DIR)/build/$(1)/final.odb
	@mkdir -p $$(@D)
	@cd $(SPARES_DIR) && LEVEL=$(1) VIEW=$$* $$(SPARES_OPENROAD) flow/lib/views.tcl > build/$(1)/views_$$*.log 2>&1 \
		|| { tail -20 build/$(1)/views_$$*.log; exit 1; }
endef

$(foreach slice,$(SPARES_SLICES),$(eval SPARES_SLICE_VIEWS_$(slice) := $(addprefix $(SPARES_DIR)/build/$(slice)/views/pca_slice,\
	.lef _slow.lib _fast.lib _typical.lib)))
$(foreach top,$(SPARES_TOPS),$(eval SPARES_VIEWS_$(top) := $(SPARES_SLICE_VIEWS_$(SPARES_SLICE_$(top)))))
$(foreach top,$(SPARES_TOPS),$(eval SPARES_GDS_$(top) := $(SPARES_DIR)/build/$(SPARES_SLICE_$(top))/final.gds))
$(foreach level,$(SPARES_LEVELS),$(eval $(call spares_rules,$(level))))
$(foreach slice,$(SPARES_SLICES),$(eval $(call spares_view_rules,$(slice))))

spares-views: $(foreach slice,$(SPARES_SLICES),$(SPARES_SLICE_VIEWS_$(slice)))

# SIGN-OFF
define spares_signoff_rule
spares-signoff-$(1): spares-$(1) $(SPARES_VIEWS_$(1))
	@signoff run signoff/$(1)_spares.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) > build/signoff_$(1)_spares.log 2>&1; \
		echo "$(1)_spares: $$$$(tail -1 build/signoff_$(1)_spares.log)"; \
		tail -1 build/signoff_$(1)_spares.log | grep -q "^SIGNOFF PASS"
endef
$(foreach level,$(SPARES_LEVELS),$(eval $(call spares_signoff_rule,$(level))))

# A top's sign-off reads its slice's run, so the slices are judged first.
spares-signoff:
	@$(MAKE) --no-print-directory -j 2 $(addprefix spares-signoff-,$(SPARES_SLICES))
	@$(MAKE) --no-print-directory -j 2 $(addprefix spares-signoff-,$(SPARES_TOPS))

# The release bars on all four, after runs with --record
spares-release:
	@$(MAKE) --no-print-directory spares-signoff SIGNOFF_FLAGS=--release

# PROJECT CHECKS
# The released checks, run in the tree on the 1.2 databases and sign-off runs
spares-checks:
	@status=0; \
	for outline in base reduced; do \
		echo "checks, $$outline outline, release 1.2"; \
		$(MAKE) --no-print-directory -C $(SPARES_DIR) checks OUTLINE=$$outline || status=1; \
	done; \
	exit $$status

# SPARE LISTS, REACH AND READINESS
# The readiness check must be seen to fail: a copy of the base slice has one
# spare input moved from its tie net to a functional net.
spares-report:
	@status=0; \
	for level in $(SPARES_LEVELS); do \
		LEVEL=$$level DB=$(SPARES_DIR)/build/$$level/final.odb OUT=$(SPARES_DIR)/build/$$level \
			$(SPARES_OPENROAD) spares/spare_report.tcl > $(SPARES_DIR)/build/$$level/spare_report.log 2>&1 || status=1; \
		grep -E "^(reach|spare_readiness):|^beyond: [0-9]|FAIL" $(SPARES_DIR)/build/$$level/spare_report.log; \
	done; \
	mkdir -p $(SPARES_DIR)/readiness_broken; \
	DB=$(SPARES_DIR)/build/pca_slice/final.odb OUT_DB=$(SPARES_DIR)/readiness_broken/pca_slice.odb \
		$(SPARES_OPENROAD) spares/readiness_broken.tcl > $(SPARES_DIR)/readiness_broken/copy.log 2>&1 || status=1; \
	if LEVEL=pca_slice DB=$(SPARES_DIR)/readiness_broken/pca_slice.odb OUT=$(SPARES_DIR)/readiness_broken \
		$(SPARES_OPENROAD) spares/spare_report.tcl > $(SPARES_DIR)/readiness_broken/spare_report.log 2>&1; then \
		echo "spares-report: the readiness check passed a copy with a spare input on a functional net"; status=1; \
	else \
		grep "^FAIL" $(SPARES_DIR)/readiness_broken/spare_report.log | head -3; \
		echo "spares-report: the readiness check rejected a copy with a spare input on a functional net, as it must"; \
	fi; \
	exit $$status

# ENDPOINT SLACK AGAINST THE START
# Every endpoint of each level at SS and FF in both modes, from the 1.2 sign-off
# runs against the start's (release 1.0's slices, release 1.1's tops). A top is
# timed on its own slice's views, as sign-off times it.
SPARES_START_RUN_pca_slice := pca_slice
SPARES_START_RUN_pca_slice_reduced := pca_slice_reduced
SPARES_START_RUN_kernite_pca := kernite_pca_eco
SPARES_START_RUN_kernite_pca_reduced := kernite_pca_reduced_eco
SPARES_START_SLICE_kernite_pca := build/pca_slice/views
SPARES_START_SLICE_kernite_pca_reduced := build/pca_slice_reduced/views

spares-slack:
	@mkdir -p $(SPARES_DIR)/slack
	@status=0; \
	for level in $(SPARES_LEVELS); do \
		case $$level in pca_slice) start=pca_slice; slice=;; pca_slice_reduced) start=pca_slice_reduced; slice=;; \
			kernite_pca) start=kernite_pca_eco; slice=pca_slice;; kernite_pca_reduced) start=kernite_pca_reduced_eco; slice=pca_slice_reduced;; esac; \
		for pair in slow:SS fast:FF; do \
			corner=$${pair%:*}; extraction=$${pair#*:}; \
			for mode in func shift; do \
				for side in start new; do \
					if [ $$side = start ]; then run=build/signoff/$$start; views=build/$$slice/views; \
					else run=build/signoff/$${level}_spares; views=$(SPARES_DIR)/build/$$slice/views; fi; \
					LEVEL=$$level CORNER=$$corner MODE=$$mode NETLIST=$$run/layout/final.v SPEF=$$run/parasitics/$$extraction.spef \
						SLICE_LIB=$${slice:+$$views/pca_slice_$$corner.lib} OUT=$(SPARES_DIR)/slack/$$level-$$corner-$$mode-$$side.tsv \
						sta -no_init -exit spares/endpoint_slack.tcl > $(SPARES_DIR)/slack/$$level-$$corner-$$mode-$$side.log 2>&1 \
						|| { tail -5 $(SPARES_DIR)/slack/$$level-$$corner-$$mode-$$side.log; status=1; }; \
				done; \
				python3 spares/compare_slack.py $(SPARES_DIR)/slack/$$level-$$corner-$$mode-start.tsv \
					$(SPARES_DIR)/slack/$$level-$$corner-$$mode-new.tsv \
					> $(SPARES_DIR)/slack/$$level-$$corner-$$mode.txt 2>&1 || status=1; \
				grep "^endpoint_slack:" $(SPARES_DIR)/slack/$$level-$$corner-$$mode.txt || tail -3 $(SPARES_DIR)/slack/$$level-$$corner-$$mode.txt; \
			done; \
		done; \
	done; \
	exit $$status

# POWER AT TT AGAINST THE START
spares-power:
	@python3 spares/compare_power.py \
		pca_slice=build/signoff/pca_slice/report.json,build/signoff/pca_slice_spares/report.json \
		pca_slice_reduced=build/signoff/pca_slice_reduced/report.json,build/signoff/pca_slice_reduced_spares/report.json \
		kernite_pca=build/signoff/kernite_pca_eco/report.json,build/signoff/kernite_pca_spares/report.json \
		kernite_pca_reduced=build/signoff/kernite_pca_reduced_eco/report.json,build/signoff/kernite_pca_reduced_spares/report.json

# HAND-OFF VIEWS
# The tops' LEF and Liberty views, each in a session of its own on the 1.2
# slices' views, then every level's views against the release that it starts
# from: the slices against release 1.0's, the tops against release 1.1's.
spares-handoff: spares-views $(foreach level,$(SPARES_LEVELS),$(SPARES_DIR)/build/$(level)/final.gds)
	@for level in $(SPARES_TOPS); do \
		mkdir -p $(SPARES_DIR)/build/$$level/views; \
		for view in lef slow fast typical; do \
			( cd $(SPARES_DIR) && LEVEL=$$level VIEW=$$view $(SPARES_OPENROAD) flow/lib/views.tcl \
				> build/$$level/views_$$view.log 2>&1 ) \
				|| { tail -20 $(SPARES_DIR)/build/$$level/views_$$view.log; exit 1; }; \
		done; \
	done
	@status=0; \
	for level in $(SPARES_LEVELS); do \
		case $$level in pca_slice*) name=pca_slice; from=build/$$level/views;; \
			*) name=kernite_pca; from=build/eco/build/$$level/views;; esac; \
		echo "views of $$level"; \
		python3 spares/compare_views.py --name $$name --old $$from --new $(SPARES_DIR)/build/$$level/views \
			|| status=1; \
	done; \
	exit $$status

# RELEASES 1.0 AND 1.1 UNCHANGED
spares-stamps:
	@spares/release_stamps.sh

# REHEARSAL OF A METAL-ONLY CHANGE
# On a copy of the base slice's 1.2 database in a tree of its own: one net is
# routed through a spare BUFx4 (spares/rehearsal.tcl), and the result is
# judged by a scratch sign-off configuration that keeps the base layers. It
# is not a release.
REHEARSAL_DIR := build/rehearsal

spares-rehearsal: $(SPARES_DIR)/build/pca_slice/final.gds
	@rm -rf $(REHEARSAL_DIR) && mkdir -p $(REHEARSAL_DIR)/build/pca_slice
	@cp -r $(addprefix $(SPARES_DIR)/,$(ECO_COPIED) spares) $(REHEARSAL_DIR)/
	@cp $(SPARES_DIR)/build/pca_slice/final.odb $(REHEARSAL_DIR)/build/pca_slice/start.odb
	@cp $(SPARES_DIR)/build/pca_slice/final.spef $(REHEARSAL_DIR)/build/pca_slice/start.spef
	@SPARES_THREADS=$(SPARES_THREADS) SPARES_MEND_ROUNDS="$(SPARES_MEND_ROUNDS)" \
		spares/sessions.sh $(REHEARSAL_DIR) pca_slice edit
	@cd $(REHEARSAL_DIR) && LEVEL=pca_slice scripts/stream_gds.sh > build/pca_slice/gds.log 2>&1 \
		|| { tail -20 build/pca_slice/gds.log; exit 1; }
	@signoff run spares/pca_slice_rehearsal.toml -j $(SIGNOFF_JOBS) > build/signoff_pca_slice_rehearsal.log 2>&1; \
		echo "pca_slice_rehearsal: $$(tail -1 build/signoff_pca_slice_rehearsal.log)"; \
		tail -1 build/signoff_pca_slice_rehearsal.log | grep -q "^SIGNOFF PASS"

# THE WHOLE RELEASE
# The start databases where they are missing, the spares of both slices side
# by side with their GDS and views, then both tops one after the other (a top's check
# sessions are its largest) beside the slices' sign-off, the tops' sign-off,
# and the checks, reports and stamps.
spares-tops:
	@$(MAKE) --no-print-directory spares-kernite_pca
	@$(MAKE) --no-print-directory spares-kernite_pca_reduced

spares:
	@$(MAKE) --no-print-directory $(foreach level,$(SPARES_SLICES),build/$(level)/final.odb build/$(level)/final.spef) \
		eco-kernite_pca eco-kernite_pca_reduced
	@$(MAKE) --no-print-directory -j 2 $(foreach slice,$(SPARES_SLICES),$(SPARES_DIR)/build/$(slice)/final.gds)
	@$(MAKE) --no-print-directory -j 2 spares-views
	@$(MAKE) --no-print-directory -j 3 spares-tops $(addprefix spares-signoff-,$(SPARES_SLICES)) SIGNOFF_JOBS=4
	@$(MAKE) --no-print-directory -j 2 $(addprefix spares-signoff-,$(SPARES_TOPS)) SIGNOFF_JOBS=6; \
	status=0; \
	for level in $(SPARES_LEVELS); do \
		tail -1 build/signoff_$${level}_spares.log | grep -q "^SIGNOFF PASS" \
			|| { echo "$${level}_spares: not signed off"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory spares-checks || status=1; \
	$(MAKE) --no-print-directory spares-report || status=1; \
	$(MAKE) --no-print-directory spares-slack || status=1; \
	$(MAKE) --no-print-directory spares-power || status=1; \
	$(MAKE) --no-print-directory spares-handoff || status=1; \
	$(MAKE) --no-print-directory spares-stamps || status=1; \
	exit $$status

# PICTURE
# The base slice's clusters and tie wires for the run record
runs/pca_slice_spares.png: $(SPARES_DIR)/build/pca_slice/final.odb spares/spares_picture.tcl eco/eco_picture.py
	ODB=$< OUT=$(SPARES_DIR)/build/pca_slice/spares_boxes.txt $(SPARES_OPENROAD) spares/spares_picture.tcl > /dev/null
	klayout -zz -r eco/eco_picture.py -rd boxes=$(SPARES_DIR)/build/pca_slice/spares_boxes.txt -rd out=$@ -rd width=600
