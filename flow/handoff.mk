# Hand-off package for chip integration

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_ECC = $(HANDOFF_DIR)/ecc_channel
HANDOFF_TOP = $(HANDOFF_DIR)/stettler_ecc
HANDOFF_JOBS ?= 4

# Every view of both levels in one folder
# The recursion runs the corners' timing views and the IR runs side by side.
.PHONY: handoff handoff-package
handoff:
	$(MAKE) -j$(HANDOFF_JOBS) handoff-package
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@find $(HANDOFF_DIR) -type f | sort

# Copy a view into the package
define handoff_copy
	@mkdir -p $(dir $@)
	cp $< $@
endef

# Partition views
HANDOFF_ECC_VIEWS = ecc_channel.gds ecc_channel.lef $(foreach corner,$(ECC_VIEW_CORNERS),ecc_channel_$(corner).lib)
HANDOFF_ECC_OUTPUTS = ecc_channel.v $(foreach corner,$(ECC_VIEW_CORNERS),ecc_channel_$(corner).spef) \
                      $(foreach mode,$(ECC_MODES),ecc_channel_$(mode).sdc)
HANDOFF_ECC_FILES = $(addprefix $(HANDOFF_ECC)/,ecc_channel.odb $(HANDOFF_ECC_VIEWS) $(HANDOFF_ECC_OUTPUTS))

$(HANDOFF_ECC)/ecc_channel.odb: $(ECC_DIR)/final.odb
	$(handoff_copy)

$(addprefix $(HANDOFF_ECC)/,$(HANDOFF_ECC_VIEWS)): $(HANDOFF_ECC)/%: $(ECC_DIR)/views/%
	$(handoff_copy)

$(addprefix $(HANDOFF_ECC)/,$(HANDOFF_ECC_OUTPUTS)): $(HANDOFF_ECC)/%: $(ECC_HANDOFF)/%
	$(handoff_copy)

# Top views
HANDOFF_TOP_OUTPUTS = stettler_ecc.gds stettler_ecc.lef stettler_ecc.v \
                      $(foreach corner,$(TOP_VIEW_CORNERS),stettler_ecc_$(corner).lib stettler_ecc_$(corner).spef) \
                      $(foreach mode,$(TOP_MODES),stettler_ecc_$(mode).sdc)
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/,stettler_ecc.odb $(HANDOFF_TOP_OUTPUTS))

$(HANDOFF_TOP)/stettler_ecc.odb: $(TOP_DIR)/final.odb
	$(handoff_copy)

$(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_OUTPUTS)): $(HANDOFF_TOP)/%: $(TOP_HANDOFF)/%
	$(handoff_copy)

# The top's typical views read the partition's typical view, which the layout
# stages do not need, so it is named here.
$(TOP_HANDOFF)/stettler_ecc_TT.lib $(TOP_HANDOFF)/stettler_ecc_TT.spef: $(CHANNEL_VIEWS)/ecc_channel_TT.lib

# Results of the project's checks that the package reads
# make signoff leaves them behind, so a check runs here only when its result
# is missing or older than a layout.
HANDOFF_LAYOUTS = $(ECC_DIR)/final.odb $(TOP_DIR)/final.odb
HANDOFF_IR_RESULTS = $(foreach run,$(IR_RUNS),$(PROJECT_CHECK_DIR)/$(run).txt)
HANDOFF_STAGGER_RESULT = $(PROJECT_CHECK_DIR)/flat-shift-SS.txt
HANDOFF_TEST_RESULTS = $(TOP_SCAN_DIR)/chains.json $(PROJECT_CHECK_DIR)/scan-stettler_ecc.txt \
                       $(PROJECT_CHECK_DIR)/mbist-stettler_ecc.txt $(PROJECT_CHECK_DIR)/mbist-fault-stettler_ecc.txt

$(TOP_SCAN_DIR)/chains.json $(PROJECT_CHECK_DIR)/scan-stettler_ecc.txt &: $(HANDOFF_LAYOUTS)
	$(MAKE) check-scan-stettler_ecc

$(PROJECT_CHECK_DIR)/mbist-stettler_ecc.txt: $(HANDOFF_LAYOUTS)
	$(MAKE) check-mbist-stettler_ecc

$(PROJECT_CHECK_DIR)/mbist-fault-stettler_ecc.txt: $(HANDOFF_LAYOUTS) $(PROJECT_CHECK_DIR)/mbist-stettler_ecc.txt
	$(MAKE) check-mbist-fault-stettler_ecc

$(HANDOFF_STAGGER_RESULT): $(HANDOFF_LAYOUTS) $(subst %,SS,$(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF))
	$(MAKE) flat-shift-SS

$(HANDOFF_IR_RESULTS): $(PROJECT_CHECK_DIR)/%.txt: $(HANDOFF_LAYOUTS)
	$(MAKE) $*

