# PROJECT CHECKS
# Checks that the sign-off command does not make, on the final database of each
# level or on the stage that CHECK_STAGE names. They build no stage of the flow,
# so a database that has not been built yet fails its check. OUTLINE=reduced
# runs them on the reduced outline's builds (LEVEL_reduced).
OUTLINE ?= base
ifeq ($(OUTLINE),reduced)
outline_build = $(1)_reduced
else ifeq ($(OUTLINE),base)
outline_build = $(1)
else
$(error OUTLINE is base or reduced, not $(OUTLINE))
endif
CHECK_STAGE ?= final
CHECK_DIR ?= build/$(call outline_build,checks)
CHECK_DB = build/$(call outline_build,$(1))/$(CHECK_STAGE).odb

CHECK_TARGETS := check-scan-pca_slice check-scan-kernite_pca check-reset-unknowns \
	check-slvt-pca_slice check-slvt-kernite_pca check-utilization-pca_slice \
	check-channels-kernite_pca check-flat-timing
BROKEN_CHECK_TARGETS := check-scan-broken check-reset-unknowns-broken check-slvt-broken \
	check-channels-broken check-flat-timing-broken

.PHONY: checks checks-broken flat-netlists report-clock-insertion $(CHECK_TARGETS) $(BROKEN_CHECK_TARGETS)

checks: $(CHECK_TARGETS)
checks-broken: $(BROKEN_CHECK_TARGETS)

# A check logs to CHECK_DIR and prints its own result lines.
define run_check
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; \
	grep -E "^(ok|FAIL|note) |^      |^[a-z_]+: " $(2); \
	if [ $$status -ne 0 ]; then tail -5 $(2); echo "failed, see $(2)"; fi; \
	exit $$status
endef

# Each check must be seen to fail: it is run on a copy broken on purpose, and
# the target passes only when the check rejects that copy for the planted fault.
define expect_rejection
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then \
		echo "$(strip $(4)): the check passed a copy with $(strip $(5))"; exit 1; \
	elif grep -E "$(strip $(3))" $(2); then \
		echo "$(strip $(4)): the check rejected a copy with $(strip $(5)), as it must"; \
	else \
		tail -20 $(2); echo "$(strip $(4)): the check failed on a copy with $(strip $(5)) for another reason"; exit 1; \
	fi
endef

define write_netlist
	@mkdir -p $(dir $(2))
	@LEVEL=$(1) DB=$(call CHECK_DB,$(1)) OUT=$(2) $(OPENROAD) scripts/write_netlist.tcl > $(2).log 2>&1 \
		|| { tail -5 $(2).log; exit 1; }
endef

# SCAN SHIFT
# The stitched netlist is shifted in Icarus through every chain; the top runs
# with the slice's netlist in each of its four instances.
SCAN_SHIFT = scripts/scan_shift.py --top $(1) --work $(CHECK_DIR)/$(1)/scan

check-scan-pca_slice:
	$(call write_netlist,pca_slice,$(CHECK_DIR)/pca_slice/scan/pca_slice.v)
	$(call run_check,$(call SCAN_SHIFT,pca_slice) --netlist $(CHECK_DIR)/pca_slice/scan/pca_slice.v,\
		$(CHECK_DIR)/pca_slice/scan_shift.log)

check-scan-kernite_pca:
	$(call write_netlist,kernite_pca,$(CHECK_DIR)/kernite_pca/scan/kernite_pca.v)
	$(call write_netlist,pca_slice,$(CHECK_DIR)/kernite_pca/scan/pca_slice.v)
	$(call run_check,$(call SCAN_SHIFT,kernite_pca) --netlist $(CHECK_DIR)/kernite_pca/scan/kernite_pca.v \
		--netlist $(CHECK_DIR)/kernite_pca/scan/pca_slice.v,$(CHECK_DIR)/kernite_pca/scan_shift.log)

# The first scan input of a flop that is not fed from a scan_in port is left
# open in a copy of the slice netlist, which cuts one chain.
check-scan-broken:
	$(call write_netlist,pca_slice,$(CHECK_DIR)/scan_broken/intact.v)
	@sed -E '0,/\.SI\([^s)][^)]*\)/s//.SI()/' $(CHECK_DIR)/scan_broken/intact.v > $(CHECK_DIR)/scan_broken/pca_slice.v
	@if cmp -s $(CHECK_DIR)/scan_broken/intact.v $(CHECK_DIR)/scan_broken/pca_slice.v; then \
		echo "check-scan-broken: no chain link found to cut"; exit 1; fi
	$(call expect_rejection,scripts/scan_shift.py --top pca_slice --work $(CHECK_DIR)/scan_broken \
		--netlist $(CHECK_DIR)/scan_broken/pca_slice.v,$(CHECK_DIR)/scan_broken/scan_shift.log,\
		^FAIL +chain,check-scan-broken,one chain link cut)

