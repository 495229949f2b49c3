# Layout checks on the final database

CHECK_DIR := build/checks
CHECK_OPENROAD := openroad -no_init -exit
CHECK_STA := sta -no_init -no_splash -exit
CHECK_ODB ?= $(FLOW_DIR)/6_final.odb
SPEF_SS ?= $(FLOW_DIR)/6_final.spef
SPEF_FF ?= $(FLOW_DIR)/6_final.spef
SPEF_TT ?= $(FLOW_DIR)/6_final.spef
TREELESS_ODB ?= $(FLOW_DIR)/4_place.odb

.PHONY: check-cells check-layers check-clocks layout-checks \
	check-cells-test check-layers-test check-clocks-test check-clocks-spef-test layout-checks-test \
	check-views check-views-test

# Run a check with its log, showing its result lines and keeping its status
define check_run
(set -o pipefail; $(2) 2>&1 | tee $(CHECK_DIR)/$(1).log | grep -E '^check:')
endef

# The databases are no prerequisites, so that a check never starts the flow.
# A missing database or SPEF fails the check.
check-cells:
	@mkdir -p $(CHECK_DIR)
	@echo "check: cells of $(CHECK_ODB)"
	@$(call check_run,cells,ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_cells.tcl)

check-layers:
	@mkdir -p $(CHECK_DIR)
	@echo "check: routing layers of $(CHECK_ODB)"
	@$(call check_run,layers,ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_layers.tcl)

# One corner per session, every corner even if one fails. An empty
# SPEF_SS or SPEF_FF estimates parasitics from placement instead.
check-clocks:
	@mkdir -p $(CHECK_DIR)
	@echo "check: clock trees of $(CHECK_ODB) at SS, TT and FF"
	@status=0; \
	$(call check_run,clocks_SS,ODB=$(CHECK_ODB) CORNER=SS SPEF=$(SPEF_SS) $(CHECK_OPENROAD) scripts/check_clocks.tcl) || status=1; \
	$(call check_run,clocks_TT,ODB=$(CHECK_ODB) CORNER=TT SPEF=$(SPEF_TT) $(CHECK_OPENROAD) scripts/check_clocks.tcl) || status=1; \
	$(call check_run,clocks_FF,ODB=$(CHECK_ODB) CORNER=FF SPEF=$(SPEF_FF) $(CHECK_OPENROAD) scripts/check_clocks.tcl) || status=1; \
	exit $$status

layout-checks: check-cells check-layers check-clocks

# Each check must fail on its bad input
check-cells-test:
	@mkdir -p $(CHECK_DIR)
	@echo "check: cell check must fail on a database out of every target"
	@ODB=$(CHECK_ODB) OUT=$(CHECK_DIR)/cells_bad.odb $(CHECK_OPENROAD) tests/cases/cells_bad_database.tcl > $(CHECK_DIR)/cells_bad_database.log 2>&1
	@! ODB=$(CHECK_DIR)/cells_bad.odb $(CHECK_OPENROAD) scripts/check_cells.tcl > $(CHECK_DIR)/cells_bad.log 2>&1
	@grep -q "FAIL hold buffers" $(CHECK_DIR)/cells_bad.log
	@grep -q "FAIL SLVT cells" $(CHECK_DIR)/cells_bad.log
	@grep -q "FAIL die .* long side west" $(CHECK_DIR)/cells_bad.log
	@grep -q "FAIL core .* long side west" $(CHECK_DIR)/cells_bad.log
	@echo "check: cell check failed on the bad database, as it must"

check-layers-test:
	@mkdir -p $(CHECK_DIR)
	@echo "check: layer check must fail on a clock wire on M8 and missing straps"
	@ODB=$(CHECK_ODB) OUT=$(CHECK_DIR)/layers_bad.odb $(CHECK_OPENROAD) tests/cases/layers_bad_database.tcl > $(CHECK_DIR)/layers_bad_database.log 2>&1
	@! ODB=$(CHECK_DIR)/layers_bad.odb $(CHECK_OPENROAD) scripts/check_layers.tcl > $(CHECK_DIR)/layers_bad.log 2>&1
	@grep -q "FAIL .* nets above M7, with via M8, wire M8" $(CHECK_DIR)/layers_bad.log
	@grep -q "FAIL VDD has 0 straps on M9" $(CHECK_DIR)/layers_bad.log
	@grep -q "FAIL VSS has 0 straps on M8" $(CHECK_DIR)/layers_bad.log
	@echo "check: layer check failed on the bad database, as it must"

