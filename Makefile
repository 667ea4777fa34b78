# Mirror-on-drop engine build

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_ROOT ?= build
# The flow times clk_core at 1.000 ns, so paths that an ECO cannot restructure already meet the clock raise
CORE_PERIOD_PS ?= 1000
export PLATFORM_DIR THREADS CORE_PERIOD_PS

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
	@sum=$$( { echo '$(3) $(TOOL_VERSIONS) $(CORE_PERIOD_PS)'; cat $(3); } | md5sum | cut -c1-32 ); \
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
settings = flow/setup.tcl flow/$(1).tcl
block_stamps = $(foreach block,$(BLOCKS_$(1)),$(BUILD_ROOT)/$(block)/abstract.stamp)
block_libs = $(foreach block,$(BLOCKS_$(1)),$(BUILD_ROOT)/$(block)/abstract/$(block)_SS.lib)

# Stages of one level
define level_rules

synth-$(2): $(foreach block,$(BLOCKS_$(1)),abstract-$(if $(filter $(block),$(slice)),slice,top))
	@mkdir -p $(BUILD_ROOT)/$(1)
	@printf '%s\n' $(RTL_FILES_$(1)) > $(BUILD_ROOT)/$(1)/rtl.list.new
	@cmp -s $(BUILD_ROOT)/$(1)/rtl.list.new $(BUILD_ROOT)/$(1)/rtl.list || mv $(BUILD_ROOT)/$(1)/rtl.list.new $(BUILD_ROOT)/$(1)/rtl.list
	$$(call stage,$(1),synth,tools/synth.tcl $(RTL_FILES_$(1)) $(SDC_$(1)) $$(call block_stamps,$(1)),$(BUILD_ROOT)/$(1)/synth.v,\
	    DESIGN=$(1) OUT_DIR=$(BUILD_ROOT)/$(1) RTL_LIST=$(BUILD_ROOT)/$(1)/rtl.list SDC=$(SDC_$(1)) \
	    BLACKBOXES='$(BLOCKS_$(1))' BLOCK_LIBS='$$(call block_libs,$(1))' $$(SYNTH))

floorplan-$(2): synth-$(2)
	$$(call stage,$(1),floorplan,$(BUILD_ROOT)/$(1)/synth.stamp flow/floorplan.tcl flow/scan.tcl $$(call settings,$(1)) $$(call block_stamps,$(1)),$(BUILD_ROOT)/$(1)/floorplan.odb,\
	    $$(call stage_env,$(1)) $$(PNR) flow/floorplan.tcl)

pdn-$(2): floorplan-$(2)
	$$(call stage,$(1),pdn,$(BUILD_ROOT)/$(1)/floorplan.stamp flow/pdn.tcl $$(call settings,$(1)),$(BUILD_ROOT)/$(1)/pdn.odb,\
	    $$(call stage_env,$(1)) $$(PNR) flow/pdn.tcl)

place-$(2): pdn-$(2)
	$$(call stage,$(1),place,$(BUILD_ROOT)/$(1)/pdn.stamp flow/place.tcl flow/scan.tcl $(SDC_$(1)) $$(call settings,$(1)),$(BUILD_ROOT)/$(1)/place.def,\
	    $$(call stage_env,$(1)) $$(PNR) flow/place.tcl && \
	    $$(call stage_env,$(1)) IMAGE_STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl)

check-$(2): place-$(2)
	python3 scripts/check_floorplan.py --level $(1) --build $(BUILD_ROOT)/$(1)

.PHONY: synth-$(2) floorplan-$(2) pdn-$(2) place-$(2) check-$(2)
endef

$(eval $(call level_rules,$(slice),slice))
$(eval $(call level_rules,$(top),top))

# Slice views for the top, one session per corner
abstract-slice: place-slice
	$(call stage,$(slice),abstract,$(BUILD_ROOT)/$(slice)/place.stamp flow/abstract.tcl $(SDC_$(slice)) $(VIEWS_SDC_$(slice)) $(call settings,$(slice)),$(BUILD_ROOT)/$(slice)/abstract/$(slice)_FF.lib,\
	    for corner in SS TT FF; do \
	        $(call stage_env,$(slice)) VIEWS_SDC=$(VIEWS_SDC_$(slice)) CORNER=$$corner $(PNR) flow/abstract.tcl || exit 1; \
	    done)

# Floorplan checks, and one that must fail on a moved pin
check: check-slice check-top

check-cases: place-slice
	python3 scripts/check_floorplan.py --level $(slice) --build $(BUILD_ROOT)/$(slice) \
	    --def tests/cases/mod_slice_moved_pin.def --expect-fail "pin side"

.PHONY: abstract-slice check check-cases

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