# Runs that share a bench folder or a partition result go one after another
$(PROJECT_CHECK_DIR)/ir-stettler_ecc-workload.txt: $(PROJECT_CHECK_DIR)/ir-ecc_channel-workload.txt
$(PROJECT_CHECK_DIR)/ir-stettler_ecc-shift.txt: $(PROJECT_CHECK_DIR)/ir-ecc_channel-shift.txt \
                                               $(PROJECT_CHECK_DIR)/scan-stettler_ecc.txt

# Scan and MBIST descriptions
HANDOFF_DESCRIPTIONS = $(TEST_DESCRIPTION_DIR)/stettler_ecc_scan.txt $(TEST_DESCRIPTION_DIR)/stettler_ecc_mbist.txt

# The top's shift IR run traces the chains again into the same table, so the
# descriptions wait for it.
$(HANDOFF_DESCRIPTIONS) &: $(TOP_SCAN_DIR)/chains.json scripts/write_test_descriptions.py \
                           | $(PROJECT_CHECK_DIR)/ir-stettler_ecc-shift.txt
	$(MAKE) test-descriptions

# Check each description against the simulations of the netlists
# $(call check_descriptions,SCAN DESCRIPTION,MBIST DESCRIPTION)
check_descriptions = $(PYTHON) scripts/check_test_descriptions.py --scan $(1) --mbist $(2) \
  --scan-result $(PROJECT_CHECK_DIR)/scan-stettler_ecc.txt --chains $(TOP_SCAN_DIR)/chains.json \
  --mbist-result $(PROJECT_CHECK_DIR)/mbist-stettler_ecc.txt \
  --mbist-fault $(PROJECT_CHECK_DIR)/mbist-fault-stettler_ecc.txt --mbist-bench tests/cases/mbist_tb.sv

.PHONY: check-descriptions-stettler_ecc check-descriptions-fault-stettler_ecc
check-descriptions-stettler_ecc: $(HANDOFF_DESCRIPTIONS) $(HANDOFF_TEST_RESULTS)
	$(call project_check,descriptions-stettler_ecc,$(call check_descriptions,$(word 1,$(HANDOFF_DESCRIPTIONS)),$(word 2,$(HANDOFF_DESCRIPTIONS))))

# Copies with chain 17 one flop longer and the SRAM of fail bit 17 moved to u_chan4
DESCRIPTION_FAULTS = $(PROJECT_CHECK_DIR)/faults/descriptions
check-descriptions-fault-stettler_ecc: $(HANDOFF_DESCRIPTIONS) $(HANDOFF_TEST_RESULTS)
	@mkdir -p $(DESCRIPTION_FAULTS)
	awk -F'\t' -v OFS='\t' '$$1 == 17 {$$4 = $$4 + 1} {print}' $(word 1,$(HANDOFF_DESCRIPTIONS)) > $(DESCRIPTION_FAULTS)/scan.txt
	sed 's#^17\t19\tu_chan3/#17\t19\tu_chan4/#' $(word 2,$(HANDOFF_DESCRIPTIONS)) > $(DESCRIPTION_FAULTS)/mbist.txt
	@if cmp -s $(word 1,$(HANDOFF_DESCRIPTIONS)) $(DESCRIPTION_FAULTS)/scan.txt \
	    || cmp -s $(word 2,$(HANDOFF_DESCRIPTIONS)) $(DESCRIPTION_FAULTS)/mbist.txt; then \
	  echo "no row to change in a description"; exit 1; fi
	$(call planted_check,descriptions-fault-scan,\
	  $(call check_descriptions,$(DESCRIPTION_FAULTS)/scan.txt,$(word 2,$(HANDOFF_DESCRIPTIONS))),chain 17:)
	$(call planted_check,descriptions-fault-mbist,\
	  $(call check_descriptions,$(word 1,$(HANDOFF_DESCRIPTIONS)),$(DESCRIPTION_FAULTS)/mbist.txt),fail bit 17:)

project-check-faults: check-descriptions-fault-stettler_ecc

# The descriptions enter the package only once they match the simulations
$(HANDOFF_TOP)/stettler_ecc_scan.txt $(HANDOFF_TOP)/stettler_ecc_mbist.txt: \
  $(HANDOFF_TOP)/%: $(TEST_DESCRIPTION_DIR)/% | check-descriptions-stettler_ecc
	$(handoff_copy)

# Stagger report
$(HANDOFF_TOP)/stettler_ecc_stagger.rpt: $(HANDOFF_STAGGER_RESULT) scripts/write_stagger_report.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/write_stagger_report.py --result $< --output $@