check-clocks-test:
	@mkdir -p $(CHECK_DIR)
	@echo "check: clock check must fail on $(TREELESS_ODB), which has no clock tree"
	@! ODB=$(TREELESS_ODB) CORNER=SS SPEF= $(CHECK_OPENROAD) scripts/check_clocks.tcl > $(CHECK_DIR)/clocks_treeless.log 2>&1
	@grep -q "FAIL fclk has a buffer ahead of every register" $(CHECK_DIR)/clocks_treeless.log
	@grep -q "FAIL fclk mean insertion" $(CHECK_DIR)/clocks_treeless.log
	@echo "check: clock check failed on the database without a tree, as it must"

check-clocks-spef-test:
	@mkdir -p $(CHECK_DIR)
	@echo "check: clock check must fail on a SPEF without the clock-tree nets"
	@SPEF=$(SPEF_SS) OUT=$(CHECK_DIR)/clocks_bare.spef tclsh tests/cases/clocks_bare_spef.tcl > $(CHECK_DIR)/clocks_bare_spef.log 2>&1
	@! ODB=$(CHECK_ODB) CORNER=SS SPEF=$(CHECK_DIR)/clocks_bare.spef $(CHECK_OPENROAD) scripts/check_clocks.tcl > $(CHECK_DIR)/clocks_bare.log 2>&1
	@grep -q "FAIL .* clock nets missing from the SPEF" $(CHECK_DIR)/clocks_bare.log
	@echo "check: clock check failed on the SPEF without clock nets, as it must"

layout-checks-test: check-cells-test check-layers-test check-clocks-test check-clocks-spef-test

# Timing models against the flat block, one mode and corner at a time: an
# OpenROAD session on the database and SPEF that the views were written
# from, then an OpenSTA session with the late and the early model alone in
# a wrapper, since OpenROAD links no cell that has no LEF.
# VIEW_PLACEMENT_ESTIMATE=1 times a database that has no SPEF yet on the
# placement estimate, and is only a stand-in for the routed check.
VIEW_ODB ?= $(FLOW_DIR)/6_final.odb
VIEW_SPEF ?= $(FLOW_DIR)/6_final.spef
VIEW_PLACEMENT_ESTIMATE ?= 0
VIEW_CHECKS ?= func_SS func_TT func_FF shift_SS shift_TT shift_FF

