# RELEASE 1.1 ECO
# Release 1.0's files stay as they are. The patch is applied to a copy of the
# checkout in build/eco, whose own build folder holds the ECO's results and
# links to the released slices. The ECO runs on each outline's signed-off top
# (build/kernite_pca/final.odb, build/kernite_pca_reduced/final.odb), and sign-off
# runs from the checkout's root on signoff/kernite_pca_eco.toml and
# signoff/kernite_pca_reduced_eco.toml.
ECO_DIR := build/eco
ECO_PATCH := eco/release_1_1.patch
ECO_COPIED := rtl tb tests model flow constraints scripts designs eco doc design.json Makefile
ECO_COPY_FILES := $(filter-out %.pyc,$(shell find $(ECO_COPIED) -type f -not -path '*__pycache__*' 2>/dev/null | sort))
ECO_OUTLINES := kernite_pca kernite_pca_reduced
# Mending rounds after the ECO's route: each checks the routed nets' area and
# routes the nets of its markers again; the last round only checks.
ECO_MEND_ROUNDS := 0 1 2 3 4 5 6 7 8
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef)

.PHONY: eco eco-copy eco-plan eco-pictures eco-signoff eco-checks eco-handoff eco-release eco-cases-on-1.0 \
	check-release-1.0-stamps eco-spine-hold \
	$(addprefix eco-,$(ECO_OUTLINES)) $(addprefix eco-signoff-,$(ECO_OUTLINES))

# PATCHED COPY
# The copy's cases are generated there by its patched generator, and the
# patched bench reads them at build/eco/tests/cases from the checkout's root.
$(ECO_DIR)/copy.stamp: $(ECO_COPY_FILES) FORCE
	$(update_stamp)

$(ECO_DIR)/copied: $(ECO_DIR)/copy.stamp
	@rm -rf $(addprefix $(ECO_DIR)/,$(ECO_COPIED))
	@cp -r $(ECO_COPIED) $(ECO_DIR)/
	@patch -s -d $(ECO_DIR) -p1 < $(ECO_PATCH)
	@cd $(ECO_DIR) && python3 tests/cases/generate.py > /dev/null
	@mkdir -p $(ECO_DIR)/build/signoff
	@for level in pca_slice pca_slice_reduced; do \
		ln -sfn ../../$$level $(ECO_DIR)/build/$$level; \
		ln -sfn ../../../signoff/$$level $(ECO_DIR)/build/signoff/$$level; \
	done
	@for level in $(ECO_OUTLINES); do \
		ln -sfn ../../../signoff/$${level}_eco $(ECO_DIR)/build/signoff/$$level; \
	done
	@touch $@
	@echo "eco: patched copy in $(ECO_DIR)"

eco-copy: $(ECO_DIR)/copied

# The patched top is synthesised in the copy by the released flow. The reduced
# outline's top holds the same logic, so both ECOs copy their cones from it.
$(ECO_DIR)/build/kernite_pca/synth.v: $(ECO_DIR)/copied
	@$(MAKE) --no-print-directory -C $(ECO_DIR) build/kernite_pca/synth.v

# PLAN AND ECO
# The plan lists the registers' cones in the routed netlist and in the new
# synthesis, the cells to add and remove and the nets to route; the ECO applies
# it to the signed-off database, places and routes the new cells, and fills.
define eco_rules
build/eco/build/$(1)/eco.stamp: build/$(1)/final.odb build/$(1)/final.v $(ECO_DIR)/build/kernite_pca/synth.v \
		eco/plan_cones.py eco/registers.txt eco/release_1_1.tcl eco/routing_marks.txt $(FLOW_LIB) flow/kernite_pca/setup.tcl \
		flow/kernite_pca/clock.tcl FORCE
	$$(update_stamp)

build/eco/build/$(1)/plan.txt: build/eco/build/$(1)/eco.stamp
	python3 eco/plan_cones.py --old build/$(1)/final.v --new $(ECO_DIR)/build/kernite_pca/synth.v \
		--top kernite_pca $$(addprefix --lef ,$$(ECO_LEFS) build/$(2)/views/pca_slice.lef) \
		--registers eco/registers.txt --plan $$@.tmp --edits build/eco/build/$(1)/edits.tcl
	@mv $$@.tmp $$@

