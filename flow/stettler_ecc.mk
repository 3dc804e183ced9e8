# Top stettler_ecc: synthesis to GDS and hand-off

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

.PHONY: synth-stettler_ecc floorplan-stettler_ecc place-stettler_ecc cts-stettler_ecc route-stettler_ecc \
        eco-stettler_ecc final-stettler_ecc handoff-stettler_ecc
synth-stettler_ecc: $(TOP_DIR)/synth.v
floorplan-stettler_ecc: $(TOP_DIR)/floorplan.odb
place-stettler_ecc: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png
cts-stettler_ecc: $(TOP_DIR)/cts.odb $(TOP_DIR)/reports/cts_clock_func.rpt $(TOP_DIR)/reports/cts_clock_shift.rpt
route-stettler_ecc: $(TOP_DIR)/route.odb
eco-stettler_ecc: $(TOP_DIR)/eco.odb
final-stettler_ecc: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.png \
                    $(TOP_DIR)/reports/final_clock_func.rpt $(TOP_DIR)/reports/final_clock_shift.rpt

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

# Synthesis with the partition known only by its RTL ports
# CI holds the top's constraints to their limits on this netlist, since it
# needs no layout of the partition.
BOX_DIR := $(BUILD)/stettler_ecc-box
CHANNEL_RTL = $(sort $(wildcard rtl/channel/*.sv))

.PHONY: synth-stettler_ecc-box
synth-stettler_ecc-box: $(BOX_DIR)/synth.v

$(BOX_DIR)/synth.key: $(TOP_RTL) $(CHANNEL_RTL) $(TOP_SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call top_key,$(SYNTH_RUN) $(TOP_THREADS) $(TOP_RESETS) box)

$(BOX_DIR)/synth.v: $(BOX_DIR)/synth.key
	@mkdir -p $(BOX_DIR)/logs
	@echo "synthesis of stettler_ecc with ecc_channel as a black box"
	SYNTH_TOP=stettler_ecc SYNTH_OUT=$(abspath $(BOX_DIR)) SYNTH_FILES="$(abspath $(TOP_RTL) $(CHANNEL_RTL))" \
	SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_BLACKBOXES=ecc_channel FLOW_THREADS=$(TOP_THREADS) \
	SYNTH_RESETS="$(TOP_RESETS)" \
	  $(SYNTH_RUN) > $(BOX_DIR)/logs/synth.log 2>&1 || { tail -20 $(BOX_DIR)/logs/synth.log; exit 1; }
	@grep -h "cells" $(BOX_DIR)/results.rpt | head -5

# Floorplan, partitions, ports, power grid and scan flops
$(TOP_DIR)/floorplan.key: $(TOP_DIR)/synth.v $(TOP_SDC_FILES) $(CHANNEL_LEF) $(CHANNEL_LIB) \
                          $(TOP_FLOW) flow/stettler_ecc/floorplan.tcl flow/common/outline.tcl flow/stettler_ecc/pdn.tcl \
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

# Layout stages after placement time the slow and the fast corner together
TOP_CORNER_ENV = MACRO_LIBS_SS="$(abspath $(CHANNEL_VIEWS)/ecc_channel_SS.lib)" \
                 MACRO_LIBS_FF="$(abspath $(CHANNEL_VIEWS)/ecc_channel_FF.lib)" \
                 CHANNEL_VIEW_SS="$(abspath $(CHANNEL_VIEWS)/ecc_channel_SS.lib)" \
                 CHANNEL_VIEW_FF="$(abspath $(CHANNEL_VIEWS)/ecc_channel_FF.lib)"
TOP_CHANNEL_VIEWS = $(CHANNEL_LEF) $(CHANNEL_VIEWS)/ecc_channel_SS.lib $(CHANNEL_VIEWS)/ecc_channel_FF.lib
TOP_STAGE_FLOW = flow/stettler_ecc/corners.tcl flow/stettler_ecc/settings.tcl flow/stettler_ecc/stagger.tcl \
                 flow/stettler_ecc/clocks.tcl flow/stettler_ecc/ports.tcl flow/common/stage_checks.tcl tools/pnr_hook.tcl \
                 flow/common/extract.tcl

# Clock tree, balance of the groups and repair at both corners
$(TOP_DIR)/cts.key: $(TOP_DIR)/place.odb $(TOP_SDC_FILES) $(TOP_CHANNEL_VIEWS) $(TOP_STAGE_FLOW) \
                    flow/stettler_ecc/cts.tcl FORCE
	$(call top_key,$(PNR_RUN) $(TOP_THREADS))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.key
	$(call top_stage,cts,flow/stettler_ecc/cts.tcl,STAGE_DB=$(abspath $(TOP_DIR)/place.odb) $(TOP_CORNER_ENV))
	@grep -h "^clock tree: \(group\|aim\|APB\)\|^clock tree round 3\|^hold cells" $(TOP_LOGS)/cts.log
	@cat $(TOP_DIR)/reports/cts_summary.rpt

# Global and detailed routing, repair, fill and the route check
$(TOP_DIR)/route.key: $(TOP_DIR)/cts.odb $(TOP_SDC_FILES) $(TOP_CHANNEL_VIEWS) $(TOP_STAGE_FLOW) \
                      flow/stettler_ecc/route.tcl FORCE
	$(call top_key,$(PNR_RUN) $(TOP_THREADS))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.key
	$(call top_stage,route,flow/stettler_ecc/route.tcl,STAGE_DB=$(abspath $(TOP_DIR)/cts.odb) FLOW_TREE_BUILT=1 $(TOP_CORNER_ENV))
	@grep -h "^global route\|^route check" $(TOP_LOGS)/route.log

# ECO on the routed database: delayed top scan inputs and trimmed shift strings
$(TOP_DIR)/eco.key: $(TOP_DIR)/route.odb $(TOP_SDC_FILES) $(TOP_CHANNEL_VIEWS) $(TOP_STAGE_FLOW) \
                    flow/stettler_ecc/eco.tcl FORCE
	$(call top_key,$(PNR_RUN) $(TOP_THREADS))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.key
	$(call top_stage,eco,flow/stettler_ecc/eco.tcl,STAGE_DB=$(abspath $(TOP_DIR)/route.odb) FLOW_TREE_BUILT=1 $(TOP_CORNER_ENV))
	@grep -h "^eco\|^shift trim\|^shift trimmed" $(TOP_LOGS)/eco.log

# Final database, extracted timing and counts
$(TOP_DIR)/final.key: $(TOP_DIR)/eco.odb $(TOP_SDC_FILES) $(TOP_CHANNEL_VIEWS) $(TOP_STAGE_FLOW) \
                      flow/stettler_ecc/final.tcl FORCE
	$(call top_key,$(PNR_RUN) $(TOP_THREADS))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.key
	$(call top_stage,final,flow/stettler_ecc/final.tcl,STAGE_DB=$(abspath $(TOP_DIR)/eco.odb) FLOW_TREE_BUILT=1 $(TOP_CORNER_ENV))
	@cat $(TOP_DIR)/reports/final_summary.rpt

# Clock arrivals by group in func and shift, after the tree and at the end
$(TOP_DIR)/reports/cts_clock_%.rpt: $(TOP_DIR)/cts.odb flow/stettler_ecc/clock_report.tcl
	$(call top_stage,cts_clock_$*,flow/stettler_ecc/clock_report.tcl,STAGE_DB=$(abspath $(TOP_DIR)/cts.odb) \
	  FLOW_TREE_BUILT=1 $(TOP_CORNER_ENV) FLOW_SDC=$(abspath constraints/stettler_ecc/$*.sdc) REPORT_STAGE=cts REPORT_MODE=$*)
	@grep -h "skew\|gap" $@

$(TOP_DIR)/reports/final_clock_%.rpt: $(TOP_DIR)/final.odb flow/stettler_ecc/clock_report.tcl
	$(call top_stage,final_clock_$*,flow/stettler_ecc/clock_report.tcl,STAGE_DB=$(abspath $(TOP_DIR)/final.odb) \
	  FLOW_TREE_BUILT=1 $(TOP_CORNER_ENV) FLOW_SDC=$(abspath constraints/stettler_ecc/$*.sdc) REPORT_STAGE=final REPORT_MODE=$*)
	@grep -h "skew\|gap" $@

# Merged GDS: kit cells from their GDS and the partition's own GDS under its
# eight instances. The technology file is made at run time, because its LEF
# paths count from the DEF's folder.
TOP_GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
TOP_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
CHANNEL_GDS ?= $(CHANNEL_VIEWS)/ecc_channel.gds
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(CHANNEL_GDS)
	@echo "GDS of stettler_ecc"
	@mkdir -p $(TOP_DIR)/gds
	$(GDS_TECH_RUN) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(abspath $(TOP_DIR))/gds/stettler_ecc.lyt \
	  --lef-files $(TOP_CELL_LEFS) $(abspath $(CHANNEL_LEF)) --reference-dir $(abspath $(TOP_DIR)) > $(TOP_LOGS)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' $(GDS_MERGE_RUN) -rd design_name=stettler_ecc -rd in_def=$(abspath $(TOP_DIR))/final.def \
	  -rd in_files="$(TOP_GDS_CELLS) $(abspath $(CHANNEL_GDS))" -rd seal_file="" -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(TOP_DIR))/gds/stettler_ecc.lyt -rd layer_map="" >> $(TOP_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	@test -s $@

# Picture of the routed top
$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/stettler_ecc/picture.tcl
	MACRO_LEFS="$(abspath $(CHANNEL_LEF))" PICTURE_DEF=$(abspath $(TOP_DIR)/final.def) PICTURE=$(abspath $@) \
	  $(PICTURE_RUN) flow/stettler_ecc/picture.tcl > $(TOP_LOGS)/final_picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/final_picture.log; exit 1; }

# Hand-off: GDS, abstract, timing models, netlist, SPEF per corner, SDC per mode
# Each timing model and SPEF comes from a session with one corner loaded.
TOP_MODES = func shift capture mbist
TOP_VIEW_CORNERS = SS TT FF
TOP_HANDOFF = $(TOP_DIR)/handoff
TOP_VIEW_ENV = DESIGN=stettler_ecc RESULTS=$(abspath $(TOP_DIR)) FLOW_DIR=$(ROOT)/flow FLOW_THREADS=$(TOP_THREADS) \
               MACRO_LEFS="$(abspath $(CHANNEL_LEF))" STAGE_DB=$(abspath $(TOP_DIR)/final.odb) FLOW_TREE_BUILT=1
handoff-stettler_ecc: $(TOP_HANDOFF)/stettler_ecc.gds $(TOP_HANDOFF)/stettler_ecc.lef $(TOP_HANDOFF)/stettler_ecc.v \
                      $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_HANDOFF)/stettler_ecc_$(corner).lib) \
                      $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_HANDOFF)/stettler_ecc_$(corner).spef) \
                      $(foreach mode,$(TOP_MODES),$(TOP_HANDOFF)/stettler_ecc_$(mode).sdc)
	@ls $(TOP_HANDOFF)

$(TOP_HANDOFF)/stettler_ecc.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_HANDOFF)/stettler_ecc.v: $(TOP_DIR)/final.odb
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/final.v $@

$(TOP_HANDOFF)/stettler_ecc.lef: $(TOP_DIR)/final.odb flow/common/views.tcl
	@mkdir -p $(dir $@)
	$(TOP_VIEW_ENV) MACRO_LIBS="$(abspath $(CHANNEL_LIB))" FLOW_SDC=$(abspath $(TOP_SDC)) VIEW_KIND=lef VIEW_TOP_LAYER=M7 \
	VIEW_BAND_MASTERS=ecc_channel \
	VIEW_OUT=$(abspath $@) $(PNR_RUN) flow/common/views.tcl > $(TOP_LOGS)/handoff_lef.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/handoff_lef.log; exit 1; }

# The timing models come from the constraints without their driving cells,
# which would otherwise count the port buffer into every arc.
TOP_VIEW_SDC = $(TOP_DIR)/views/sdc/$(notdir $(TOP_SDC))
$(TOP_VIEW_SDC): $(TOP_SDC_FILES)
	@mkdir -p $(dir $@)
	for file in $^; do grep -v "set_driving_cell" $$file > $(dir $@)$$(basename $$file); done

$(TOP_HANDOFF)/stettler_ecc_%.lib: $(TOP_DIR)/final.odb flow/common/views.tcl $(TOP_VIEW_SDC)
	@mkdir -p $(dir $@)
	$(TOP_VIEW_ENV) MACRO_LIBS="$(abspath $(CHANNEL_VIEWS)/ecc_channel_$*.lib)" FLOW_SDC=$(abspath $(TOP_VIEW_SDC)) FLOW_CORNER=$* \
	VIEW_KIND=lib VIEW_OUT=$(abspath $@) $(PNR_RUN) flow/common/views.tcl > $(TOP_LOGS)/handoff_lib_$*.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/handoff_lib_$*.log; exit 1; }

$(TOP_HANDOFF)/stettler_ecc_%.spef: $(TOP_DIR)/final.odb flow/common/views.tcl flow/common/extract.tcl
	@mkdir -p $(dir $@)
	$(TOP_VIEW_ENV) MACRO_LIBS="$(abspath $(CHANNEL_VIEWS)/ecc_channel_$*.lib)" FLOW_SDC=$(abspath $(TOP_SDC)) FLOW_CORNER=$* \
	VIEW_KIND=spef VIEW_OUT=$(abspath $@) $(PNR_RUN) flow/common/views.tcl > $(TOP_LOGS)/handoff_spef_$*.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/handoff_spef_$*.log; exit 1; }

$(TOP_HANDOFF)/stettler_ecc_%.sdc: $(TOP_DIR)/final.odb flow/common/views.tcl $(TOP_SDC_FILES)
	@mkdir -p $(dir $@)
	$(TOP_VIEW_ENV) MACRO_LIBS="$(abspath $(CHANNEL_LIB))" FLOW_SDC=$(abspath constraints/stettler_ecc/$*.sdc) \
	VIEW_KIND=sdc VIEW_OUT=$(abspath $@) $(PNR_RUN) flow/common/views.tcl > $(TOP_LOGS)/handoff_sdc_$*.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/handoff_sdc_$*.log; exit 1; }