# IR drop of both levels at the workload's own power
# The project's IR check runs at 1.25 times the workload and in shift. These
# runs repeat its workload run at 1.0 times, with the top taking the
# partition's power from the partition's run at the same scale.
HANDOFF_IR_SCALED = ir-ecc_channel-workload-1.0x ir-stettler_ecc-workload-1.0x
HANDOFF_IR_SCALED_DIR = $(PROJECT_CHECK_DIR)/ir-1.0x
.PHONY: $(HANDOFF_IR_SCALED)
$(HANDOFF_IR_SCALED): private IR_SCALE_workload = 1.0
$(HANDOFF_IR_SCALED): private IR_PARTITION_RESULT_stettler_ecc = $(PROJECT_CHECK_DIR)/ir-ecc_channel-%-1.0x.txt
$(HANDOFF_IR_SCALED): ir-%-workload-1.0x:
	$(call project_check,ir-$*-workload-1.0x,$(call ir_session,$*,workload,,$(HANDOFF_IR_SCALED_DIR)))

ir-stettler_ecc-workload-1.0x: ir-ecc_channel-workload-1.0x

# Drop maps, each with both rails
# $(call ir_map,LEVEL,VOLTAGE FILES,TITLE)
HANDOFF_MAP_LEFS_ecc_channel = $(ECC_MACRO_LEFS)
HANDOFF_MAP_LEFS_stettler_ecc = $(CHANNEL_LEF)
ir_map = mkdir -p $(dir $@) && $(PYTHON) scripts/draw_ir_map.py --def $(IR_DEF_$(1)) \
  $(foreach lef,$(HANDOFF_MAP_LEFS_$(1)),--lef $(lef)) --rail VDD=$(2)_VDD.csv --rail VSS=$(2)_VSS.csv \
  --supply $(IR_SUPPLY) --title "$(3)" --output $@

# $(call handoff_maps,LEVEL)
define handoff_maps
$(HANDOFF_DIR)/$(1)/$(1)_ir_workload_1.00x.png: ir-$(1)-workload-1.0x scripts/draw_ir_map.py
	$$(call ir_map,$(1),$(HANDOFF_IR_SCALED_DIR)/$(1)_workload,$(1) static drop at the workload's power)

$(HANDOFF_DIR)/$(1)/$(1)_ir_workload_1.25x.png: $(PROJECT_CHECK_DIR)/ir-$(1)-workload.txt scripts/draw_ir_map.py
	$$(call ir_map,$(1),$(IR_DIR)/$(1)_workload,$(1) static drop at 1.25 times the workload's power)

$(HANDOFF_DIR)/$(1)/$(1)_ir_shift.png: $(PROJECT_CHECK_DIR)/ir-$(1)-shift.txt scripts/draw_ir_map.py
	$$(call ir_map,$(1),$(IR_DIR)/$(1)_shift,$(1) static drop in shift with random scan data)

HANDOFF_IR_MAPS += $(HANDOFF_DIR)/$(1)/$(1)_ir_workload_1.00x.png $(HANDOFF_DIR)/$(1)/$(1)_ir_workload_1.25x.png \
                   $(HANDOFF_DIR)/$(1)/$(1)_ir_shift.png
HANDOFF_IR_MAP_ARGS += --map $(1):workload:1.00=$(HANDOFF_DIR)/$(1)/$(1)_ir_workload_1.00x.png \
                       --map $(1):workload:1.25=$(HANDOFF_DIR)/$(1)/$(1)_ir_workload_1.25x.png \
                       --map $(1):shift:1.00=$(HANDOFF_DIR)/$(1)/$(1)_ir_shift.png
endef
HANDOFF_IR_MAPS :=
HANDOFF_IR_MAP_ARGS :=
$(foreach level,ecc_channel stettler_ecc,$(eval $(call handoff_maps,$(level))))

# IR reports of both levels, the top's with the sum of the levels
HANDOFF_IR_REPORTS = $(HANDOFF_ECC)/ecc_channel_ir.rpt $(HANDOFF_TOP)/stettler_ecc_ir.rpt
HANDOFF_IR_ALL_RESULTS = $(HANDOFF_IR_RESULTS) $(foreach run,$(HANDOFF_IR_SCALED),$(PROJECT_CHECK_DIR)/$(run).txt)
$(HANDOFF_IR_REPORTS) &: $(HANDOFF_IR_MAPS) $(HANDOFF_IR_RESULTS) $(HANDOFF_IR_SCALED) scripts/write_ir_report.py
	$(PYTHON) scripts/write_ir_report.py --supply $(IR_SUPPLY) $(foreach result,$(HANDOFF_IR_ALL_RESULTS),--run $(result)) \
	  $(HANDOFF_IR_MAP_ARGS) --report ecc_channel=$(HANDOFF_ECC)/ecc_channel_ir.rpt \
	  --report stettler_ecc=$(HANDOFF_TOP)/stettler_ecc_ir.rpt

handoff-package: handoff-ecc_channel handoff-stettler_ecc $(HANDOFF_ECC_FILES) $(HANDOFF_TOP_FILES) \
                 $(HANDOFF_TOP)/stettler_ecc_scan.txt $(HANDOFF_TOP)/stettler_ecc_mbist.txt \
                 $(HANDOFF_TOP)/stettler_ecc_stagger.rpt $(HANDOFF_IR_REPORTS)
