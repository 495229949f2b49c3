# Scan chain check and shift simulation

FLOW_DIR ?= build/flow
SCAN_ODB ?= $(FLOW_DIR)/4_place.odb
SCAN_DIR := build/scan
SCAN_CASES := $(SCAN_DIR)/cases
SCAN_OPENROAD := openroad -no_init -exit

.PHONY: check-scan check-scan-test scan-shift scan-shift-test

check-scan: $(SCAN_ODB)
	@mkdir -p $(SCAN_DIR)
	@set -o pipefail; ODB=$(SCAN_ODB) CHAIN_REPORT=$(SCAN_DIR)/chains.txt $(SCAN_OPENROAD) scripts/check_scan.tcl 2>&1 \
		| tee $(SCAN_DIR)/check_scan.log | grep -E '^scan:|ERROR|Error'

scan-shift: $(SCAN_ODB)
	@ODB=$(SCAN_ODB) SCAN_OUT=$(SCAN_DIR)/shift bash scripts/scan_shift.sh

# Copies of the database with one fault each
$(SCAN_CASES)/%.odb: $(SCAN_ODB) tests/cases/scan_break.tcl
	@mkdir -p $(SCAN_CASES)
	@ODB=$(SCAN_ODB) SCAN_FAULT=$* SCAN_BROKEN_ODB=$@ $(SCAN_OPENROAD) tests/cases/scan_break.tcl > $(SCAN_CASES)/$*.log 2>&1 \
		|| { echo "scan: could not write the $* fault, see $(SCAN_CASES)/$*.log"; exit 1; }

# Run the chain check on a fault and expect its finding: fault, message
define scan_check_fails
	@echo "scan: chain check must fail on the $(1) fault"
	@! ODB=$(SCAN_CASES)/$(1).odb $(SCAN_OPENROAD) scripts/check_scan.tcl > $(SCAN_CASES)/check_$(1).log 2>&1
	@grep -E '^scan: FAIL' $(SCAN_CASES)/check_$(1).log | head -n 2
	@grep -q "$(2)" $(SCAN_CASES)/check_$(1).log
endef

SCAN_CHECK_FAULTS := loop swap lockup enable balance synchronizer
check-scan-test: $(foreach fault,$(SCAN_CHECK_FAULTS),$(SCAN_CASES)/$(fault).odb)
	$(call scan_check_fails,loop,FAIL chain 5 broken after)
	$(call scan_check_fails,swap,FAIL chain 8 ends at scan_out\[9\])
	$(call scan_check_fails,lockup,without a lockup latch on cfg_clk)
	$(call scan_check_fails,enable,FAIL every SE pin on scan_en)
	$(call scan_check_fails,balance,FAIL chains of .* balanced within)
	$(call scan_check_fails,synchronizer,FAIL chain 0 ends on synchronizer first stage)
	@echo "scan: chain check failed on every fault, as it must"

# Run the shift simulation on a fault and expect its finding: fault, message
define scan_shift_fails
	@echo "scan: shift simulation must fail on the $(1) fault"
	@! ODB=$(SCAN_CASES)/$(1).odb SCAN_OUT=$(SCAN_CASES)/shift_$(1) bash scripts/scan_shift.sh > $(SCAN_CASES)/shift_$(1).log 2>&1
	@grep -E '^scan: (FAIL chain [0-9]+ (has|expected)|shift simulation)' $(SCAN_CASES)/shift_$(1).log | head -n 3
	@grep -q "$(2)" $(SCAN_CASES)/shift_$(1).log
endef

# The gate fault leaves the chains intact, so only the simulation sees it
scan-shift-test: $(SCAN_CASES)/loop.odb $(SCAN_CASES)/gate.odb
	$(call scan_shift_fails,loop,FAIL chain 5 .*measured latency none)
	$(call scan_shift_fails,gate,FAIL chain [0-9]* expected after)
	@echo "scan: shift simulation failed on both faults, as it must"