# CONTROL OUTPUTS AFTER RESET
# Four-state RTL simulation from an unknown start.
check-reset-unknowns:
	$(call run_check,scripts/reset_unknowns.py --work $(CHECK_DIR)/reset_unknowns,\
		$(CHECK_DIR)/reset_unknowns/reset_unknowns.log)

# The reset of m_axis_tvalid is removed in a copy of the RTL.
check-reset-unknowns-broken:
	@rm -rf $(CHECK_DIR)/reset_unknowns_broken && mkdir -p $(CHECK_DIR)/reset_unknowns_broken
	@cp -r rtl $(CHECK_DIR)/reset_unknowns_broken/rtl
	@sed -i "s/m_axis_tvalid <= 1'b0;/m_axis_tvalid <= m_axis_tvalid;/" \
		$(CHECK_DIR)/reset_unknowns_broken/rtl/result_formatter.v
	@if cmp -s rtl/result_formatter.v $(CHECK_DIR)/reset_unknowns_broken/rtl/result_formatter.v; then \
		echo "check-reset-unknowns-broken: the reset of m_axis_tvalid was not found"; exit 1; fi
	$(call expect_rejection,scripts/reset_unknowns.py --rtl $(CHECK_DIR)/reset_unknowns_broken/rtl \
		--work $(CHECK_DIR)/reset_unknowns_broken,$(CHECK_DIR)/reset_unknowns_broken/reset_unknowns.log,\
		dut.m_axis_tvalid unknown,check-reset-unknowns-broken,the reset of m_axis_tvalid removed)

# SLVT SHARE
check-slvt-pca_slice check-slvt-kernite_pca: check-slvt-%:
	$(call run_check,LEVEL=$(call outline_build,$*) DB=$(call CHECK_DB,$*) $(OPENROAD) scripts/slvt_share.tcl,\
		$(CHECK_DIR)/$*/slvt_share.log)

check-slvt-broken:
	@mkdir -p $(CHECK_DIR)/slvt_broken
	@LEVEL=pca_slice DB=$(call CHECK_DB,pca_slice) OUT=$(CHECK_DIR)/slvt_broken/pca_slice.odb \
		$(OPENROAD) scripts/slvt_broken_copy.tcl > $(CHECK_DIR)/slvt_broken/copy.log 2>&1 \
		|| { tail -5 $(CHECK_DIR)/slvt_broken/copy.log; exit 1; }
	$(call expect_rejection,LEVEL=pca_slice DB=$(CHECK_DIR)/slvt_broken/pca_slice.odb \
		$(OPENROAD) scripts/slvt_share.tcl,$(CHECK_DIR)/slvt_broken/slvt_share.log,\
		^slvt_share: FAILED,check-slvt-broken,two fifths of the cells swapped to SLVT)

# PARTITION UTILIZATION AND CHANNELS
UTILIZATION_CHANNELS = LEVEL=$(call outline_build,$(1)) DB=$(call CHECK_DB,$(1)) $(OPENROAD) scripts/utilization_channels.tcl

check-utilization-pca_slice:
	$(call run_check,$(call UTILIZATION_CHANNELS,pca_slice),$(CHECK_DIR)/pca_slice/utilization_channels.log)

check-channels-kernite_pca:
	$(call run_check,$(call UTILIZATION_CHANNELS,kernite_pca),$(CHECK_DIR)/kernite_pca/utilization_channels.log)

check-channels-broken:
	@mkdir -p $(CHECK_DIR)/channels_broken
	@LEVEL=kernite_pca DB=$(call CHECK_DB,kernite_pca) OUT=$(CHECK_DIR)/channels_broken/kernite_pca.odb \
		$(OPENROAD) scripts/slice_moved_copy.tcl > $(CHECK_DIR)/channels_broken/copy.log 2>&1 \
		|| { tail -5 $(CHECK_DIR)/channels_broken/copy.log; exit 1; }
	$(call expect_rejection,LEVEL=kernite_pca DB=$(CHECK_DIR)/channels_broken/kernite_pca.odb \
		$(OPENROAD) scripts/utilization_channels.tcl,$(CHECK_DIR)/channels_broken/utilization_channels.log,\
		^FAIL +channel,check-channels-broken,one slice moved 10 um east)

# FLAT TIMING
# Both levels' netlists linked at the top, with each level's SPEF from the
# sign-off runs. FLAT_PARASITICS=none times netlists written from the
# CHECK_STAGE databases instead, without wires and with ideal clocks.
FLAT_PARASITICS ?= spef
ifeq ($(FLAT_PARASITICS),spef)
FLAT_NETLIST = build/signoff/$(call outline_build,$(1))/layout/final.v
else
FLAT_NETLIST = $(CHECK_DIR)/flat/$(1).v
endif
# Sign-off names its extraction corners SS and FF where the flow says slow and fast.
FLAT_SPEF = build/signoff/$(call outline_build,$(1))/parasitics/$(2).spef