build/eco/build/$(1)/final.odb: build/eco/build/$(1)/plan.txt
	@echo "eco $(1)"
	@cd $(ECO_DIR) && rm -f build/$(1)/eco_mend_*.log build/$(1)/eco_check_*.log && clean= && \
	for step in edit route $$(foreach round,$$(ECO_MEND_ROUNDS),check_$$(round) mend_$$(round)) fill report; do \
		case $$$$step in check_*|mend_*) if [ -n "$$$$clean" ]; then continue; fi;; esac; \
		if [ $$$$step = mend_$$(lastword $$(ECO_MEND_ROUNDS)) ]; then continue; fi; \
		start=$$$$(date +%s); \
		if ECO_STEP=$$$${step%%_*} ECO_ROUND=$$$${step#*_} ECO_ROUNDS=$$(lastword $$(ECO_MEND_ROUNDS)) \
			LEVEL=$(1) START_DB=../$(1)/final.odb EDITS=build/$(1)/edits.tcl \
			openroad -no_init -threads $(THREADS) -exit eco/release_1_1.tcl > build/$(1)/eco_$$$$step.log 2>&1; then \
			echo "elapsed $$$$(( $$$$(date +%s) - start )) s" >> build/$(1)/eco_$$$$step.log; \
			grep -h "^eco: [0-9]\|^timing:\|^route:\|^mend:" build/$(1)/eco_$$$$step.log || true; \
		else \
			tail -20 build/$(1)/eco_$$$$step.log; exit 1; \
		fi; \
		if grep -q "^mend: clean" build/$(1)/eco_$$$$step.log; then clean=1; fi; \
	done

build/eco/build/$(1)/final.gds: build/eco/build/$(1)/final.odb
	@cd $(ECO_DIR) && LEVEL=$(1) scripts/stream_gds.sh > build/$(1)/gds.log 2>&1 \
		|| { tail -20 build/$(1)/gds.log; exit 1; }

eco-$(1): build/eco/build/$(1)/final.gds
endef
$(eval $(call eco_rules,kernite_pca,pca_slice))
$(eval $(call eco_rules,kernite_pca_reduced,pca_slice_reduced))

eco-plan: $(foreach level,$(ECO_OUTLINES),build/eco/build/$(level)/plan.txt)

# A small PNG of each ECO's area for the run record: release 1.0's cells, the
# new cells and the wires of the nets that the ECO routed
runs/%_eco.png: build/eco/build/%/final.odb eco/eco_picture.tcl eco/eco_picture.py
	ODB=build/eco/build/$*/final.odb NETS=build/eco/build/$*/eco_rerouted.txt OUT=build/eco/build/$*/eco_boxes.txt \
		$(OPENROAD) eco/eco_picture.tcl > /dev/null
	klayout -zz -r eco/eco_picture.py -rd boxes=build/eco/build/$*/eco_boxes.txt -rd out=$@ -rd width=900

eco-pictures: $(foreach level,$(ECO_OUTLINES),runs/$(level)_eco.png)

# SIGN-OFF
# The slice's own sign-off must have passed on the released slice; it runs
# again only when its report is missing or did not pass.
define eco_signoff_rule
eco-signoff-$(1): eco-$(1)
	@tail -1 build/signoff_$(2).log 2>/dev/null | grep -q "^SIGNOFF PASS" \
		|| $$(MAKE) --no-print-directory signoff-run-$(2)
	@tail -1 build/signoff_$(2).log | grep -q "^SIGNOFF PASS" || { echo "$(2): not signed off"; exit 1; }
	@signoff run signoff/$(1)_eco.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) > build/signoff_$(1)_eco.log 2>&1; \
		echo "$(1)_eco: $$$$(tail -1 build/signoff_$(1)_eco.log)"; \
		tail -1 build/signoff_$(1)_eco.log | grep -q "^SIGNOFF PASS"
endef
$(eval $(call eco_signoff_rule,kernite_pca,pca_slice))
$(eval $(call eco_signoff_rule,kernite_pca_reduced,pca_slice_reduced))

eco-signoff: $(addprefix eco-signoff-,$(ECO_OUTLINES))

# The release bars on both ECO configurations, after a run with --record
eco-release:
	@$(MAKE) --no-print-directory eco-signoff SIGNOFF_FLAGS=--release

# RELEASE 1.0 UNCHANGED
# Every stage stamp of release 1.0, recomputed from the checkout without
# building, equals the one in the build folder.
check-release-1.0-stamps:
	@eco/release_1_0_stamps.sh

