# Physical flow through placement

FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
THREAD_COUNT ?= 8
export FLOW_DIR DESIGN_JSON THREAD_COUNT

OPENROAD := openroad -no_init -exit
FLOW_LOGS := $(FLOW_DIR)/logs
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
FLOW_SETTINGS := flow/settings.tcl flow/libraries.tcl flow/wire_rc.tcl
SDC_FILES := $(wildcard constraints/*.sdc)
FUNC_SDC_FILES := constraints/func.sdc constraints/common.sdc

.PHONY: synth cell-count floorplan pdn place cts route eco final gds layout-image unit-image unit-counts congestion-map final-timing views timing image flow-ci flow-check \
	flow-check-test check-floorplan check-floorplan-test FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb timing image

# Each stage reruns when the content of its inputs changes. The hash file is
# rewritten only then, because make compares dates and a checkout or a
# touched file would otherwise redo every stage.
define hash_inputs
	@mkdir -p $(@D) $(FLOW_LOGS)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run a tool with its log, showing its progress lines and keeping its status
define logged
	@echo "flow: $(1)"
	@set -o pipefail; $(2) 2>&1 | tee $(FLOW_LOGS)/$(1).log | { grep -E '^(synth|floorplan|place|scan|cts|repair|route|eco|stream|image|views|report|check):|ERROR|Error' || true; }
endef

FORCE:

# Synthesis
$(FLOW_DIR)/synth.md5: FORCE $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/abc_delay.script $(FLOW_SETTINGS)
	$(hash_inputs)
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.md5
	$(call logged,1_synth,yosys -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(FLOW_DIR)/reports/synth_stat.txt

# Cell count by module, from a hierarchical synthesis
cell-count: $(FLOW_DIR)/synth.md5 scripts/unit_counts.py
	$(call logged,cell_count,SYNTH_HIERARCHY=1 yosys -c flow/synth.tcl)
	@set -o pipefail; $(PYTHON_EXE) scripts/unit_counts.py --synthesis $(FLOW_DIR)/reports/synth_cells_by_module.txt | tee $(FLOW_DIR)/reports/synth_cells_by_unit.rst

# Floorplan
$(FLOW_DIR)/floorplan.md5: FORCE $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/pins.tcl $(FLOW_SETTINGS)
	$(hash_inputs)
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.md5
	$(call logged,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# Power grid
$(FLOW_DIR)/pdn.md5: FORCE $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS)
	$(hash_inputs)
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.md5
	$(call logged,3_pdn,$(OPENROAD) flow/pdn.tcl)

# Placement
$(FLOW_DIR)/place.md5: FORCE $(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl $(FUNC_SDC_FILES) $(FLOW_SETTINGS)
	$(hash_inputs)
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/place.md5
	$(call logged,4_place,$(OPENROAD) flow/place.tcl)

# Clock trees, then timing repair in each mode
CORNER_FILES := flow/corners.tcl
$(FLOW_DIR)/tree.md5: FORCE $(FLOW_DIR)/4_place.odb flow/cts.tcl flow/clock_untangle.tcl flow/clock_balance.tcl $(FUNC_SDC_FILES) $(FLOW_SETTINGS)
	$(hash_inputs)
$(FLOW_DIR)/5_1_tree.odb: $(FLOW_DIR)/tree.md5
	$(call logged,5_1_tree,$(OPENROAD) flow/cts.tcl)

# Each repair session loads one mode at one corner: setup and hold in the
# functional mode at SS, then hold at FF, then hold in shift at both
REPAIR_INPUTS := flow/repair.tcl flow/after_tree.tcl $(CORNER_FILES) $(SDC_FILES) $(FLOW_SETTINGS)
define repair_stage
$(FLOW_DIR)/$(1).md5: FORCE $(FLOW_DIR)/$(2).odb $(REPAIR_INPUTS)
	$$(hash_inputs)
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).md5
	$$(call logged,$(1),MODE=$(3) CORNER=$(4) STAGE=$(1) STAGE_IN=$(2).odb $$(OPENROAD) flow/repair.tcl)
endef
$(eval $(call repair_stage,5_2_func_ss,5_1_tree,func,SS))
$(eval $(call repair_stage,5_3_func_ff,5_2_func_ss,func,FF))
$(eval $(call repair_stage,5_4_shift_ss,5_3_func_ff,shift,SS))
$(eval $(call repair_stage,5_cts,5_4_shift_ss,shift,FF))
cts: $(FLOW_DIR)/5_cts.odb

# Routing
$(FLOW_DIR)/guides.md5: FORCE $(FLOW_DIR)/5_cts.odb flow/global_route.tcl flow/route_layers.tcl flow/clock_balance.tcl $(FUNC_SDC_FILES) $(FLOW_SETTINGS)
	$(hash_inputs)
$(FLOW_DIR)/6_1_guides.odb: $(FLOW_DIR)/guides.md5
	$(call logged,6_1_guides,$(OPENROAD) flow/global_route.tcl)

$(FLOW_DIR)/grt.md5: FORCE $(FLOW_DIR)/6_1_guides.odb flow/route_repair.tcl flow/route_layers.tcl flow/clock_balance.tcl flow/after_tree.tcl $(CORNER_FILES) $(FUNC_SDC_FILES) $(FLOW_SETTINGS)
	$(hash_inputs)
$(FLOW_DIR)/6_1_grt.odb: $(FLOW_DIR)/grt.md5
	$(call logged,6_1_grt,$(OPENROAD) flow/route_repair.tcl)

# Hold in each mode at each corner after the repair on the global-route
# wires, one session each, on the placement estimate. On run R5 at FF, the
# extracted hold slack of signoff's failing endpoints read up to 19.4 ps
# worse than the global-route estimate (11.0 ps on average over 61
# functional endpoints), and at SS the placement estimate read 4.8 ps more
# hold slack than the global-route one, hence the margin of 25 ps. Chain
# hops get 15 ps (flow/route_hold.tcl).
HOLD_INPUTS := flow/route_hold.tcl flow/guide_check.tcl flow/route_layers.tcl flow/after_tree.tcl $(CORNER_FILES) $(SDC_FILES) $(FLOW_SETTINGS)
define hold_stage
$(FLOW_DIR)/$(1).md5: FORCE $(FLOW_DIR)/$(2).odb $(HOLD_INPUTS)
	$$(hash_inputs)
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).md5
	$$(call logged,$(1),MODE=$(3) CORNER=$(4) STAGE=$(1) STAGE_IN=$(2).odb HOLD_MARGIN=$(5) HOP_MARGIN=$(6) $$(OPENROAD) flow/route_hold.tcl)
endef
$(eval $(call hold_stage,6_1_hold_func_ff,6_1_grt,func,FF,25,15))
$(eval $(call hold_stage,6_1_hold_func_tt,6_1_hold_func_ff,func,TT,25,15))
$(eval $(call hold_stage,6_1_hold_shift_ss,6_1_hold_func_tt,shift,SS,25,15))
$(eval $(call hold_stage,6_1_hold_shift_ff,6_1_hold_shift_ss,shift,FF,25,15))
$(eval $(call hold_stage,6_1_hold,6_1_hold_shift_ff,shift,TT,25,15))

$(FLOW_DIR)/drt.md5: FORCE $(FLOW_DIR)/6_1_hold.odb flow/detail_route.tcl flow/guide_check.tcl $(FLOW_SETTINGS)
	$(hash_inputs)
$(FLOW_DIR)/6_2_route.odb: $(FLOW_DIR)/drt.md5
	$(call logged,6_2_route,$(OPENROAD) flow/detail_route.tcl)

# Grid via stacks that the router's checker finds against signal wires
$(FLOW_DIR)/supply.md5: FORCE $(FLOW_DIR)/6_2_route.odb flow/supply_clear.tcl $(FLOW_SETTINGS)
	$(hash_inputs)
$(FLOW_DIR)/6_2_supply.odb: $(FLOW_DIR)/supply.md5
	$(call logged,6_2_supply,STEP=clear $(OPENROAD) flow/supply_clear.tcl)
	$(call logged,6_2_supply_check,STEP=check $(OPENROAD) flow/supply_clear.tcl)
route: $(FLOW_DIR)/6_2_supply.odb

# Timing ECO on the routed database: one extraction, then a session for
# each mode at SS, FF and TT on those parasitics that swaps threshold
# flavours only, so that no net needs a new route
$(FLOW_DIR)/eco_input.md5: FORCE $(FLOW_DIR)/6_2_supply.odb flow/eco_extract.tcl $(FLOW_SETTINGS)
	$(hash_inputs)
$(FLOW_DIR)/6_3_eco_input.spef: $(FLOW_DIR)/eco_input.md5
	$(call logged,6_3_eco_extract,$(OPENROAD) flow/eco_extract.tcl)

ECO_INPUTS := $(FLOW_DIR)/6_3_eco_input.spef flow/eco.tcl flow/eco_apply.tcl flow/after_tree.tcl $(CORNER_FILES) $(SDC_FILES) $(FLOW_SETTINGS)
define eco_stage
$(FLOW_DIR)/$(1).md5: FORCE $(FLOW_DIR)/$(2).odb $(ECO_INPUTS)
	$$(hash_inputs)
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).md5
	$$(call logged,$(1),MODE=$(3) CORNER=$(4) STAGE=$(1) STAGE_IN=$(2).odb $$(OPENROAD) flow/eco.tcl)
	$$(call logged,$(1)_apply,STAGE=$(1) STAGE_IN=$(2).odb $$(OPENROAD) flow/eco_apply.tcl)
endef
$(eval $(call eco_stage,6_3_eco_func_ss,6_2_supply,func,SS))
$(eval $(call eco_stage,6_3_eco_func_ff,6_3_eco_func_ss,func,FF))
$(eval $(call eco_stage,6_3_eco_func_tt,6_3_eco_func_ff,func,TT))
$(eval $(call eco_stage,6_3_eco_shift_ss,6_3_eco_func_tt,shift,SS))
$(eval $(call eco_stage,6_3_eco_shift_ff,6_3_eco_shift_ss,shift,FF))
$(eval $(call eco_stage,6_3_eco,6_3_eco_shift_ff,shift,TT))
eco: $(FLOW_DIR)/6_3_eco.odb

# Fill, extraction, netlist and GDS
FINAL_INPUT ?= 6_3_eco
export FINAL_INPUT
$(FLOW_DIR)/final.md5: FORCE $(FLOW_DIR)/$(FINAL_INPUT).odb flow/final.tcl $(FLOW_SETTINGS)
	$(hash_inputs)
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.md5
	$(call logged,6_final,$(OPENROAD) flow/final.tcl)
final: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/stream.py
	$(call logged,6_stream,$(PYTHON_EXE) flow/stream.py $(FLOW_DIR))
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.gds flow/layout_image.py
	$(call logged,6_image,QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_image.py $< $@)
layout-image: $(FLOW_DIR)/6_final.png

# Standard cells by unit, from the final or any other stage's database
UNIT_ODB ?= $(FLOW_DIR)/6_final.odb
UNIT_IMAGE ?= $(FLOW_DIR)/$(notdir $(basename $(UNIT_ODB)))_units.png
$(UNIT_IMAGE): $(UNIT_ODB) flow/unit_dump.tcl flow/unit_image.py
	@mkdir -p $(@D) $(FLOW_LOGS)
	$(call logged,units,UNIT_ODB=$(UNIT_ODB) UNIT_DATA=$(basename $@).txt $(OPENROAD) flow/unit_dump.tcl)
	$(call logged,units_image,QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/unit_image.py $(basename $@).txt $@)
unit-image: $(UNIT_IMAGE)

# Cell counts by unit, from the cell list of the unit picture
unit-counts: $(UNIT_IMAGE) scripts/unit_counts.py
	@set -o pipefail; $(PYTHON_EXE) scripts/unit_counts.py $(basename $(UNIT_IMAGE)).txt | tee $(basename $(UNIT_IMAGE))_counts.rst

# Congestion maps of the horizontal layers from the global-route guides
CONGESTION_ODB ?= $(FLOW_DIR)/6_1_grt.odb
congestion-map: $(CONGESTION_ODB) flow/congestion_dump.tcl flow/congestion_map.py
	$(call logged,congestion,CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_DATA=$(FLOW_DIR)/reports/congestion_guides.txt $(OPENROAD) flow/congestion_dump.tcl)
	@for layer in M4 M6; do $(PYTHON_EXE) flow/congestion_map.py $(FLOW_DIR)/reports/congestion_guides.txt $$layer $(FLOW_DIR)/congestion_$$layer.png || exit 1; done

# Final timing by mode and corner, one session each
FINAL_REPORTS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(FLOW_DIR)/reports/final_$(mode)_$(corner).txt))
$(FLOW_DIR)/reports/final_%.txt: $(FLOW_DIR)/6_final.odb flow/final_report.tcl $(CORNER_FILES) $(SDC_FILES)
	$(call logged,final_$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/final_report.tcl)
final-timing: $(FINAL_REPORTS)

# Hand-off views: an abstract, and a late and an early timing model for
# each mode and corner, the early one written beside the late one as
# ha_slice_MODE_CORNER_min.lib
VIEW_DIR ?= build/views
$(VIEW_DIR)/ha_slice_%.lib: $(FLOW_DIR)/6_final.odb flow/views.tcl flow/write_model.tcl $(CORNER_FILES) $(SDC_FILES)
	$(call logged,views_$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) VIEW_DIR=$(VIEW_DIR) $(OPENROAD) flow/views.tcl)
views: $(foreach mode,func shift,$(foreach corner,SS TT FF,$(VIEW_DIR)/ha_slice_$(mode)_$(corner).lib))

# Timing by mode and the placement picture
$(FLOW_DIR)/report.md5: FORCE $(FLOW_DIR)/4_place.odb flow/report.tcl $(SDC_FILES) $(FLOW_SETTINGS)
	$(hash_inputs)
$(FLOW_DIR)/reports/timing_%.txt: $(FLOW_DIR)/report.md5
	$(call logged,report_$*,MODE=$* $(OPENROAD) flow/report.tcl)
timing: $(FLOW_DIR)/reports/timing_func.txt $(FLOW_DIR)/reports/timing_shift.txt

$(FLOW_DIR)/4_place.png: $(FLOW_DIR)/4_place.odb flow/image.tcl
	$(call logged,image,QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/image.tcl)
image: $(FLOW_DIR)/4_place.png

# Checks through placement
flow-check: $(FLOW_DIR)/4_place.odb
	$(call logged,check_func,MODE=func $(OPENROAD) flow/check.tcl)
	$(call logged,check_shift,MODE=shift $(OPENROAD) flow/check.tcl)

check-floorplan: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/2_floorplan.odb
	$(call logged,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)

# Each check must fail on its bad input
flow-check-test: $(FLOW_DIR)/4_place.odb
	@echo "flow: check must fail on an SDC that names a missing port"
	@! MODE=func CHECK_SDC=tests/cases/sdc_unmatched.sdc $(OPENROAD) flow/check.tcl > $(FLOW_LOGS)/check_unmatched.log 2>&1
	@grep -q "matches nothing" $(FLOW_LOGS)/check_unmatched.log
	@echo "flow: check must fail on an SDC that leaves outputs unconstrained"
	@! MODE=func CHECK_SDC=tests/cases/sdc_unconstrained.sdc $(OPENROAD) flow/check.tcl > $(FLOW_LOGS)/check_unconstrained.log 2>&1
	@grep -q "unconstrained endpoint" $(FLOW_LOGS)/check_unconstrained.log
	@echo "flow: check failed on both bad inputs, as it must"

check-floorplan-test: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/2_floorplan.odb
	@echo "flow: floorplan check must fail on settings with a wrong orientation, layer and core"
	@! FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1
	@grep -q "FAIL orientation" $(FLOW_LOGS)/check_floorplan_bad.log
	@grep -q "FAIL routing layers" $(FLOW_LOGS)/check_floorplan_bad.log
	@grep -q "FAIL core setting" $(FLOW_LOGS)/check_floorplan_bad.log
	@echo "flow: floorplan check failed on the bad settings, as it must"

flow-ci: place flow-check check-floorplan flow-check-test check-floorplan-test
