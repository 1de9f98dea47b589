# RELEASE 1.3 CONFIGURATION-REFUSED FLAG, IN METAL ONLY
# Both 1.2 tops are changed on their spare cells in a tree of their own,
# build/metal: a copy of release 1.1's patched checkout with the 1.3 patches,
# whose top folders are real folders holding copies of their 1.2 databases.
# The slices are release 1.2's, read through links and never written.
METAL_DIR := build/metal
METAL_TOPS := kernite_pca kernite_pca_reduced
METAL_PATCHES := metal/release_1_3_rtl.patch metal/release_1_3_bench.patch
METAL_FILES := $(sort $(wildcard metal/*.tcl metal/*.py metal/*.sh) $(METAL_PATCHES) metal/design.json)
# Pinned so that both tops run side by side and every route repeats exactly
METAL_THREADS := 7
METAL_MEND_ROUNDS := 0 1 2 3 4 5 6 7 8
METAL_OPENROAD := openroad -no_init -threads $(METAL_THREADS) -exit
METAL_SLICE_kernite_pca := pca_slice
METAL_SLICE_kernite_pca_reduced := pca_slice_reduced
METAL_OUTLINE_kernite_pca := base
METAL_OUTLINE_kernite_pca_reduced := reduced
METAL_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: metal metal-copy metal-plan metal-tops metal-signoff metal-release metal-checks metal-report metal-slack \
	metal-clocks metal-handoff metal-stamps metal-cases-on-1.2 $(addprefix metal-,$(METAL_TOPS)) \
	$(addprefix metal-signoff-,$(METAL_TOPS))

# TREE
# Release 1.1's patched copy with the 1.3 patches, its cases generated there,
# and links to the 1.2 slices and to the 1.3 sign-off runs, which the
# project's checks read.
$(METAL_DIR)/copied: $(ECO_DIR)/copied $(METAL_FILES) $(SPARES_FILES)
	@rm -rf $(addprefix $(METAL_DIR)/,$(ECO_COPIED) spares metal)
	@mkdir -p $(METAL_DIR)/build/signoff
	@cp -r $(addprefix $(ECO_DIR)/,$(ECO_COPIED)) spares metal $(METAL_DIR)/
	@for patch in $(METAL_PATCHES); do patch -s -d $(METAL_DIR) -p1 < $$patch || exit 1; done
	@cd $(METAL_DIR) && python3 tests/cases/generate.py > /dev/null
	@for slice in pca_slice pca_slice_reduced; do \
		ln -sfn ../../spares/build/$$slice $(METAL_DIR)/build/$$slice; \
		ln -sfn ../../../signoff/$${slice}_spares $(METAL_DIR)/build/signoff/$$slice; \
	done
	@for top in $(METAL_TOPS); do \
		ln -sfn ../../../signoff/$${top}_metal $(METAL_DIR)/build/signoff/$$top; \
	done
	@touch $@
	@echo "metal: tree in $(METAL_DIR)"

metal-copy: $(METAL_DIR)/copied

# The patched top is synthesised in the tree by the released flow, for equiv.
$(METAL_DIR)/build/kernite_pca/synth.v: $(METAL_DIR)/copied
	@$(MAKE) --no-print-directory -C $(METAL_DIR) build/kernite_pca/synth.v

# TOPS
# start.odb and start.spef are copies of the 1.2 top. The plan reads its
# netlist, the spare list and the instance centres.
define metal_rules
$(METAL_DIR)/build/$(1)/start.odb: build/spares/build/$(1)/final.odb build/spares/build/$(1)/final.spef
	@mkdir -p $$(@D)
	@cp build/spares/build/$(1)/final.spef $(METAL_DIR)/build/$(1)/start.spef
	@cp build/spares/build/$(1)/final.odb $$@

$(METAL_DIR)/build/$(1)/locations.txt: $(METAL_DIR)/build/$(1)/start.odb metal/locations.tcl
	@DB=$$< OUT=$$@.tmp $$(METAL_OPENROAD) metal/locations.tcl > $$(@D)/locations.log 2>&1 \
		|| { tail -5 $$(@D)/locations.log; exit 1; }
	@mv $$@.tmp $$@

$(METAL_DIR)/build/$(1)/plan.tcl: $(METAL_DIR)/build/$(1)/locations.txt metal/plan.py build/spares/build/$(1)/final.v \
		build/spares/build/$(1)/spares.csv
	python3 metal/plan.py --netlist build/spares/build/$(1)/final.v --locations $$< \
		--spares build/spares/build/$(1)/spares.csv --liberty $(METAL_LIBERTY) --plan $$@.tmp \
		--report $(METAL_DIR)/build/$(1)/plan.txt > /dev/null || { cat $(METAL_DIR)/build/$(1)/plan.txt; exit 1; }
	@mv $$@.tmp $$@
	@tail -1 $(METAL_DIR)/build/$(1)/plan.txt

# private: the start's own stamps, remade on the way, keep their settings.
$(METAL_DIR)/build/$(1)/metal.stamp: private STAMP_SETTINGS = METAL_THREADS=$(METAL_THREADS) FLOW_HOME=$(FLOW_HOME)
$(METAL_DIR)/build/$(1)/metal.stamp: $(METAL_DIR)/build/$(1)/start.odb $(METAL_DIR)/build/$(1)/plan.tcl metal/edit.tcl \
		metal/sessions.sh spares/spares.tcl $(FLOW_LIB) flow/lib/extract.tcl flow/lib/reports.tcl \
		flow/kernite_pca/setup.tcl flow/kernite_pca/clock.tcl FORCE
	$$(update_stamp)

# The tree is order-only: it is copied again whenever the checkout changes,
# and the stamp holds the content that the sessions read.
$(METAL_DIR)/build/$(1)/final.odb: $(METAL_DIR)/build/$(1)/metal.stamp | $(METAL_DIR)/copied
	@echo "metal $(1)"
	@SPARES_THREADS=$(METAL_THREADS) SPARES_MEND_ROUNDS="$(METAL_MEND_ROUNDS)" metal/sessions.sh $(METAL_DIR) $(1)

$(METAL_DIR)/build/$(1)/final.gds: $(METAL_DIR)/build/$(1)/final.odb build/spares/build/$(METAL_SLICE_$(1))/final.gds
	@cd $(METAL_DIR) && LEVEL=$(1) scripts/stream_gds.sh > build/$(1)/gds.log 2>&1 \
		|| { tail -20 build/$(1)/gds.log; exit 1; }

metal-$(1): $(METAL_DIR)/build/$(1)/final.gds

metal-signoff-$(1): metal-$(1) $(METAL_DIR)/build/kernite_pca/synth.v
	@signoff run signoff/$(1)_metal.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) > build/signoff_$(1)_metal.log 2>&1; \
		echo "$(1)_metal: $$$$(tail -1 build/signoff_$(1)_metal.log)"; \
		tail -1 build/signoff_$(1)_metal.log | grep -q "^SIGNOFF PASS"
endef
$(foreach top,$(METAL_TOPS),$(eval $(call metal_rules,$(top))))

metal-plan: $(foreach top,$(METAL_TOPS),$(METAL_DIR)/build/$(top)/plan.tcl)

# Both tops side by side: a session of 7 threads peaked at 7 GB in r24.
metal-tops:
	@$(MAKE) --no-print-directory -j 2 metal-kernite_pca metal-kernite_pca_reduced

metal-signoff:
	@$(MAKE) --no-print-directory -j 2 $(addprefix metal-signoff-,$(METAL_TOPS)) SIGNOFF_JOBS=6

# The release bars on both, after runs with --record, each in a folder of its
# own so that the record runs, which the checks read, stay as they are
metal-release: $(foreach top,$(METAL_TOPS),$(METAL_DIR)/build/$(top)/final.gds)
	@jobs=""; \
	for top in $(METAL_TOPS); do \
		signoff run signoff/$${top}_metal.toml -j 6 --release --out build/signoff/$${top}_metal_release \
			> build/signoff_$${top}_metal_release.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; \
	status=0; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for top in $(METAL_TOPS); do \
		echo "$${top}_metal --release: $$(tail -1 build/signoff_$${top}_metal_release.log)"; \
		tail -1 build/signoff_$${top}_metal_release.log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	exit $$status

# PROJECT CHECKS
# The released checks, run in the tree on the 1.3 tops and the 1.2 slices
metal-checks:
	@status=0; \
	for outline in base reduced; do \
		echo "checks, $$outline outline, release 1.3"; \
		$(MAKE) --no-print-directory -C $(METAL_DIR) checks OUTLINE=$$outline || status=1; \
	done; \
	exit $$status

# SPARES LEFT, REACH AND READINESS
metal-report:
	@status=0; \
	for top in $(METAL_TOPS); do \
		LEVEL=$$top DB=$(METAL_DIR)/build/$$top/final.odb START=$(METAL_DIR)/build/$$top/start.odb \
			PLAN=$(METAL_DIR)/build/$$top/plan.tcl OUT=$(METAL_DIR)/build/$$top \
			$(METAL_OPENROAD) metal/spare_report.tcl > $(METAL_DIR)/build/$$top/spare_report.log 2>&1 || status=1; \
		grep -E "^(reach|spare_readiness|used):|^beyond: [0-9]|FAIL" $(METAL_DIR)/build/$$top/spare_report.log; \
	done; \
	exit $$status

# ENDPOINT SLACK AGAINST THE 1.2 START
# Every endpoint at SS and FF in both modes, from the 1.3 sign-off runs against
# the 1.2 runs, each top timed on its 1.2 slice's views
metal-slack:
	@mkdir -p $(METAL_DIR)/slack
	@status=0; \
	for top in $(METAL_TOPS); do \
		case $$top in kernite_pca) slice=pca_slice;; *) slice=pca_slice_reduced;; esac; \
		open=$$(sed -n 's/^metal: .* is removed, \(.*\) left open$$/\1/p' $(METAL_DIR)/build/$$top/metal_edit.log \
			| tr ',' '\n' | sed 's/^ */--open /' | tr '\n' ' '); \
		for pair in slow:SS fast:FF; do \
			corner=$${pair%:*}; extraction=$${pair#*:}; \
			for mode in func shift; do \
				for side in start new; do \
					if [ $$side = start ]; then run=build/signoff/$${top}_spares; else run=build/signoff/$${top}_metal; fi; \
					LEVEL=$$top CORNER=$$corner MODE=$$mode NETLIST=$$run/layout/final.v SPEF=$$run/parasitics/$$extraction.spef \
						SLICE_LIB=build/spares/build/$$slice/views/pca_slice_$$corner.lib \
						OUT=$(METAL_DIR)/slack/$$top-$$corner-$$mode-$$side.tsv \
						sta -no_init -exit spares/endpoint_slack.tcl > $(METAL_DIR)/slack/$$top-$$corner-$$mode-$$side.log 2>&1 \
						|| { tail -5 $(METAL_DIR)/slack/$$top-$$corner-$$mode-$$side.log; status=1; }; \
				done; \
				python3 metal/compare_slack.py $(METAL_DIR)/slack/$$top-$$corner-$$mode-start.tsv \
					$(METAL_DIR)/slack/$$top-$$corner-$$mode-new.tsv --plan $(METAL_DIR)/build/$$top/plan.tcl \
					--touched 'u_result_formatter.skid_data[62]_reg' --touched 'm_axis_tdata[62]_reg' \
					--touched 'm_axis_tdata[62]' $$open > $(METAL_DIR)/slack/$$top-$$corner-$$mode.txt 2>&1 || status=1; \
				grep "^endpoint_slack:\|^near:\|^path:\|^FAIL" $(METAL_DIR)/slack/$$top-$$corner-$$mode.txt \
					|| tail -3 $(METAL_DIR)/slack/$$top-$$corner-$$mode.txt; \
			done; \
		done; \
	done; \
	exit $$status

# CLOCK NETS ROUTED AGAIN AND THE PORT PATH
# Slew and sink skew at TT of each clock net that the change routed again, on
# the 1.2 and 1.3 sign-off runs, its wires' spacing to other nets in both
# databases, and the path from m_axis_tready into the output register of bit
# 62 at SS and FF. The other new paths' slack is listed by metal-slack.
metal-clocks:
	@status=0; \
	for top in $(METAL_TOPS); do \
		case $$top in kernite_pca) slice=pca_slice;; *) slice=pca_slice_reduced;; esac; \
		folder=$(METAL_DIR)/build/$$top; \
		sed -n '/^set metal_splices {/,/^}/p' $$folder/plan.tcl | sed -n 's/^ *{[^}]*} {[^}]*} {[^}]*} {\([^}]*\)}$$/\1/p' \
			> $$folder/clock_nets.txt; \
		for side in start:$${top}_spares:start.odb new:$${top}_metal:final.odb; do \
			name=$${side%%:*}; rest=$${side#*:}; run=$${rest%%:*}; database=$${rest#*:}; \
			CORNER=typical RUN=build/signoff/$$run SLICE_LIB=build/spares/build/$$slice/views/pca_slice_typical.lib NETS=$$folder/clock_nets.txt \
				sta -no_init -exit metal/probe.tcl > $$folder/clock_nets_$$name.log 2>&1 || status=1; \
			grep "^clock:\|^FAIL" $$folder/clock_nets_$$name.log | sed "s/^/$$top $$name: /"; \
			DB=$$folder/$$database NETS=$$folder/clock_nets.txt OUT=$$folder/ndr_spacing_$$name.txt \
				$(METAL_OPENROAD) spares/ndr_spacing.tcl > $$folder/ndr_spacing_$$name.log 2>&1 || status=1; \
			grep "^ndr_spacing:" $$folder/ndr_spacing_$$name.log | sed "s/^/$$top $$name: /" || status=1; \
			for corner in slow fast; do \
				CORNER=$$corner RUN=build/signoff/$$run SLICE_LIB=build/spares/build/$$slice/views/pca_slice_$$corner.lib \
					PATHS='m_axis_tready m_axis_tdata[62]_reg/D' \
					sta -no_init -exit metal/probe.tcl > $$folder/port_path_$$name-$$corner.log 2>&1 || status=1; \
				grep "^path:\|^FAIL" $$folder/port_path_$$name-$$corner.log | sed "s/^/$$top $$name: /"; \
			done; \
		done; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# LEF and Liberty of each 1.3 top, each in a session of its own on the 1.2
# slices' views, against release 1.2's
metal-handoff: $(foreach top,$(METAL_TOPS),$(METAL_DIR)/build/$(top)/final.gds)
	@for top in $(METAL_TOPS); do \
		mkdir -p $(METAL_DIR)/build/$$top/views; \
		for view in lef slow fast typical; do \
			( cd $(METAL_DIR) && LEVEL=$$top VIEW=$$view $(METAL_OPENROAD) flow/lib/views.tcl \
				> build/$$top/views_$$view.log 2>&1 ) \
				|| { tail -20 $(METAL_DIR)/build/$$top/views_$$view.log; exit 1; }; \
		done; \
	done
	@status=0; \
	for top in $(METAL_TOPS); do \
		echo "views of $$top"; \
		python3 spares/compare_views.py --name kernite_pca --old build/spares/build/$$top/views \
			--new $(METAL_DIR)/build/$$top/views || status=1; \
	done; \
	exit $$status

# RELEASES 1.0, 1.1 AND 1.2 UNCHANGED
metal-stamps:
	@metal/release_stamps.sh

# THE NEW CASES ON RELEASE 1.2
# The 1.3 bench and cases at gate level on release 1.2's base top: every run
# that carries a refusal must fail there, and the others pass.
metal-cases-on-1.2: metal-copy
	@signoff run metal/cases_on_1_2.toml --only gatesim -j $(SIGNOFF_JOBS) --out build/signoff/cases_on_1_2 \
		> build/signoff_cases_on_1_2.log 2>&1 || true
	@tail -1 build/signoff_cases_on_1_2.log
	@python3 metal/cases_on_1_2.py build/signoff/cases_on_1_2/report.json

# THE WHOLE RELEASE
# Both 1.3 tops from the 1.2 databases, their sign-off, the project's checks
# and the stamps of releases 1.0 to 1.2, then the reports.
metal:
	@$(MAKE) --no-print-directory metal-copy $(METAL_DIR)/build/kernite_pca/synth.v
	@$(MAKE) --no-print-directory metal-tops
	@$(MAKE) --no-print-directory metal-signoff; \
	status=0; \
	for top in $(METAL_TOPS); do \
		tail -1 build/signoff_$${top}_metal.log | grep -q "^SIGNOFF PASS" \
			|| { echo "$${top}_metal: not signed off"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	$(MAKE) --no-print-directory metal-stamps || status=1; \
	$(MAKE) --no-print-directory metal-report || status=1; \
	$(MAKE) --no-print-directory metal-slack || status=1; \
	$(MAKE) --no-print-directory metal-clocks || status=1; \
	$(MAKE) --no-print-directory metal-handoff || status=1; \
	exit $$status

# PICTURE
# The base top's edit: the used spares and the wires routed again
runs/kernite_pca_metal.png: $(METAL_DIR)/build/kernite_pca/final.odb metal/metal_picture.tcl eco/eco_picture.py
	ODB=$< PLAN=$(METAL_DIR)/build/kernite_pca/plan.tcl NETS=$(METAL_DIR)/build/kernite_pca/spares_route_nets.txt \
		OUT=$(METAL_DIR)/build/kernite_pca/metal_boxes.txt $(METAL_OPENROAD) metal/metal_picture.tcl > /dev/null
	klayout -zz -r eco/eco_picture.py -rd boxes=$(METAL_DIR)/build/kernite_pca/metal_boxes.txt -rd out=$@ -rd width=900
