# Timing ECO rounds of the 1.0 GHz revision

# Design files of the revision, generated from the base's with clk_core at 1.000 ns
eco-designs:
	python3 scripts/raise_designs.py

.PHONY: eco-designs

# Base sign-off runs whose parasitics the first round of each level reads, and the targets that make them.
# Set a target empty to use a run already in the build folder, since each target runs the command again.
ECO_BASE_RUN_mod_slice ?= signoff-parasitics
ECO_BASE_RUN_mod_engine ?= signoff-parasitics
ECO_BASE_TARGET_mod_slice ?= signoff-parasitics-slice
ECO_BASE_TARGET_mod_engine ?= signoff-parasitics-top
RAISE_BLOCKS = $(BUILD_ROOT)/raise-blocks
raise_dir = $(BUILD_ROOT)/$(1)/raise

# A level's rounds: the first starts from the base's layout and the parasitics of its sign-off run
round_start = $(if $(2),$(call raise_dir,$(1))/round$(2)/final.odb,$(BUILD_ROOT)/$(1)/final.odb)
base_parasitics = $(BUILD_ROOT)/$(1)/$(ECO_BASE_RUN_$(1))/parasitics
round_env = DESIGN=$(1) BUILD_DIR=$(call raise_dir,$(1)) BLOCKS_DIR=$(RAISE_BLOCKS) SDC=$(SDC_$(1))
eco_views = $(foreach block,$(BLOCKS_$(1)),$(call raise_dir,$(block))/views.stamp $(call raise_dir,$(block))/gds.stamp)

# One round of a level
# $(1) level, $(2) target name, $(3) round, $(4) parasitics folder, $(5) round before or empty
define eco_round

eco-$(2)-round$(3): $(if $(5),eco-$(2)-round$(5),$(ECO_BASE_TARGET_$(1))) $(foreach block,$(BLOCKS_$(1)),eco-$(if $(filter $(block),$(slice)),slice,top))
	@mkdir -p $(call raise_dir,$(1))/round$(3)
	$$(call stage,$(1),raise/round$(3),eco/round.tcl eco/$(1)_round$(3).tcl $$(call settings,$(1)) $(SDC_$(1)) \
	    $(call round_start,$(1),$(5)) $(4)/SS.spef $(4)/FF.spef $$(call eco_views,$(1)),$(call raise_dir,$(1))/round$(3)/final.odb,\
	    $(call round_env,$(1)) ECO_START=$(call round_start,$(1),$(5)) ECO_PARASITICS=$(4) \
	    ECO_OUT=$(call raise_dir,$(1))/round$(3) $$(PNR) eco/$(1)_round$(3).tcl)

.PHONY: eco-$(2)-round$(3)
endef

# The revision's files of a level, from its last round
# $(1) level, $(2) target name, $(3) last round
define eco_level

eco-$(2)-final: eco-$(2)-round$(3)
	$$(call stage,$(1),raise/final,$(call raise_dir,$(1))/round$(3).stamp,$(call raise_dir,$(1))/final.def,\
	    for kind in odb def v; do cp $(call raise_dir,$(1))/round$(3)/final.$$$$kind $(call raise_dir,$(1))/final.$$$$kind || exit 1; done && \
	    cp $(call raise_dir,$(1))/round$(3)/netlist.v $(call raise_dir,$(1))/netlist.v)

eco-$(2)-gds: eco-$(2)-final
	$$(call stage,$(1),raise/gds,$(call raise_dir,$(1))/final.stamp flow/gds.py $$(call eco_views,$(1)),$(call raise_dir,$(1))/final.gds,\
	    $(call round_env,$(1)) BLOCKS='$(BLOCKS_$(1))' QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py)

eco-$(2): eco-$(2)-gds

.PHONY: eco-$(2)-final eco-$(2)-gds eco-$(2)
endef

# Rounds of each level
ECO_ROUNDS_mod_slice := 1
ECO_ROUNDS_mod_engine := 1
$(eval $(call eco_round,$(slice),slice,1,$(call base_parasitics,$(slice)),))
$(eval $(call eco_level,$(slice),slice,1))
$(eval $(call eco_round,$(top),top,1,$(call base_parasitics,$(top)),))
$(eval $(call eco_level,$(top),top,1))

# Revised slice views for the top's rounds, one session per corner, with the slice's own views SDC
eco-slice: eco-slice-views

