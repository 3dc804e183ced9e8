# Top stettler_ecc: synthesis to detailed placement

TOP_DIR := $(BUILD)/stettler_ecc
TOP_LOGS := $(TOP_DIR)/logs
TOP_SDC ?= constraints/stettler_ecc/func.sdc
TOP_SDC_FILES = $(sort $(wildcard constraints/stettler_ecc/*.sdc))
TOP_RTL = $(sort $(wildcard rtl/common/*_pkg.sv) $(wildcard rtl/top/*_pkg.sv)) \
          $(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)))
TOP_THREADS ?= 4
TOP_RESETS = core_rst_n presetn trst_n

# The partition enters as its abstract and its slow timing view
CHANNEL_VIEWS ?= $(BUILD)/ecc_channel/views
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/ecc_channel.lef
CHANNEL_LIB ?= $(CHANNEL_VIEWS)/ecc_channel_SS.lib

TOP_FLOW = flow/common/setup.tcl flow/common/scan.tcl tools/pnr_hook.tcl
TOP_ENV = DESIGN=stettler_ecc RESULTS=$(abspath $(TOP_DIR)) FLOW_DIR=$(ROOT)/flow \
          FLOW_THREADS=$(TOP_THREADS) MACRO_LEFS="$(abspath $(CHANNEL_LEF))" \
          MACRO_LIBS="$(abspath $(CHANNEL_LIB))" FLOW_SDC=$(abspath $(TOP_SDC))

# Hash the content of a stage's inputs and its command
# The key file is rewritten only when the hash changes, so a stage reruns after
# a real change of its inputs and never for a new date alone.
define top_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of stettler_ecc $(notdir $(basename $@)) changed"; fi
endef

# Run a layout stage and keep its log
# $(call top_stage,NAME,SCRIPT,ENVIRONMENT)
define top_stage
	@mkdir -p $(TOP_LOGS)
	@echo "$(1) of stettler_ecc"
	$(TOP_ENV) $(3) $(PNR_RUN) $(2) > $(TOP_LOGS)/$(1).log 2>&1 || { tail -30 $(TOP_LOGS)/$(1).log; exit 1; }
endef

.PHONY: synth-stettler_ecc floorplan-stettler_ecc place-stettler_ecc
synth-stettler_ecc: $(TOP_DIR)/synth.v
floorplan-stettler_ecc: $(TOP_DIR)/floorplan.odb
place-stettler_ecc: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png

# Synthesis with the partition as a black box
$(TOP_DIR)/synth.key: $(TOP_RTL) $(TOP_SDC_FILES) $(CHANNEL_LIB) tools/synth.tcl tools/tools.mk FORCE
	$(call top_key,$(SYNTH_RUN) $(TOP_THREADS) $(TOP_RESETS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.key
	@mkdir -p $(TOP_LOGS)
	@echo "synthesis of stettler_ecc"
	SYNTH_TOP=stettler_ecc SYNTH_OUT=$(abspath $(TOP_DIR)) SYNTH_FILES="$(abspath $(TOP_RTL))" \
	SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_MACRO_LIBS="$(abspath $(CHANNEL_LIB))" FLOW_THREADS=$(TOP_THREADS) \
	SYNTH_RESETS="$(TOP_RESETS)" \
	  $(SYNTH_RUN) > $(TOP_LOGS)/synth.log 2>&1 || { tail -20 $(TOP_LOGS)/synth.log; exit 1; }
	@grep -h "cells" $(TOP_DIR)/results.rpt | head -5

# Floorplan, partitions, ports, power grid and scan flops
$(TOP_DIR)/floorplan.key: $(TOP_DIR)/synth.v $(TOP_SDC_FILES) $(CHANNEL_LEF) $(CHANNEL_LIB) \
                          $(TOP_FLOW) flow/stettler_ecc/floorplan.tcl flow/stettler_ecc/pdn.tcl \
                          flow/stettler_ecc/stagger.tcl FORCE
	$(call top_key,$(PNR_RUN) $(TOP_THREADS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.key
	$(call top_stage,floorplan,flow/stettler_ecc/floorplan.tcl,STAGE_NETLIST=$(abspath $(TOP_DIR)/synth.v))

# Placement, scan stitching and repair
$(TOP_DIR)/place.key: $(TOP_DIR)/floorplan.odb $(TOP_SDC_FILES) $(CHANNEL_LEF) $(CHANNEL_LIB) \
                      $(TOP_FLOW) flow/stettler_ecc/place.tcl flow/stettler_ecc/stagger.tcl FORCE
	$(call top_key,$(PNR_RUN) $(TOP_THREADS))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.key
	$(call top_stage,place,flow/stettler_ecc/place.tcl,STAGE_DB=$(abspath $(TOP_DIR)/floorplan.odb))
	@grep -h "^stettler_ecc" $(TOP_DIR)/reports/place_summary.rpt

# Picture of the placed top
$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/stettler_ecc/picture.tcl
	MACRO_LEFS="$(abspath $(CHANNEL_LEF))" PICTURE_DEF=$(abspath $(TOP_DIR)/place.def) PICTURE=$(abspath $@) \
	  $(PICTURE_RUN) flow/stettler_ecc/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