check-views:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for view in $(VIEW_CHECKS); do \
	  echo "check: timing model $(VIEW_DIR)/ha_slice_$$view.lib"; \
	  MODE=$${view%_*} CORNER=$${view#*_} VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF) VIEW_PLACEMENT_ESTIMATE=$(VIEW_PLACEMENT_ESTIMATE) \
	    FLAT_TABLE=$(CHECK_DIR)/views_$${view}_flat.txt WRAPPER=$(CHECK_DIR)/views_wrapper.v \
	    $(CHECK_OPENROAD) scripts/check_views_flat.tcl > $(CHECK_DIR)/views_$${view}_flat.log 2>&1 \
	    || { echo "check: FAIL flat timing for $$view, see $(CHECK_DIR)/views_$${view}_flat.log"; status=1; continue; }; \
	  $(call check_run,views_$$view,VIEW_LIB=$(VIEW_DIR)/ha_slice_$$view.lib VIEW_MIN_LIB=$(VIEW_DIR)/ha_slice_$${view}_min.lib REFERENCE=$(CHECK_DIR)/views_$${view}_flat.txt \
	    WRAPPER=$(CHECK_DIR)/views_wrapper.v MODEL_TABLE=$(CHECK_DIR)/views_$${view}_model.txt $(CHECK_STA) scripts/check_views.tcl) \
	    && grep -q "^check: PASS ha_slice_$$view.lib, all" $(CHECK_DIR)/views_$$view.log \
	    || { echo "check: FAIL timing model $$view, see $(CHECK_DIR)/views_$$view.log"; status=1; }; \
	done; \
	exit $$status

# The model check must pass a model against its own figures and fail a copy
# with one arc moved by 10 ps at exactly that port. It reuses the wrapper
# and the figures of the functional SS model from check-views.
check-views-test:
	@mkdir -p $(CHECK_DIR)
	@echo "check: model check must pass the func SS model against its own figures"
	@VIEW_LIB=$(VIEW_DIR)/ha_slice_func_SS.lib VIEW_MIN_LIB=$(VIEW_DIR)/ha_slice_func_SS_min.lib REFERENCE=$(CHECK_DIR)/views_func_SS_model.txt WRAPPER=$(CHECK_DIR)/views_wrapper.v \
		$(CHECK_STA) scripts/check_views.tcl > $(CHECK_DIR)/views_self.log 2>&1
	@grep -q "^check: PASS ha_slice_func_SS.lib, all" $(CHECK_DIR)/views_self.log
	@echo "check: model check must fail on a copy with the setup arc of mesh_req_data[0] raised by 10 ps"
	@VIEW_LIB=$(VIEW_DIR)/ha_slice_func_SS.lib OUT=$(CHECK_DIR)/views_altered.lib PORT="mesh_req_data[0]" SHIFT=10 \
		tclsh tests/cases/views_altered_arc.tcl > $(CHECK_DIR)/views_altered_arc.log 2>&1
	@! VIEW_LIB=$(CHECK_DIR)/views_altered.lib VIEW_MIN_LIB=$(VIEW_DIR)/ha_slice_func_SS_min.lib REFERENCE=$(CHECK_DIR)/views_func_SS_model.txt WRAPPER=$(CHECK_DIR)/views_wrapper.v \
		$(CHECK_STA) scripts/check_views.tcl > $(CHECK_DIR)/views_altered.log 2>&1
	@grep -q "^check: FAIL mesh_req_data\[0\] .*setup model .*(+10.0)" $(CHECK_DIR)/views_altered.log
	@grep -q "^check: FAIL views_altered.lib, 1 of " $(CHECK_DIR)/views_altered.log
	@echo "check: model check failed on the altered arc alone, as it must"

# Reset levels in the RTL. RESET_RTL_ROOT reads the RTL of another checkout.
RESET_RTL_ROOT ?= .
RESET_CHECK_DIR ?= $(CHECK_DIR)/resets

.PHONY: check-resets

check-resets:
	@mkdir -p $(RESET_CHECK_DIR)
	@rm -f $(RESET_CHECK_DIR)/ha_slice.json
	@echo "check: reset levels of the RTL under $(RESET_RTL_ROOT)"
	@set -o pipefail; RTL_ROOT=$(RESET_RTL_ROOT) NETLIST=$(RESET_CHECK_DIR)/ha_slice.json \
		yosys -q -l $(RESET_CHECK_DIR)/yosys.log -c scripts/check_resets.tcl 2>&1 | grep '^check:' \
		|| { echo "check: ERROR Yosys could not elaborate the RTL, see $(RESET_CHECK_DIR)/yosys.log"; exit 1; }
	@set -o pipefail; python3 scripts/check_resets.py $(RESET_CHECK_DIR)/ha_slice.json scripts/check_resets.allow \
		2>&1 | tee $(RESET_CHECK_DIR)/check.log

# Show the reset check failing on a copy of the RTL whose command queue loads
# on the level copy of its resets again
RESET_BAD_ROOT := $(RESET_CHECK_DIR)/level_load

.PHONY: check-resets-test

check-resets-test:
	@rm -rf $(RESET_BAD_ROOT)
	@mkdir -p $(RESET_BAD_ROOT)
	@cp -r rtl $(RESET_BAD_ROOT)/
	@sed -i 's/!uclk_reset && !uclk_fifo_reset;/!uclk_reset_now \&\& !uclk_fifo_reset_now;/' $(RESET_BAD_ROOT)/rtl/cmd_fifo.sv
	@grep -q '!uclk_reset_now && !uclk_fifo_reset_now;' $(RESET_BAD_ROOT)/rtl/cmd_fifo.sv \
		|| { echo "check: ERROR the altered load line was not written"; exit 1; }
	@if $(MAKE) --no-print-directory check-resets RESET_RTL_ROOT=$(RESET_BAD_ROOT) \
		RESET_CHECK_DIR=$(RESET_BAD_ROOT)/out > $(RESET_BAD_ROOT)/check.log 2>&1; then \
		echo "check: ERROR the reset check passed the altered RTL"; exit 1; fi
	@for flop in holding_q read_binary_q read_gray_q mc_cmd_data; do \
		grep -q "u_cmd_fifo.$$flop" $(RESET_BAD_ROOT)/check.log \
		|| { echo "check: ERROR u_cmd_fifo.$$flop not named on the altered RTL"; exit 1; }; done
	@echo "check: reset check failed on the altered command queue, as it must"