eco-slice-views: eco-slice-gds
	@mkdir -p $(RAISE_BLOCKS)
	@ln -sfn ../$(slice)/raise $(RAISE_BLOCKS)/$(slice)
	$(call stage,$(slice),raise/views,$(call raise_dir,$(slice))/final.stamp flow/abstract.tcl $(VIEWS_SDC_$(slice)) $(SDC_$(slice)) \
	    $(call settings,$(slice)),$(call raise_dir,$(slice))/views/$(slice)_FF.lib,\
	    for corner in SS TT FF; do \
	        $(call round_env,$(slice)) VIEWS_SDC=$(VIEWS_SDC_$(slice)) VIEW_STAGE=final VIEW_DIR=views CORNER=$$corner \
	            $(PNR) flow/abstract.tcl || exit 1; \
	    done)

eco: eco-slice eco-top

.PHONY: eco eco-slice-views

# Equivalence of every round's netlist with the RTL; the slice stands as a black box at the top
MACRO_LIBS_mod_engine = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
equiv_top = $(EQUIV_CHECK) --top $(top) --netlist $(1) --work $(2) --stages $(BUILD_ROOT)/$(top)/synth_stages \
    $(addprefix --macro-lib ,$(MACRO_LIBS_mod_engine) $(call raise_dir,$(slice))/views/$(slice)_SS.lib) \
    $(addprefix --clock ,$(call design_clocks,design.json)) --constant scan_en=0 --remove-port scan_out \
    $(filter-out rtl/$(slice).sv,$(RTL_FILES_mod_engine))

eco-equiv:
	@status=0; \
	for round in $(ECO_ROUNDS_mod_slice); do \
	    work=$(call raise_dir,$(slice))/round$$round/equiv; \
	    $(call equiv_slice,$(call raise_dir,$(slice))/round$$round/netlist.v,$$work) || status=1; \
	done; \
	for round in $(ECO_ROUNDS_mod_engine); do \
	    work=$(call raise_dir,$(top))/round$$round/equiv; \
	    $(call equiv_top,$(call raise_dir,$(top))/round$$round/netlist.v,$$work) || status=1; \
	done; \
	exit $$status

# A round's slice netlist with two ring data bits swapped, which the equivalence check must fail
eco_last_slice_round = $(call raise_dir,$(slice))/round$(lastword $(ECO_ROUNDS_mod_slice))

eco-equiv-bad-case:
	python3 scripts/edit_netlist.py tests/cases/mod_slice_swapped_ring_bits.edits $(eco_last_slice_round)/netlist.v \
	    $(eco_last_slice_round)/swapped_ring_bits.v
	@status=0; $(call equiv_slice,$(eco_last_slice_round)/swapped_ring_bits.v,$(eco_last_slice_round)/equiv_bad) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence fails on the round's altered netlist, as expected"; \
	else echo "equivalence ended with $$status on the round's altered netlist, where 1 (not equivalent) was expected"; exit 1; fi

# Cells added or moved since the base, at most 3% of each level's instances over all rounds
touched = python3 eco/touched.py $(1) $(2) --limit 3.0

eco-touched:
	@status=0; \
	for level in $(slice) $(top); do \
	    $(call touched,$(BUILD_ROOT)/$$level/final.def,$(BUILD_ROOT)/$$level/raise/final.def) \
	        --list $(BUILD_ROOT)/$$level/raise/touched.txt || status=1; \
	done; \
	exit $$status

eco-touched-bad-case:
	@status=0; $(call touched,eco/tests/touched_base.def,eco/tests/touched_over.def) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "the touched-cell count fails on the case over the limit, as expected"; \
	else echo "the touched-cell count ended with $$status on the case over the limit, where 1 was expected"; exit 1; fi

# SLVT share of each level's revision
eco-vt-share:
	@status=0; \
	$(call vt_share,$(call raise_dir,$(slice))/final.def,$(CELL_ESTIMATE_mod_slice)) || status=1; \
	$(call vt_share,$(call raise_dir,$(top))/final.def,$(CELL_ESTIMATE_mod_engine)) || status=1; \
	exit $$status

.PHONY: eco-equiv eco-equiv-bad-case eco-touched eco-touched-bad-case eco-vt-share

