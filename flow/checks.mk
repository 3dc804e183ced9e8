# Project checks of the layout

# Floorplan and scan targets of the partition, on the stage that CI reaches
CHECK_STAGE ?= gpl
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(ECC_MACRO_LEFS)" \
            CHECK_SETTINGS=$(ROOT)/flow/ecc_channel/settings.tcl \
            CHECK_OUTLINE=$(ROOT)/flow/common/outline.tcl CHECK_LEGAL=$(if $(filter place,$(CHECK_STAGE)),1,0)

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

# Plant a square partition and require the aspect item to fail
# The copy keeps the partition's area in a square die, as on the first full
# pass, which gives a top of about 8.3 to 1.
.PHONY: check-floorplan-aspect-fault-ecc_channel
check-floorplan-aspect-fault-ecc_channel: $(ECC_DIR)/$(CHECK_STAGE).odb
	@echo "floorplan check of a square partition"
	@mkdir -p $(ECC_DIR)/fault
	sed -E 's/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;/DIEAREA ( 0 0 ) ( 132840 132840 ) ;/' \
	  $(ECC_DIR)/$(CHECK_STAGE).def > $(ECC_DIR)/fault/square.def
	@if cmp -s $(ECC_DIR)/$(CHECK_STAGE).def $(ECC_DIR)/fault/square.def; then echo "no die area to change"; exit 1; fi
	$(CHECK_ENV) CHECK_DEF=$(abspath $(ECC_DIR)/fault/square.def) \
	  $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | grep -E "^(FAIL|FLOORPLAN)" | tee $(ECC_DIR)/fault/square.txt
	@if grep -q "^FAIL aspect" $(ECC_DIR)/fault/square.txt; then echo "the check caught the square partition"; \
	 else echo "the check passed a square partition"; exit 1; fi