# A sixth argument names a slice SPEF in place of the sign-off one.
FLAT_TIMING = CORNER=$(1) MODE=$(2) SDC=$(strip $(3)) REPORT=$(strip $(4)) PARASITICS=$(FLAT_PARASITICS) \
	SLICE_NETLIST=$(call FLAT_NETLIST,pca_slice) TOP_NETLIST=$(call FLAT_NETLIST,kernite_pca) \
	SLICE_SPEF=$(or $(strip $(6)),$(call FLAT_SPEF,pca_slice,$(strip $(5)))) \
	TOP_SPEF=$(call FLAT_SPEF,kernite_pca,$(strip $(5))) \
	sta -no_init -exit scripts/flat_timing.tcl

flat-netlists:
ifneq ($(FLAT_PARASITICS),spef)
	$(call write_netlist,pca_slice,$(CHECK_DIR)/flat/pca_slice.v)
	$(call write_netlist,kernite_pca,$(CHECK_DIR)/flat/kernite_pca.v)
endif

# One session for each corner and mode
check-flat-timing: flat-netlists
	@mkdir -p $(CHECK_DIR)/flat
	@failed=0; \
	for pair in slow:SS fast:FF; do \
		corner=$${pair%:*}; extraction=$${pair#*:}; \
		for mode in func shift; do \
			log=$(CHECK_DIR)/flat/$$corner-$$mode.log; \
			$(call FLAT_TIMING,$$corner,$$mode,constraints/kernite_pca/$$mode.sdc,$(CHECK_DIR)/flat/$$corner-$$mode.rpt,$$extraction) \
				> $$log 2>&1 || failed=1; \
			grep -E "^(ok|FAIL|note) |^flat_timing: " $$log || tail -5 $$log; \
		done; \
	done; \
	exit $$failed

# Clock insertion of the flat block at every corner, for the integration notes
report-clock-insertion:
	@mkdir -p $(CHECK_DIR)/insertion
	@for pair in slow:SS typical:TT fast:FF; do \
		corner=$${pair%:*}; extraction=$${pair#*:}; \
		log=$(CHECK_DIR)/insertion/$$corner.log; \
		$(call FLAT_TIMING,$$corner,func,constraints/kernite_pca/func.sdc,$(CHECK_DIR)/insertion/$$corner.rpt,$$extraction) \
			> $$log 2>&1; \
		grep -E "insertion|port reference" $$log || { tail -5 $$log; exit 1; }; \
	done

# The core clock period is cut from 943 ps to 700 ps in a copy of the
# functional SDC. A shift session reads the SEQ views unedited, so that the
# registers behind the clock gates lose their clock. With sign-off parasitics,
# a copy of the slice SPEF also loses the net of its scan_in[19] port, which
# leaves that slice pin without stitched parasitics in every instance.
check-flat-timing-broken: flat-netlists
	@mkdir -p $(CHECK_DIR)/flat_broken
	@sed 's/-period 943 /-period 700 /' constraints/kernite_pca/func.sdc > $(CHECK_DIR)/flat_broken/func.sdc
	@if cmp -s constraints/kernite_pca/func.sdc $(CHECK_DIR)/flat_broken/func.sdc; then \
		echo "check-flat-timing-broken: the core clock period was not found"; exit 1; fi
	$(call expect_rejection,$(call FLAT_TIMING,slow,func,$(CHECK_DIR)/flat_broken/func.sdc,\
		$(CHECK_DIR)/flat_broken/slow-func.rpt,SS),$(CHECK_DIR)/flat_broken/slow-func.log,\
		^FAIL +slow func setup,check-flat-timing-broken,a core clock period of 700 ps)
	$(call expect_rejection,SEQ_UNEDITED=1 $(call FLAT_TIMING,slow,shift,constraints/kernite_pca/shift.sdc,\
		$(CHECK_DIR)/flat_broken/slow-shift.rpt,SS),$(CHECK_DIR)/flat_broken/slow-shift.log,\
		^FAIL +slow shift register clocks,check-flat-timing-broken,the SEQ views read unedited in shift mode)
ifeq ($(FLAT_PARASITICS),spef)
	@awk '/^\*D_NET / { block = $$0; inside = 1; port = 0; next } \
		inside { block = block "\n" $$0; if ($$0 ~ /^\*P scan_in\[19\] /) port = 1; \
			if ($$0 ~ /^\*END/) { inside = 0; if (port) dropped++; else print block }; next } \
		{ print } END { exit dropped != 1 }' \
		$(call FLAT_SPEF,pca_slice,FF) > $(CHECK_DIR)/flat_broken/pca_slice.spef \
		|| { echo "check-flat-timing-broken: the net of scan_in[19] was not found in the slice SPEF"; exit 1; }
	$(call expect_rejection,$(call FLAT_TIMING,fast,func,constraints/kernite_pca/func.sdc,\
		$(CHECK_DIR)/flat_broken/fast-func.rpt,FF,$(CHECK_DIR)/flat_broken/pca_slice.spef),\
		$(CHECK_DIR)/flat_broken/fast-func.log,no stitched parasitics at u_slice_3/scan_in\[19\],\
		check-flat-timing-broken,the slice net of scan_in[19] removed)
endif
