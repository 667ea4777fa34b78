# Hand-off views

VIEWS_ROOT = $(BUILD_ROOT)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_PERIOD_base = 1041.6
VIEW_PERIOD_raise = 1000
VIEWS_SDC_mod_engine ?= constraints/mod_engine_views.sdc

# Layout and sign-off run of each revision; the raise revision's come from the ECO rounds
VIEW_FROM_base_mod_slice ?= $(BUILD_ROOT)/$(slice)
VIEW_FROM_base_mod_engine ?= $(BUILD_ROOT)/$(top)
VIEW_FROM_raise_mod_slice ?= $(BUILD_ROOT)/$(slice)/raise
VIEW_FROM_raise_mod_engine ?= $(BUILD_ROOT)/$(top)/raise
VIEW_SIGNOFF_base_mod_slice ?= $(VIEW_FROM_base_mod_slice)/signoff-full
VIEW_SIGNOFF_base_mod_engine ?= $(VIEW_FROM_base_mod_engine)/signoff-full
VIEW_SIGNOFF_raise_mod_slice ?= $(VIEW_FROM_raise_mod_slice)/signoff-full
VIEW_SIGNOFF_raise_mod_engine ?= $(VIEW_FROM_raise_mod_engine)/signoff-full

# Slice views that the top of each revision was built and signed off against
SLICE_VIEWS_base ?= $(VIEW_FROM_base_mod_slice)/views
SLICE_VIEWS_raise ?= $(VIEW_FROM_raise_mod_slice)/views

# $(1) revision, $(2) level
view_from = $(VIEW_FROM_$(1)_$(2))
view_signoff = $(VIEW_SIGNOFF_$(1)_$(2))
view_dir = $(VIEWS_ROOT)/$(1)/$(2)
view_logs = views/$(1)/logs/$(2)
view_spefs = $(foreach corner,$(VIEW_CORNERS),$(call view_signoff,$(1),$(2))/parasitics/$(corner).spef)
slice_views = $(SLICE_VIEWS_$(1))/$(slice).lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS_$(1))/$(slice)_$(corner).lib)
view_inputs = $(addprefix $(call view_from,$(1),$(2))/final.,odb gds v) $(call view_signoff,$(1),$(2))/report.json \
    $(call view_spefs,$(1),$(2)) $(if $(filter $(slice),$(2)),$(call slice_views,$(1)))
view_env = DESIGN=$(2) BUILD_DIR=$(call view_from,$(1),$(2)) SDC=$(SDC_$(2)) VIEWS_SDC=$(VIEWS_SDC_$(2)) \
    VIEW_DB=$(call view_from,$(1),$(2))/final.odb VIEW_BLOCKS=$(VIEWS_ROOT)/$(1)/$(slice) CORE_PERIOD_PS=$(VIEW_PERIOD_$(1))
view_check = python3 scripts/check_views.py --level $(2) --dir $(call view_dir,$(1),$(2)) --period $(VIEW_PERIOD_$(1)) \
    --report $(call view_signoff,$(1),$(2))/report.json \
    $(if $(filter $(top),$(2)),--block $(VIEWS_ROOT)/$(1)/$(slice),--rebuilt $(BUILD_ROOT)/$(call view_logs,$(1),$(2))/rebuilt) \
    $(if $(filter raise,$(1)),--frozen $(VIEWS_ROOT)/base/$(2))

# Timing models and abstract of a level, one session a corner
# The slice's views are copied from those that the top was signed off against. The views written here from
# the same layout go beside the logs, and the check compares the two, so that a stale copy is not handed off.
view_timing = for corner in $(VIEW_CORNERS); do \
        $(call view_env,$(1),$(2)) CORNER=$$corner VIEW_REPORT=$(BUILD_ROOT)/$(call view_logs,$(1),$(2))/clocks_$$corner.rpt \
            VIEW_OUT=$(if $(filter $(slice),$(2)),$(BUILD_ROOT)/$(call view_logs,$(1),$(2))/rebuilt,$(call view_dir,$(1),$(2))) \
            $(PNR) flow/views.tcl || exit 1; \
    done $(if $(filter $(slice),$(2)),&& cp $(call slice_views,$(1)) $(call view_dir,$(1),$(2))/)

# Views of one level in one revision
define view_rules

views-$(1)-$(2)-inputs:
	@missing=0; \
	for file in $$(call view_inputs,$(1),$(2)); do \
	    [ -s $$$$file ] || { echo "views-$(1): $$$$file is missing or empty"; missing=1; }; \
	done; \
	if [ $$$$missing -ne 0 ]; then \
	    echo "views-$(1): $(2) cannot be handed off without the files above (VIEW_FROM_$(1)_$(2), VIEW_SIGNOFF_$(1)_$(2)$(if $(filter $(slice),$(2)), and SLICE_VIEWS_$(1)) name their folders)"; \
	    exit 1; \
	fi
	@mkdir -p $$(call view_dir,$(1),$(2)) $$(BUILD_ROOT)/$$(call view_logs,$(1),$(2))

views-$(1)-$(2)-gds: views-$(1)-$(2)-inputs
	$$(call stage,$$(call view_logs,$(1),$(2)),gds,$$(call view_from,$(1),$(2))/final.gds,$$(call view_dir,$(1),$(2))/$(2).gds,\
	    cp $$(call view_from,$(1),$(2))/final.gds $$(call view_dir,$(1),$(2))/$(2).gds)

