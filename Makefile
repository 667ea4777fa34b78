# Mirror-on-drop engine build

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_ROOT ?= build
# The flow times clk_core at 1.000 ns, so paths that an ECO cannot restructure already meet the clock raise
CORE_PERIOD_PS ?= 1000
export PLATFORM_DIR THREADS CORE_PERIOD_PS PNR_HOOKS

slice := mod_slice
top := mod_engine

# Sources of each level
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_FILES_mod_slice ?= $(if $(wildcard designs/mod_slice.json),$(call design_files,designs/mod_slice.json),$(wildcard rtl/*.sv))
RTL_FILES_mod_engine ?= $(if $(wildcard design.json),$(call design_files,design.json),$(wildcard rtl/*.sv))
SDC_mod_slice ?= constraints/mod_slice.sdc
SDC_mod_engine ?= constraints/mod_engine.sdc
VIEWS_SDC_mod_slice ?= constraints/mod_slice_views.sdc
BLOCKS_mod_slice :=
BLOCKS_mod_engine := mod_slice

# Run a stage only when the content of its inputs has changed.
# $(1) level, $(2) stage, $(3) input files, $(4) output file, $(5) command
define stage
	@mkdir -p $(BUILD_ROOT)/$(1)
	@sum=$$( { echo '$(3) $(TOOL_VERSIONS) $(CORE_PERIOD_PS) $(THREADS)'; cat $(3); } | md5sum | cut -c1-32 ); \
	stamp=$(BUILD_ROOT)/$(1)/$(2).stamp; \
	if [ -f $(4) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$sum" ]; then \
	    echo "$(1) $(2): up to date"; \
	else \
	    echo "$(1) $(2): running, log in $(BUILD_ROOT)/$(1)/$(2).log"; \
	    rm -f $$stamp; start=$$(date +%s); \
	    if ! ( $(5) ) > $(BUILD_ROOT)/$(1)/$(2).log 2>&1; then \
	        tail -n 20 $(BUILD_ROOT)/$(1)/$(2).log; echo "$(1) $(2): failed"; exit 1; \
	    fi; \
	    echo "$$sum" > $$stamp; \
	    echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

stage_env = DESIGN=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) BLOCKS_DIR=$(BUILD_ROOT) SDC=$(SDC_$(1))
settings = flow/setup.tcl flow/$(1).tcl $(PNR_HOOKS)
block_stamps = $(foreach block,$(BLOCKS_$(1)),$(BUILD_ROOT)/$(block)/abstract.stamp)
block_libs = $(foreach block,$(BLOCKS_$(1)),$(BUILD_ROOT)/$(block)/abstract/$(block)_SS.lib)
block_views = $(foreach block,$(BLOCKS_$(1)),$(BUILD_ROOT)/$(block)/views.stamp)
block_streams = $(foreach block,$(BLOCKS_$(1)),$(BUILD_ROOT)/$(block)/gds.stamp)
block_targets = $(foreach block,$(BLOCKS_$(1)),$(2)-$(if $(filter $(block),$(slice)),slice,top))

# Stages of one level
define level_rules

synth-$(2): $(foreach block,$(BLOCKS_$(1)),abstract-$(if $(filter $(block),$(slice)),slice,top))
	@mkdir -p $(BUILD_ROOT)/$(1)
	@printf '%s\n' $(RTL_FILES_$(1)) > $(BUILD_ROOT)/$(1)/rtl.list.new
	@cmp -s $(BUILD_ROOT)/$(1)/rtl.list.new $(BUILD_ROOT)/$(1)/rtl.list || mv $(BUILD_ROOT)/$(1)/rtl.list.new $(BUILD_ROOT)/$(1)/rtl.list
	$$(call stage,$(1),synth,tools/synth.tcl $(RTL_FILES_$(1)) $(SDC_$(1)) $$(call block_stamps,$(1)),$(BUILD_ROOT)/$(1)/synth.v,\
	    DESIGN=$(1) OUT_DIR=$(BUILD_ROOT)/$(1) RTL_LIST=$(BUILD_ROOT)/$(1)/rtl.list SDC=$(SDC_$(1)) \
	    BLACKBOXES='$(BLOCKS_$(1))' BLOCK_LIBS='$$(call block_libs,$(1))' $$(SYNTH))

floorplan-$(2): synth-$(2) $$(call block_targets,$(1),views)
	$$(call stage,$(1),floorplan,$(BUILD_ROOT)/$(1)/synth.stamp flow/floorplan.tcl flow/scan.tcl $$(call settings,$(1)) $$(call block_views,$(1)),$(BUILD_ROOT)/$(1)/floorplan.odb,\
	    $$(call stage_env,$(1)) $$(PNR) flow/floorplan.tcl)

pdn-$(2): floorplan-$(2)
	$$(call stage,$(1),pdn,$(BUILD_ROOT)/$(1)/floorplan.stamp flow/pdn.tcl $$(call settings,$(1)),$(BUILD_ROOT)/$(1)/pdn.odb,\
	    $$(call stage_env,$(1)) $$(PNR) flow/pdn.tcl)

place-$(2): pdn-$(2)
	$$(call stage,$(1),place,$(BUILD_ROOT)/$(1)/pdn.stamp flow/place.tcl flow/scan.tcl $(SDC_$(1)) $$(call settings,$(1)),$(BUILD_ROOT)/$(1)/place.def,\
	    $$(call stage_env,$(1)) $$(PNR) flow/place.tcl && \
	    $$(call stage_env,$(1)) IMAGE_STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl)

cts-$(2): place-$(2)
	$$(call stage,$(1),cts,$(BUILD_ROOT)/$(1)/place.stamp flow/cts.tcl $(SDC_$(1)) $$(call settings,$(1)),$(BUILD_ROOT)/$(1)/cts.odb,\
	    $$(call stage_env,$(1)) $$(PNR) flow/cts.tcl)

route-$(2): cts-$(2)
	$$(call stage,$(1),route,$(BUILD_ROOT)/$(1)/cts.stamp flow/route.tcl $(SDC_$(1)) $$(call settings,$(1)),$(BUILD_ROOT)/$(1)/route.odb,\
	    $$(call stage_env,$(1)) $$(PNR) flow/route.tcl)

final-$(2): route-$(2)
	$$(call stage,$(1),final,$(BUILD_ROOT)/$(1)/route.stamp flow/final.tcl flow/image.tcl $$(call settings,$(1)),$(BUILD_ROOT)/$(1)/final.def,\
	    $$(call stage_env,$(1)) $$(PNR) flow/final.tcl && \
	    $$(call stage_env,$(1)) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl)

gds-$(2): final-$(2) $$(call block_targets,$(1),gds)
	$$(call stage,$(1),gds,$(BUILD_ROOT)/$(1)/final.stamp flow/gds.py $$(call block_streams,$(1)),$(BUILD_ROOT)/$(1)/final.gds,\
	    $$(call stage_env,$(1)) BLOCKS='$(BLOCKS_$(1))' QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py)

check-$(2): place-$(2)
	python3 scripts/check_floorplan.py --level $(1) --build $(BUILD_ROOT)/$(1)

.PHONY: synth-$(2) floorplan-$(2) pdn-$(2) place-$(2) cts-$(2) route-$(2) final-$(2) gds-$(2) check-$(2)
endef

$(eval $(call level_rules,$(slice),slice))
$(eval $(call level_rules,$(top),top))

# Slice views for the top, one session per corner: early ones from the placement for synthesis,
# and the routed slice's for the top's layout and sign-off
abstract-slice: place-slice
	$(call stage,$(slice),abstract,$(BUILD_ROOT)/$(slice)/place.stamp flow/abstract.tcl $(SDC_$(slice)) $(VIEWS_SDC_$(slice)) $(call settings,$(slice)),$(BUILD_ROOT)/$(slice)/abstract/$(slice)_FF.lib,\
	    for corner in SS TT FF; do \
	        $(call stage_env,$(slice)) VIEWS_SDC=$(VIEWS_SDC_$(slice)) VIEW_STAGE=place VIEW_DIR=abstract CORNER=$$corner \
	            $(PNR) flow/abstract.tcl || exit 1; \
	    done)

views-slice: final-slice
	$(call stage,$(slice),views,$(BUILD_ROOT)/$(slice)/final.stamp flow/abstract.tcl $(SDC_$(slice)) $(VIEWS_SDC_$(slice)) $(call settings,$(slice)),$(BUILD_ROOT)/$(slice)/views/$(slice)_FF.lib,\
	    for corner in SS TT FF; do \
	        $(call stage_env,$(slice)) VIEWS_SDC=$(VIEWS_SDC_$(slice)) VIEW_STAGE=final VIEW_DIR=views CORNER=$$corner \
	            $(PNR) flow/abstract.tcl || exit 1; \
	    done)

# Both levels to GDS
layout: gds-slice gds-top

# Floorplan checks, and one that must fail on a moved pin
check: check-slice check-top

check-cases: place-slice
	python3 scripts/check_floorplan.py --level $(slice) --build $(BUILD_ROOT)/$(slice) \
	    --def tests/cases/mod_slice_moved_pin.def --expect-fail "pin side"

.PHONY: abstract-slice views-slice layout check check-cases

# The top's supply feed points in both of its sign-off configurations follow the grid settings, and the
# comparison fails once the bump columns move
FEED_CONFIGS = signoff/$(top).toml signoff/$(top)_raise.toml

feed-points:
	python3 scripts/bump_sources.py --check $(FEED_CONFIGS)

feed-points-bad-case:
	@mkdir -p $(BUILD_ROOT)/cases
	sed 's/^set bump_column_x .*/set bump_column_x 95.714/' flow/$(top).tcl > $(BUILD_ROOT)/cases/moved_bumps.tcl
	@if python3 scripts/bump_sources.py --check --settings $(BUILD_ROOT)/cases/moved_bumps.tcl $(FEED_CONFIGS); then \
	    echo "the feed point comparison passes with the bump columns moved 2 um"; exit 1; \
	else echo "the feed point comparison fails with the bump columns moved 2 um, as expected"; fi

.PHONY: feed-points feed-points-bad-case

# Continuous integration: sources and bench, slice flow to placement, equivalence, early checks
CI_OUT ?= $(BUILD_ROOT)/ci

ci:
	@mkdir -p $(CI_OUT)
	bash scripts/ci_checks.sh $(CI_OUT)

.PHONY: ci

# Pictures for the documents, small enough to commit
DOC_IMAGE_STAGE ?= place

pictures:
	@mkdir -p doc/img
	for level in $(slice) $(top); do \
	    DESIGN=$$level BUILD_DIR=$(BUILD_ROOT)/$$level BLOCKS_DIR=$(BUILD_ROOT) IMAGE_STAGE=$(DOC_IMAGE_STAGE) \
	    IMAGE_RESOLUTION=0.15 IMAGE_OUT=doc/img/$${level}_$(DOC_IMAGE_STAGE).png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl || exit 1; \
	done

.PHONY: pictures

# Verification checks

CHECKS ?= $(BUILD_ROOT)/checks

# Netlists come from the placed layouts until a later stage is named, for example NETLIST_STAGE=final
NETLIST_STAGE ?= place
netlist_of = $(CHECKS)/$(1)/$(NETLIST_STAGE).v
design_clocks = $(shell python3 -c 'import json,sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(1))

CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MODELS_mod_slice = macros/fakeram_256x64.v macros/fakeregfile_128x64.v
MODELS_mod_engine = $(MODELS_mod_slice) macros/fakeram7_64x256.v
MACRO_LIBS_mod_slice = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
CELL_ESTIMATE_mod_slice = 22000
CELL_ESTIMATE_mod_engine = 16000

# Write a netlist from a layout, without taps and fill
$(CHECKS)/%.v: $(BUILD_ROOT)/%.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "writing $@"
	@$(call stage_env,$(firstword $(subst /, ,$*))) NETLIST_DEF=$< NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl \
	    > $(basename $@)_netlist.log 2>&1 || { tail -n 20 $(basename $@)_netlist.log; rm -f $@; exit 1; }

# Slice netlist against the RTL, with scan held off
equiv_slice = $(EQUIV_CHECK) --top $(slice) --netlist $(1) --work $(2) --stages $(BUILD_ROOT)/$(slice)/synth_stages \
    $(addprefix --macro-lib ,$(MACRO_LIBS_mod_slice)) $(addprefix --clock ,$(call design_clocks,designs/mod_slice.json)) \
    --constant scan_en=0 --remove-port scan_out $(RTL_FILES_mod_slice)

equiv-slice: $(NETLIST_STAGE)-slice $(call netlist_of,$(slice))
	$(call equiv_slice,$(call netlist_of,$(slice)),$(CHECKS)/$(slice)/equiv)

equiv-bad-case: $(NETLIST_STAGE)-slice $(call netlist_of,$(slice))
	python3 scripts/edit_netlist.py tests/cases/mod_slice_swapped_ring_bits.edits $(call netlist_of,$(slice)) \
	    $(CHECKS)/$(slice)/swapped_ring_bits.v
	@status=0; $(call equiv_slice,$(CHECKS)/$(slice)/swapped_ring_bits.v,$(CHECKS)/$(slice)/equiv_bad) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence fails on the altered netlist, as expected"; \
	else echo "equivalence ended with $$status on the altered netlist, where 1 (not equivalent) was expected"; exit 1; fi

# Scan shift through every chain of each level
scan_sim = python3 scripts/scan_sim.py --top $(1) $(addprefix --netlist ,$(2)) --cells $(CELL_MODELS) \
    $(addprefix --model ,$(MODELS_$(1))) --simulator '$(SIM_GATES)' --work $(3)

scan-sim-slice: $(NETLIST_STAGE)-slice $(call netlist_of,$(slice))
	$(call scan_sim,$(slice),$(call netlist_of,$(slice)),$(CHECKS)/$(slice)/scan_sim)

scan-sim-top: $(NETLIST_STAGE)-top $(call netlist_of,$(top)) $(call netlist_of,$(slice))
	$(call scan_sim,$(top),$(call netlist_of,$(top)) $(call netlist_of,$(slice)),$(CHECKS)/$(top)/scan_sim)

scan-sim-bad-case: $(NETLIST_STAGE)-slice $(call netlist_of,$(slice))
	python3 scripts/edit_netlist.py tests/cases/mod_slice_broken_chain.edits $(call netlist_of,$(slice)) \
	    $(CHECKS)/$(slice)/broken_chain.v
	@status=0; $(call scan_sim,$(slice),$(CHECKS)/$(slice)/broken_chain.v,$(CHECKS)/$(slice)/scan_sim_bad) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "scan shift fails on the broken chain, as expected"; \
	else echo "scan shift ended with $$status on the broken chain, where 1 (a chain failed) was expected"; exit 1; fi

# Control signals known once both resets are applied, in the RTL and in the slice netlist
RESET_WATCH_mod_engine = adm0_grant adm1_grant adm2_grant adm3_grant egr_valid egr_crd_ready ring_in_ready ring_out_valid \
    $(foreach pipe,0 1 2 3,$(foreach port,mq_valid mq_ready crd_valid ring_in_valid ring_out_valid,u_slice$(pipe).$(port)))
RESET_WATCH_mod_slice = adm_grant mq_valid ring_out_valid
reset_sim_rtl = python3 scripts/reset_sim.py --top $(top) --rtl $(addprefix $(1),$(RTL_FILES_mod_engine)) \
    $(addprefix --model ,$(MODELS_mod_engine)) --watch $(RESET_WATCH_mod_engine) --simulator '$(SIM_RTL)' --work $(2)

reset-sim: reset-sim-rtl reset-sim-slice

reset-sim-rtl:
	$(call reset_sim_rtl,,$(CHECKS)/reset_sim)

reset-sim-slice: $(NETLIST_STAGE)-slice $(call netlist_of,$(slice))
	python3 scripts/reset_sim.py --top $(slice) --netlist $(call netlist_of,$(slice)) --cells $(CELL_MODELS) \
	    $(addprefix --model ,$(MODELS_mod_slice)) --watch $(RESET_WATCH_mod_slice) --simulator '$(SIM_GATES)' \
	    --work $(CHECKS)/$(slice)/reset_sim

reset-sim-bad-case:
	rm -rf $(CHECKS)/reset_bad && mkdir -p $(CHECKS)/reset_bad
	cp -r rtl $(CHECKS)/reset_bad/
	patch -p1 -d $(CHECKS)/reset_bad < tests/cases/egress_valid_without_reset.patch
	@status=0; $(call reset_sim_rtl,$(CHECKS)/reset_bad/,$(CHECKS)/reset_bad/run) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "reset simulation fails on the patched RTL, as expected"; \
	else echo "reset simulation ended with $$status on the patched RTL, where 1 (a signal unknown) was expected"; exit 1; fi

# SLVT share and cell count of each level
vt_share = python3 scripts/vt_share.py $(1) --lef $(firstword $(CELL_LEFS)) --lef $(lastword $(CELL_LEFS)) --estimate $(2)

vt-share: $(NETLIST_STAGE)-slice $(NETLIST_STAGE)-top
	@status=0; \
	$(call vt_share,$(BUILD_ROOT)/$(slice)/$(NETLIST_STAGE).def,$(CELL_ESTIMATE_mod_slice)) || status=1; \
	$(call vt_share,$(BUILD_ROOT)/$(top)/$(NETLIST_STAGE).def,$(CELL_ESTIMATE_mod_engine)) || status=1; \
	exit $$status

vt-share-slice: $(NETLIST_STAGE)-slice
	@$(call vt_share,$(BUILD_ROOT)/$(slice)/$(NETLIST_STAGE).def,$(CELL_ESTIMATE_mod_slice))

vt-share-bad-case:
	@status=0; $(call vt_share,tests/cases/mod_slice_slvt_heavy.def,$(CELL_ESTIMATE_mod_slice)) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "the Vt check fails on the SLVT-heavy case, as expected"; \
	else echo "the Vt check ended with $$status on the SLVT-heavy case, where 1 (over the cap) was expected"; exit 1; fi

# Static drop at the top's own cells, from the top's sign-off solution with the slices left out
IR_RUN ?= $(BUILD_ROOT)/$(top)/signoff-full
ir_cells = python3 scripts/ir_cells.py --power $(1) --ground $(2) --volts 0.7 --share 1.6 --exclude 'u_slice*'

ir-top-cells:
	$(call ir_cells,$(IR_RUN)/ir/VDD.voltage.csv,$(IR_RUN)/ir/VSS.voltage.csv)

# Drop at the top's ends of the vias onto the slices' pin straps, solved by the router's own analysis with
# the sign-off run's workload and sources, which spreads each slice's current over its pin straps
IR_LAYOUT ?= $(BUILD_ROOT)/$(top)
IR_SLICE_RUN ?= $(BUILD_ROOT)/$(slice)/signoff-full
IR_CONFIG ?= signoff/mod_engine.toml
ir_landing = PNR='$(PNR)' python3 scripts/ir_landing.py --share 1.6 --volts 0.7

ir-top-landing:
	$(ir_landing) --db $(IR_LAYOUT)/final.odb --instances $(IR_RUN)/power/instances.tsv \
	    --block $(slice)=$(IR_SLICE_RUN)/report.json --config $(IR_CONFIG) --limits signoff/mod_engine.limits.toml \
	    --signoff-ir $(IR_RUN)/ir --work $(IR_RUN)/ir-landing --table $(IR_RUN)/ir-landing/landing.csv

ir-landing-bad-case:
	@status=0; $(ir_landing) --table tests/cases/ir_landing_over_share.csv || status=$$?; \
	if [ $$status -eq 1 ]; then echo "the landing check fails on the table over the share, as expected"; \
	else echo "the landing check ended with $$status on the table over the share, where 1 was expected"; exit 1; fi

ir-top: ir-top-cells ir-top-landing

ir-cells-bad-case:
	@status=0; $(call ir_cells,tests/cases/ir_over_share_VDD.csv,tests/cases/ir_over_share_VSS.csv) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "the drop check fails on the solution over the share, as expected"; \
	else echo "the drop check ended with $$status on the solution over the share, where 1 was expected"; exit 1; fi

verify: equiv-slice scan-sim-slice scan-sim-top reset-sim vt-share
verify-cases: equiv-bad-case scan-sim-bad-case reset-sim-bad-case vt-share-bad-case ir-cells-bad-case \
    ir-landing-bad-case port-spread-bad-case

.PHONY: equiv-slice equiv-bad-case scan-sim-slice scan-sim-top scan-sim-bad-case reset-sim reset-sim-rtl \
    reset-sim-slice reset-sim-bad-case vt-share vt-share-bad-case ir-top-cells ir-cells-bad-case ir-top-landing ir-landing-bad-case \
    ir-top verify verify-cases

# Cells and flops of each unit, from a second synthesis that keeps every module, after two bad netlists fail
UNITS = $(BUILD_ROOT)/units
unit_synth = $(call stage,units/$(1),synth,tools/synth_units.tcl tools/synth.tcl $(RTL_FILES_$(1)) $(SDC_$(1)) $(call block_stamps,$(1)),$(UNITS)/$(1)/synth.v,\
    DESIGN=$(1) OUT_DIR=$(UNITS)/$(1) RTL_LIST=$(BUILD_ROOT)/$(1)/rtl.list SDC=$(SDC_$(1)) \
    BLACKBOXES='$(BLOCKS_$(1))' BLOCK_LIBS='$(call block_libs,$(1))' $(SYNTH_UNITS))

unit-sizes: synth-slice synth-top
	$(call unit_synth,$(slice))
	$(call unit_synth,$(top))
	python3 scripts/unit_sizes.py --slice tests/cases/unit_sizes_truncated tests/cases/unit_sizes_truncated \
	    --out $(UNITS)/truncated.rst --expect-fail "cannot parse"
	python3 scripts/unit_sizes.py --slice tests/cases/unit_sizes_miscount tests/cases/unit_sizes_miscount \
	    --out $(UNITS)/miscount.rst --expect-fail "add up to 9 of INVx1"
	python3 scripts/unit_sizes.py --slice $(UNITS)/$(slice) $(BUILD_ROOT)/$(slice) \
	    --top $(UNITS)/$(top) $(BUILD_ROOT)/$(top) --out doc/unit_sizes.rst

.PHONY: unit-sizes

# Flat timing of the whole engine from each level's sign-off netlist and parasitics
FLAT_SLICE_RUN ?= $(BUILD_ROOT)/$(slice)/signoff-full
FLAT_TOP_RUN ?= $(BUILD_ROOT)/$(top)/signoff-full

flat-timing:
	@mkdir -p $(BUILD_ROOT)/flat
	for corner in SS FF; do \
	    SLICE_RUN=$(FLAT_SLICE_RUN) TOP_RUN=$(FLAT_TOP_RUN) CORNER=$$corner REPORT_DIR=$(BUILD_ROOT)/flat \
	    $(PNR) scripts/flat_timing.tcl > $(BUILD_ROOT)/flat/flat_$$corner.log 2>&1 || { tail -n 20 $(BUILD_ROOT)/flat/flat_$$corner.log; exit 1; }; \
	    cat $(BUILD_ROOT)/flat/flat_$$corner.txt; \
	done
	$(call port_spread,$(BUILD_ROOT)/flat)

# Clock arrival at the port registers of both levels, within 30 ps at each corner
port_spread = status=0; python3 scripts/port_spread.py --limit 30 $(1)/flat_SS_ports.tsv $(1)/flat_FF_ports.tsv \
    > $(1)/ports.txt || status=$$?; cat $(1)/ports.txt; exit $$status

port-spread-bad-case:
	@status=0; python3 scripts/port_spread.py --limit 30 tests/cases/port_registers_skewed.tsv || status=$$?; \
	if [ $$status -eq 1 ]; then echo "the port register check fails on the skewed table, as expected"; \
	else echo "the port register check ended with $$status on the skewed table, where 1 was expected"; exit 1; fi

.PHONY: flat-timing port-spread-bad-case

# Sign-off runs. Each writes its exit status beside its folder and succeeds, so that a failing level does
# not stop the runs that do not need it; make signoff fails at the end if any run or own check failed.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 3
# $(1) configuration and its -D options, $(2) output folder, $(3) options of a partial run, which then takes
# no SIGNOFF_ARGS (a partial run has no figures to record)
signoff_run = signoff run $(1) -j $(SIGNOFF_CORES) --out $(2) $(if $(3),$(3),$(SIGNOFF_ARGS)); echo $$? > $(2).status

# The top's run reads the slice's verdict and power, so the slice goes first
signoff-base-slice: gds-slice
	$(call signoff_run,signoff/$(slice).toml,$(BUILD_ROOT)/$(slice)/signoff-full)

signoff-base-top: gds-top signoff-base-slice
	$(call signoff_run,signoff/$(top).toml,$(BUILD_ROOT)/$(top)/signoff-full)

# Sign-off's parasitics of each base level alone, which the level's ECO round reads, so that the revision
# need not wait for the base's whole runs. The extraction is the same as in a whole run.
signoff-parasitics-slice: gds-slice
	$(call signoff_run,signoff/$(slice).toml,$(BUILD_ROOT)/$(slice)/signoff-parasitics,--only parasitics)

signoff-parasitics-top: gds-top
	$(call signoff_run,signoff/$(top).toml,$(BUILD_ROOT)/$(top)/signoff-parasitics,--only parasitics)

# Own checks of the base
signoff-base-own: signoff-base-top
	@$(MAKE) -k flat-timing verify ir-top check NETLIST_STAGE=final; echo $$? > $(BUILD_ROOT)/own-base.status

signoff-base: signoff-base-own
	@$(call signoff_status,$(BUILD_ROOT)/$(slice)/signoff-full $(BUILD_ROOT)/$(top)/signoff-full $(BUILD_ROOT)/own-base)

# Both revisions: the base, the ECO rounds on it and the revision's sign-off
signoff_status = status=0; for run in $(1); do \
	    if [ "$$(cat $$run.status 2>/dev/null)" != 0 ]; then echo "$$run: failed"; status=1; fi; \
	done; echo "signoff: done, status $$status"; exit $$status

signoff-all: signoff-base-own signoff-raise-own

signoff:
	@$(MAKE) -k -j $(SIGNOFF_JOBS) signoff-all; \
	$(call signoff_status,$(addprefix $(BUILD_ROOT)/,$(slice)/signoff-full $(top)/signoff-full own-base \
	    $(slice)/raise/signoff-full $(top)/raise/signoff-full own-raise))

.PHONY: signoff-base-slice signoff-base-top signoff-parasitics-slice signoff-parasitics-top signoff-base-own signoff-base signoff-all signoff

# Hand-off views
include flow/views.mk

# Timing ECO rounds of the 1.0 GHz revision
include eco/eco.mk