# Netlists of the revision, with each level's blocks from the revision
$(CHECKS)/%/raise/final.v: $(BUILD_ROOT)/%/raise/final.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "writing $@"
	@$(call round_env,$*) NETLIST_DEF=$< NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl \
	    > $(basename $@)_netlist.log 2>&1 || { tail -n 20 $(basename $@)_netlist.log; rm -f $@; exit 1; }

# Scan shift through every chain of the revision, the slice alone and the top with its slices
raise_netlist = $(CHECKS)/$(1)/raise/final.v

eco-scan-sim: $(call raise_netlist,$(slice)) $(call raise_netlist,$(top))
	@status=0; \
	$(call scan_sim,$(slice),$(call raise_netlist,$(slice)),$(CHECKS)/$(slice)/raise/scan_sim) || status=1; \
	$(call scan_sim,$(top),$(call raise_netlist,$(top)) $(call raise_netlist,$(slice)),$(CHECKS)/$(top)/raise/scan_sim) || status=1; \
	exit $$status

# Control signals known once both resets are applied, in the revised slice netlist
eco-reset-sim: $(call raise_netlist,$(slice))
	python3 scripts/reset_sim.py --top $(slice) --netlist $(call raise_netlist,$(slice)) --cells $(CELL_MODELS) \
	    $(addprefix --model ,$(MODELS_mod_slice)) --watch $(RESET_WATCH_mod_slice) --simulator '$(SIM_GATES)' \
	    --work $(CHECKS)/$(slice)/raise/reset_sim

# Floorplan and scan checks of each level's revised layout
eco-check:
	@status=0; \
	python3 scripts/check_floorplan.py --level $(slice) --build $(BUILD_ROOT)/$(slice) \
	    --def $(call raise_dir,$(slice))/final.def || status=1; \
	python3 scripts/check_floorplan.py --level $(top) --build $(BUILD_ROOT)/$(top) --blocks $(RAISE_BLOCKS) \
	    --def $(call raise_dir,$(top))/final.def || status=1; \
	exit $$status

.PHONY: eco-scan-sim eco-reset-sim eco-check

# Flat timing of the revision, from both levels' sign-off runs of it
ECO_FLAT = $(BUILD_ROOT)/flat/raise

eco-flat-timing:
	@mkdir -p $(ECO_FLAT)
	for corner in SS FF; do \
	    SLICE_RUN=$(call raise_dir,$(slice))/signoff-full TOP_RUN=$(call raise_dir,$(top))/signoff-full CORNER=$$corner \
	    REPORT_DIR=$(ECO_FLAT) $(PNR) scripts/flat_timing.tcl > $(ECO_FLAT)/flat_$$corner.log 2>&1 || \
	        { tail -n 20 $(ECO_FLAT)/flat_$$corner.log; exit 1; }; \
	    cat $(ECO_FLAT)/flat_$$corner.txt; \
	done
	$(call port_spread,$(ECO_FLAT))

# Sign-off of the revision's two levels, the slice first because the top's run reads the slice's verdict,
# then the revision's own checks
signoff-raise-slice: eco-slice
	$(call signoff_run,signoff/$(slice)_raise.toml -D build_root=$(BUILD_ROOT) -D revision=raise,$(call raise_dir,$(slice))/signoff-full)

signoff-raise-top: eco-top signoff-raise-slice
	$(call signoff_run,signoff/$(top)_raise.toml -D build_root=$(BUILD_ROOT) -D revision=raise,$(call raise_dir,$(top))/signoff-full)

signoff-raise-own: signoff-raise-top
	@$(MAKE) -k eco-flat-timing eco-equiv eco-scan-sim eco-reset-sim eco-touched eco-vt-share eco-check ir-top \
	    IR_RUN=$(call raise_dir,$(top))/signoff-full IR_LAYOUT=$(call raise_dir,$(top)) \
	    IR_SLICE_RUN=$(call raise_dir,$(slice))/signoff-full IR_CONFIG=signoff/$(top)_raise.toml; \
	    echo $$? > $(BUILD_ROOT)/own-raise.status

signoff-raise: signoff-raise-own
	@$(call signoff_status,$(call raise_dir,$(slice))/signoff-full $(call raise_dir,$(top))/signoff-full $(BUILD_ROOT)/own-raise)

.PHONY: eco-flat-timing signoff-raise-slice signoff-raise-top signoff-raise-own signoff-raise