views-$(1)-$(2)-netlist: views-$(1)-$(2)-inputs
	$$(call stage,$$(call view_logs,$(1),$(2)),netlist,$$(call view_from,$(1),$(2))/final.v,$$(call view_dir,$(1),$(2))/$(2).v,\
	    cp $$(call view_from,$(1),$(2))/final.v $$(call view_dir,$(1),$(2))/$(2).v)

views-$(1)-$(2)-spef: views-$(1)-$(2)-inputs
	$$(call stage,$$(call view_logs,$(1),$(2)),spef,$$(call view_spefs,$(1),$(2)),$$(call view_dir,$(1),$(2))/$(2)_FF.spef,\
	    for corner in $(VIEW_CORNERS); do \
	        cp $$(call view_signoff,$(1),$(2))/parasitics/$$$$corner.spef $$(call view_dir,$(1),$(2))/$(2)_$$$$corner.spef || exit 1; \
	    done)

views-$(1)-$(2)-timing: views-$(1)-$(2)-inputs $(if $(filter $(top),$(2)),views-$(1)-$(slice)-timing)
	$$(call stage,$$(call view_logs,$(1),$(2)),timing,$$(call view_from,$(1),$(2))/final.odb flow/views.tcl $(VIEWS_SDC_$(2)) \
	    $(SDC_$(2)) flow/views.mk $$(call settings,$(2)) $(if $(filter $(slice),$(2)),$$(call slice_views,$(1)),$$(BUILD_ROOT)/$$(call view_logs,$(1),$(slice))/timing.stamp),\
	    $$(call view_dir,$(1),$(2))/$(2)_FF.lib,$$(call view_timing,$(1),$(2)))

views-$(1)-$(2)-sdc: views-$(1)-$(2)-inputs $(if $(filter $(top),$(2)),views-$(1)-$(slice)-timing)
	$$(call stage,$$(call view_logs,$(1),$(2)),sdc,$$(call view_from,$(1),$(2))/final.odb flow/views.tcl flow/views.mk $(SDC_$(2)) \
	    $$(call settings,$(2)) $(if $(filter $(top),$(2)),$$(BUILD_ROOT)/$$(call view_logs,$(1),$(slice))/timing.stamp),\
	    $$(call view_dir,$(1),$(2))/$(2)_shift.sdc,\
	    for mode in $(VIEW_MODES); do \
	        $$(call view_env,$(1),$(2)) CORNER=SS VIEW_MODE=$$$$mode VIEW_OUT=$$(call view_dir,$(1),$(2)) \
	            $$(PNR) flow/views.tcl || exit 1; \
	    done)

views-$(1)-$(2): views-$(1)-$(2)-gds views-$(1)-$(2)-netlist views-$(1)-$(2)-spef views-$(1)-$(2)-timing views-$(1)-$(2)-sdc \
    $(if $(filter raise,$(1)),views-base-$(2))
	$$(call stage,$$(call view_logs,$(1),$(2)),check,scripts/check_views.py \
	    $$(addprefix $$(BUILD_ROOT)/$$(call view_logs,$(1),$(2))/,gds.stamp netlist.stamp spef.stamp timing.stamp sdc.stamp) \
	    $(if $(filter raise,$(1)),$$(BUILD_ROOT)/$$(call view_logs,base,$(2))/timing.stamp),\
	    $$(BUILD_ROOT)/$$(call view_logs,$(1),$(2))/check.log,$$(call view_check,$(1),$(2)))

.PHONY: views-$(1)-$(2)-inputs views-$(1)-$(2)-gds views-$(1)-$(2)-netlist views-$(1)-$(2)-spef views-$(1)-$(2)-timing \
    views-$(1)-$(2)-sdc views-$(1)-$(2)
endef

$(foreach revision,base raise,$(foreach level,$(slice) $(top),$(eval $(call view_rules,$(revision),$(level)))))

# Both levels of a revision, and both revisions
views-base: views-base-$(slice) views-base-$(top)
views-raise: views-raise-$(slice) views-raise-$(top)
views: views-base views-raise

# The view check must fail on a cut Liberty file, a LEF that lacks pins and parasitics of another design.
# Each case is the slice's base views with one file replaced.
view_case = echo "view check with $(2) in place of $(1)"; \
    work=$(VIEWS_ROOT)/cases/$(1); rm -rf $$work; mkdir -p $$work; \
    for file in $(call view_dir,base,$(slice))/*; do ln -s $$(realpath $$file) $$work/; done; \
    rm $$work/$(1); cp $(2) $$work/$(1); \
    python3 scripts/check_views.py --level $(slice) --dir $$work --period $(VIEW_PERIOD_base) \
        --report $(call view_signoff,base,$(slice))/report.json --expect-fail "$(3)" > $$work.log 2>&1 || status=1; \
    tail -n 2 $$work.log;

views-check-cases: views-base-$(slice)
	@status=0; \
	$(call view_case,$(slice)_SS.lib,tests/cases/mod_slice_views_cut.lib,does not parse) \
	$(call view_case,$(slice).lef,tests/cases/mod_slice_views_few_pins.lef,LEF pins against the netlist) \
	$(call view_case,$(slice)_TT.spef,tests/cases/mod_slice_views_other_design.spef,design mod_engine) \
	exit $$status

.PHONY: views-base views-raise views views-check-cases
