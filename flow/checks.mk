# Project checks of the layout

# Floorplan and scan targets of the partition, on the stage that CI reaches
CHECK_STAGE ?= gpl
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(ECC_MACRO_LEFS)" \
            CHECK_SETTINGS=$(ROOT)/flow/ecc_channel/settings.tcl CHECK_LEGAL=$(if $(filter place,$(CHECK_STAGE)),1,0)

.PHONY: check-floorplan-ecc_channel check-floorplan-fault-ecc_channel
check-floorplan-ecc_channel: $(ECC_DIR)/$(CHECK_STAGE).odb
	@echo "floorplan check of ecc_channel after $(CHECK_STAGE)"
	$(CHECK_ENV) CHECK_DEF=$(abspath $(ECC_DIR)/$(CHECK_STAGE).def) \
	  $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|check|FLOORPLAN)" | tee $(ECC_DIR)/check_floorplan.txt
	@tail -1 $(ECC_DIR)/check_floorplan.txt | grep -q "CHECK PASS"

# Plant a bad floorplan and require the check to fail on it
# The copy turns the log SRAM's pins away from the logic and moves one PHY pin
# onto the north edge.
check-floorplan-fault-ecc_channel: $(ECC_DIR)/$(CHECK_STAGE).odb
	@echo "floorplan check of a planted fault"
	@mkdir -p $(ECC_DIR)/fault
	python3 scripts/plant_floorplan_fault $(ECC_DIR)/$(CHECK_STAGE).def $(ECC_DIR)/fault/bad.def
	$(CHECK_ENV) CHECK_DEF=$(abspath $(ECC_DIR)/fault/bad.def) \
	  $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | grep -E "^(FAIL|FLOORPLAN)" | tee $(ECC_DIR)/fault/check.txt
	@if tail -1 $(ECC_DIR)/fault/check.txt | grep -q "CHECK FAIL"; then echo "the check caught the planted fault"; \
	 else echo "the check passed a bad floorplan"; exit 1; fi