# THE NEW CASES ON RELEASE 1.0
# The patched bench and cases, at gate level on release 1.0's netlists: the
# runs with a K above HYPS must fail there, and every other run must pass.
eco-cases-on-1.0: eco-copy build/kernite_pca/final.odb
	@signoff run eco/cases_on_1_0.toml --only gatesim -j $(SIGNOFF_JOBS) > build/signoff_cases_on_1_0.log 2>&1 || true
	@tail -1 build/signoff_cases_on_1_0.log
	@python3 eco/cases_on_1_0.py build/signoff/cases_on_1_0/report.json

# PROJECT CHECKS
# The released checks, run in the copy on its ECO databases with the released
# slices: the patched RTL for the reset check, the ECO's sign-off netlists and
# parasitics for flat timing.
eco-checks:
	@status=0; \
	for outline in base reduced; do \
		echo "checks, $$outline outline, release 1.1"; \
		$(MAKE) --no-print-directory -C $(ECO_DIR) checks OUTLINE=$$outline || status=1; \
	done; \
	exit $$status

# Flat hold slack at the spine registers that capture from a slice, on the
# ECO tops' sign-off netlists and parasitics with the released slices'
eco-spine-hold:
	@mkdir -p build/eco/spine_hold
	@for pair in kernite_pca:pca_slice kernite_pca_reduced:pca_slice_reduced; do \
		top=$${pair%:*}_eco; slice=$${pair#*:}; \
		for corner in slow:SS fast:FF; do \
			name=$${corner%:*}; extraction=$${corner#*:}; \
			CORNER=$$name MODE=func SDC=constraints/kernite_pca/func.sdc PARASITICS=spef \
				REPORT=build/eco/spine_hold/$$top-$$name.rpt \
				SLICE_NETLIST=build/signoff/$$slice/layout/final.v TOP_NETLIST=build/signoff/$$top/layout/final.v \
				SLICE_SPEF=build/signoff/$$slice/parasitics/$$extraction.spef \
				TOP_SPEF=build/signoff/$$top/parasitics/$$extraction.spef \
				sta -no_init -exit eco/spine_hold.tcl > build/eco/spine_hold/$$top-$$name.log 2>&1 \
				|| { tail -5 build/eco/spine_hold/$$top-$$name.log; exit 1; }; \
			echo "$$top: $$(grep -h '^spine_hold:' build/eco/spine_hold/$$top-$$name.log | tr '\n' ' ')"; \
		done; \
	done

# The whole ECO: both outlines' 1.0 tops first where they are missing, then
# both ECOs, their sign-off and the checks. A slice's GDS is streamed only
# where it is missing, since its sign-off run judged the one that stands.
ECO_SLICE_GDS := $(foreach level,pca_slice pca_slice_reduced,$(if $(wildcard build/$(level)/final.gds),,build/$(level)/final.gds))

eco:
	@$(MAKE) --no-print-directory build/kernite_pca/final.odb build/kernite_pca_reduced/final.odb $(ECO_SLICE_GDS)
	@$(MAKE) --no-print-directory eco-kernite_pca eco-kernite_pca_reduced
	@$(MAKE) --no-print-directory -j 2 $(addprefix eco-signoff-,$(ECO_OUTLINES)); \
	status=0; \
	for level in $(ECO_OUTLINES); do \
		tail -1 build/signoff_$${level}_eco.log | grep -q "^SIGNOFF PASS" \
			|| { echo "$${level}_eco: not signed off"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory check-release-1.0-stamps || status=1; \
	exit $$status

# HAND-OFF VIEWS OF RELEASE 1.1
# LEF and Liberty at SS, FF and TT of each ECO top, each written in a session of
# its own by the released view script in the copy, beside the GDS, netlist and
# SPEF. The SDC of each mode is constraints/kernite_pca/func.sdc and shift.sdc.
eco-handoff: $(foreach level,$(ECO_OUTLINES),build/eco/build/$(level)/final.gds)
	@for level in $(ECO_OUTLINES); do \
		mkdir -p $(ECO_DIR)/build/$$level/views; \
		for view in lef slow fast typical; do \
			( cd $(ECO_DIR) && LEVEL=$$level VIEW=$$view openroad -no_init -threads $(THREADS) -exit \
				flow/lib/views.tcl > build/$$level/views_$$view.log 2>&1 ) \
				|| { tail -20 $(ECO_DIR)/build/$$level/views_$$view.log; exit 1; }; \
		done; \
		ls $(ECO_DIR)/build/$$level/views; \
	done
