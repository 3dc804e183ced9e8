# Partition ecc_channel: synthesis to GDS and hand-off views

ECC_DIR := $(BUILD)/ecc_channel
ECC_LOGS := $(ECC_DIR)/logs
ECC_SDC ?= constraints/ecc_channel/func.sdc
ECC_SDC_ALL = $(wildcard $(dir $(ECC_SDC))*.sdc)
ECC_RTL = $(sort $(wildcard rtl/common/*_pkg.sv) $(wildcard rtl/channel/*_pkg.sv)) \
          $(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv) $(wildcard rtl/channel/*.sv)))
ECC_MACROS := fakeram7_64x256 fakeram7_64x28 fakeram_256x64
ECC_MACRO_LEFS = $(foreach macro,$(ECC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECC_MACRO_LIBS = $(foreach macro,$(ECC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
ECC_FLOW = flow/common/setup.tcl flow/ecc_channel/settings.tcl

# Corners that the repairs after the tree work on, and those of the views
ECC_REPAIR_CORNERS = SS FF
ECC_VIEW_CORNERS = SS TT FF

# CAPTURE_DEPTH overrides the RTL's default for a trial synthesis
CAPTURE_DEPTH ?=
ECC_PARAMS = $(if $(CAPTURE_DEPTH),CAPTURE_DEPTH=$(CAPTURE_DEPTH))

# Environment of every layout session
ECC_ENV = DESIGN=ecc_channel RESULTS=$(abspath $(ECC_DIR)) FLOW_DIR=$(ROOT)/flow \
          MACRO_LEFS="$(ECC_MACRO_LEFS)" MACRO_LIBS="$(ECC_MACRO_LIBS)" \
          FLOW_SDC=$(abspath $(ECC_SDC))

# Hash the content of a stage's inputs and settings
# The key file is rewritten only when the hash changes, so a stage reruns
# after a real change of its inputs and never for a new date alone.
define content_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE synth-ecc_channel floorplan-ecc_channel gpl-ecc_channel place-ecc_channel \
        cts-ecc_channel route-ecc_channel final-ecc_channel handoff-ecc_channel \
        equiv-ecc_channel equiv-fault-ecc_channel views-ecc_channel
FORCE:

synth-ecc_channel: $(ECC_DIR)/synth.v
floorplan-ecc_channel: $(ECC_DIR)/floorplan.odb
gpl-ecc_channel: $(ECC_DIR)/gpl.odb
place-ecc_channel: $(ECC_DIR)/place.odb $(ECC_DIR)/place.png
cts-ecc_channel: $(ECC_DIR)/cts.odb
route-ecc_channel: $(ECC_DIR)/route.odb
final-ecc_channel: $(ECC_DIR)/final.odb $(ECC_DIR)/final.gds $(ECC_DIR)/final.png views-ecc_channel
equiv-ecc_channel: $(ECC_DIR)/equiv/passed
views-ecc_channel: $(ECC_DIR)/views/ecc_channel.lef $(ECC_DIR)/views/ecc_channel.gds \
                   $(foreach corner,$(ECC_VIEW_CORNERS),$(ECC_DIR)/views/ecc_channel_$(corner).lib)

# Synthesis
$(ECC_DIR)/synth.key: $(ECC_RTL) $(ECC_SDC_ALL) tools/synth.tcl tools/tools.mk FORCE
	$(call content_key,$(ECC_PARAMS) $(SYNTH_RUN))

$(ECC_DIR)/synth.v: $(ECC_DIR)/synth.key
	@mkdir -p $(ECC_LOGS)
	@echo "synthesis of ecc_channel $(ECC_PARAMS)"
	SYNTH_TOP=ecc_channel SYNTH_OUT=$(abspath $(ECC_DIR)) SYNTH_FILES="$(abspath $(ECC_RTL))" \
	SYNTH_SDC=$(abspath $(ECC_SDC)) SYNTH_PARAMS="$(ECC_PARAMS)" SYNTH_MACRO_LIBS="$(ECC_MACRO_LIBS)" SYNTH_RESETS=core_rst_n \
	  $(SYNTH_RUN) > $(ECC_LOGS)/synth.log 2>&1 || { tail -20 $(ECC_LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECC_LOGS)/synth.log
	@scripts/cell_count $(ECC_DIR)/cells.rpt | tee $(ECC_DIR)/cell_count.txt

# Floorplan, power grid, pins and scan flops
$(ECC_DIR)/floorplan.key: $(ECC_DIR)/synth.v $(ECC_SDC_ALL) $(ECC_FLOW) flow/ecc_channel/floorplan.tcl \
                          flow/ecc_channel/pdn.tcl flow/ecc_channel/pins.tcl flow/common/scan.tcl \
                          tools/pnr_hook.tcl FORCE
	$(call content_key,$(PNR_RUN) $(FLOW_THREADS))

$(ECC_DIR)/floorplan.odb: $(ECC_DIR)/floorplan.key
	@mkdir -p $(ECC_LOGS)
	@echo "floorplan of ecc_channel"
	$(ECC_ENV) STAGE_NETLIST=$(abspath $(ECC_DIR)/synth.v) \
	  $(PNR_RUN) flow/ecc_channel/floorplan.tcl > $(ECC_LOGS)/floorplan.log 2>&1 || { tail -20 $(ECC_LOGS)/floorplan.log; exit 1; }

# Global placement and scan stitching
$(ECC_DIR)/gpl.key: $(ECC_DIR)/floorplan.odb $(ECC_SDC_ALL) $(ECC_FLOW) flow/ecc_channel/gpl.tcl \
                    flow/common/scan.tcl flow/common/stage_checks.tcl tools/pnr_hook.tcl FORCE
	$(call content_key,$(PNR_RUN) $(FLOW_THREADS))

$(ECC_DIR)/gpl.odb: $(ECC_DIR)/gpl.key
	@echo "global placement of ecc_channel"
	$(ECC_ENV) STAGE_DB=$(abspath $(ECC_DIR)/floorplan.odb) \
	  $(PNR_RUN) flow/ecc_channel/gpl.tcl > $(ECC_LOGS)/gpl.log 2>&1 || { tail -20 $(ECC_LOGS)/gpl.log; exit 1; }
	@grep -h "^scan\|^stage check" $(ECC_LOGS)/gpl.log

# Repair and detailed placement
$(ECC_DIR)/place.key: $(ECC_DIR)/gpl.odb $(ECC_SDC_ALL) $(ECC_FLOW) flow/ecc_channel/place.tcl \
                      flow/common/stage_checks.tcl tools/pnr_hook.tcl FORCE
	$(call content_key,$(PNR_RUN) $(FLOW_THREADS))

$(ECC_DIR)/place.odb: $(ECC_DIR)/place.key
	@echo "placement of ecc_channel"
	$(ECC_ENV) STAGE_DB=$(abspath $(ECC_DIR)/gpl.odb) \
	  $(PNR_RUN) flow/ecc_channel/place.tcl > $(ECC_LOGS)/place.log 2>&1 || { tail -20 $(ECC_LOGS)/place.log; exit 1; }
	@grep -h "^port buffers" $(ECC_LOGS)/place.log
	@grep -h -A3 "^placed" $(ECC_LOGS)/place.log
	@grep -h "^threshold mix" $(ECC_LOGS)/place.log

# Picture of the placed partition
$(ECC_DIR)/place.png: $(ECC_DIR)/place.odb flow/common/picture.tcl
	$(ECC_ENV) PICTURE_DEF=$(abspath $(ECC_DIR)/place.def) PICTURE=$(abspath $@) \
	  $(PICTURE_RUN) flow/common/picture.tcl > $(ECC_LOGS)/picture.log 2>&1 || { tail -20 $(ECC_LOGS)/picture.log; exit 1; }

# Clock tree, then setup and hold repair at both corners
$(ECC_DIR)/cts.key: $(ECC_DIR)/place.odb $(ECC_SDC_ALL) $(ECC_FLOW) flow/ecc_channel/cts.tcl \
                    flow/common/stage_checks.tcl tools/pnr_hook.tcl FORCE
	$(call content_key,$(PNR_RUN) $(FLOW_THREADS) $(ECC_REPAIR_CORNERS))

$(ECC_DIR)/cts.odb: $(ECC_DIR)/cts.key
	@echo "clock tree of ecc_channel"
	$(ECC_ENV) STAGE_DB=$(abspath $(ECC_DIR)/place.odb) FLOW_CORNERS="$(ECC_REPAIR_CORNERS)" \
	  $(PNR_RUN) flow/ecc_channel/cts.tcl > $(ECC_LOGS)/cts.log 2>&1 || { tail -20 $(ECC_LOGS)/cts.log; exit 1; }
	@grep -h "^clock tree: .* at \|^clock arrivals\|^hold cells\|^worst slack\|^tns" $(ECC_LOGS)/cts.log

# Global and detailed routing, repair, fill and the route check
$(ECC_DIR)/route.key: $(ECC_DIR)/cts.odb $(ECC_SDC_ALL) $(ECC_FLOW) flow/ecc_channel/route.tcl tools/pnr_hook.tcl FORCE
	$(call content_key,$(PNR_RUN) $(FLOW_THREADS) $(ECC_REPAIR_CORNERS))

$(ECC_DIR)/route.odb: $(ECC_DIR)/route.key
	@echo "routing of ecc_channel"
	$(ECC_ENV) STAGE_DB=$(abspath $(ECC_DIR)/cts.odb) FLOW_CORNERS="$(ECC_REPAIR_CORNERS)" FLOW_TREE_BUILT=1 \
	  $(PNR_RUN) flow/ecc_channel/route.tcl > $(ECC_LOGS)/route.log 2>&1 || { tail -20 $(ECC_LOGS)/route.log; exit 1; }
	@grep -h "^global route\|^route check\|^worst slack\|^tns" $(ECC_LOGS)/route.log

# Final database and DEF, written before extraction, and the report
$(ECC_DIR)/final.key: $(ECC_DIR)/route.odb $(ECC_SDC_ALL) $(ECC_FLOW) flow/ecc_channel/final.tcl \
                      flow/common/stage_checks.tcl tools/pnr_hook.tcl FORCE
	$(call content_key,$(PNR_RUN) $(FLOW_THREADS) $(ECC_REPAIR_CORNERS))

$(ECC_DIR)/final.odb: $(ECC_DIR)/final.key
	@echo "final report of ecc_channel"
	$(ECC_ENV) STAGE_DB=$(abspath $(ECC_DIR)/route.odb) FLOW_CORNERS="$(ECC_REPAIR_CORNERS)" FLOW_TREE_BUILT=1 \
	  $(PNR_RUN) flow/ecc_channel/final.tcl > $(ECC_LOGS)/final.log 2>&1 || { tail -20 $(ECC_LOGS)/final.log; exit 1; }
	@grep -h "^final\|^clock arrivals\|^hold cells\|^worst slack\|^tns\|^threshold mix\|^utilization\|^wire length" $(ECC_LOGS)/final.log

# Merged GDS: kit cells from their GDS, the SRAMs as empty cells
# The kit ships no GDS for the fakeram macros, so they stay black boxes in the
# layout. The technology file is made at run time, because its LEF paths count
# from the DEF's folder.
ECC_GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
ECC_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
$(ECC_DIR)/final.gds: $(ECC_DIR)/final.odb
	@echo "GDS of ecc_channel"
	@mkdir -p $(ECC_DIR)/gds
	$(GDS_TECH_RUN) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(abspath $(ECC_DIR))/gds/ecc_channel.lyt \
	  --lef-files $(ECC_CELL_LEFS) $(ECC_MACRO_LEFS) --reference-dir $(abspath $(ECC_DIR)) > $(ECC_LOGS)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' $(GDS_MERGE_RUN) -rd design_name=ecc_channel -rd in_def=$(abspath $(ECC_DIR))/final.def \
	  -rd in_files="$(ECC_GDS_CELLS)" -rd seal_file="" -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(ECC_DIR))/gds/ecc_channel.lyt -rd layer_map="" >> $(ECC_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECC_LOGS)/gds.log; exit 1; }
	@test -s $@

# Picture of the routed partition
$(ECC_DIR)/final.png: $(ECC_DIR)/final.odb flow/common/picture.tcl
	$(ECC_ENV) PICTURE_DEF=$(abspath $(ECC_DIR)/final.def) PICTURE=$(abspath $@) \
	  $(PICTURE_RUN) flow/common/picture.tcl > $(ECC_LOGS)/final_picture.log 2>&1 || { tail -20 $(ECC_LOGS)/final_picture.log; exit 1; }

# Equivalence of the stitched netlist with the RTL
$(ECC_DIR)/equiv/passed: $(ECC_DIR)/gpl.odb $(ECC_DIR)/synth.v tools/equiv.sh
	@echo "equivalence of ecc_channel after global placement"
	EQUIV_TOP=ecc_channel EQUIV_DIR=$(abspath $(ECC_DIR))/equiv EQUIV_NETLIST=$(abspath $(ECC_DIR)/gpl.v) \
	EQUIV_STAGES=$(abspath $(ECC_DIR)/stages) EQUIV_FILES="$(abspath $(ECC_RTL))" EQUIV_PARAMS="$(ECC_PARAMS)" \
	EQUIV_MACRO_LIBS="$(ECC_MACRO_LIBS)" EQUIV_SCAN_OUTPUTS=scan_out EQUIV_CONSTANTS="scan_en=0" \
	  $(EQUIV_RUN)

# Plant a changed gate in a copy of the netlist and require the proof to fail
equiv-fault-ecc_channel: $(ECC_DIR)/gpl.odb $(ECC_DIR)/synth.v tools/equiv.sh
	@echo "equivalence of a netlist with one XOR2 made an XNOR2"
	@mkdir -p $(ECC_DIR)/equiv_fault
	sed '0,/XOR2x1_ASAP7_75t_R/s//XNOR2x1_ASAP7_75t_R/' $(ECC_DIR)/gpl.v > $(ECC_DIR)/equiv_fault/bad.v
	@if cmp -s $(ECC_DIR)/gpl.v $(ECC_DIR)/equiv_fault/bad.v; then echo "no gate to change"; exit 1; fi
	@if EQUIV_TOP=ecc_channel EQUIV_DIR=$(abspath $(ECC_DIR))/equiv_fault/run EQUIV_NETLIST=$(abspath $(ECC_DIR)/equiv_fault/bad.v) \
	    EQUIV_STAGES=$(abspath $(ECC_DIR)/stages) EQUIV_FILES="$(abspath $(ECC_RTL))" EQUIV_PARAMS="$(ECC_PARAMS)" \
	    EQUIV_MACRO_LIBS="$(ECC_MACRO_LIBS)" EQUIV_SCAN_OUTPUTS=scan_out EQUIV_CONSTANTS="scan_en=0" $(EQUIV_RUN); then \
	  echo "the proof passed a changed netlist"; exit 1; else echo "the proof caught the changed gate"; fi

# Views for the top: abstract, GDS and one timing model per corner, each in its own session
# The constraints are copied without their driving cells, which would
# otherwise count the port buffer into every arc of the timing model.
ECC_VIEW_SDC = $(ECC_DIR)/views/sdc/$(notdir $(ECC_SDC))
$(ECC_VIEW_SDC): $(ECC_SDC_ALL)
	@mkdir -p $(dir $@)
	for file in $^; do grep -v "set_driving_cell" $$file > $(dir $@)$$(basename $$file); done

$(ECC_DIR)/views/ecc_channel.lef: $(ECC_DIR)/final.odb flow/common/views.tcl $(ECC_VIEW_SDC)
	$(ECC_ENV) STAGE_DB=$(abspath $(ECC_DIR)/final.odb) FLOW_SDC=$(abspath $(ECC_VIEW_SDC)) FLOW_TREE_BUILT=1 \
	VIEW_KIND=lef VIEW_TOP_LAYER=M6 VIEW_OUT=$(abspath $@) \
	  $(PNR_RUN) flow/common/views.tcl > $(ECC_LOGS)/views_lef.log 2>&1 || { tail -20 $(ECC_LOGS)/views_lef.log; exit 1; }

$(ECC_DIR)/views/ecc_channel_%.lib: $(ECC_DIR)/final.odb flow/common/views.tcl $(ECC_VIEW_SDC)
	$(ECC_ENV) STAGE_DB=$(abspath $(ECC_DIR)/final.odb) FLOW_SDC=$(abspath $(ECC_VIEW_SDC)) FLOW_TREE_BUILT=1 \
	FLOW_CORNER=$* VIEW_KIND=lib VIEW_OUT=$(abspath $@) \
	  $(PNR_RUN) flow/common/views.tcl > $(ECC_LOGS)/views_$*.log 2>&1 || { tail -20 $(ECC_LOGS)/views_$*.log; exit 1; }

$(ECC_DIR)/views/ecc_channel.gds: $(ECC_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# Hand-off: GDS, abstract, timing models, netlist, SPEF per corner, SDC per mode
ECC_MODES = func shift capture mbist
ECC_HANDOFF = $(ECC_DIR)/handoff
handoff-ecc_channel: views-ecc_channel $(ECC_HANDOFF)/ecc_channel.v \
                     $(foreach corner,$(ECC_VIEW_CORNERS),$(ECC_HANDOFF)/ecc_channel_$(corner).spef) \
                     $(foreach mode,$(ECC_MODES),$(ECC_HANDOFF)/ecc_channel_$(mode).sdc)
	@mkdir -p $(ECC_HANDOFF)
	cp $(ECC_DIR)/views/ecc_channel.gds $(ECC_DIR)/views/ecc_channel.lef $(ECC_HANDOFF)/
	cp $(foreach corner,$(ECC_VIEW_CORNERS),$(ECC_DIR)/views/ecc_channel_$(corner).lib) $(ECC_HANDOFF)/
	@ls $(ECC_HANDOFF)

$(ECC_HANDOFF)/ecc_channel.v: $(ECC_DIR)/final.odb
	@mkdir -p $(dir $@)
	cp $(ECC_DIR)/final.v $@

$(ECC_HANDOFF)/ecc_channel_%.spef: $(ECC_DIR)/final.odb flow/common/views.tcl flow/common/extract.tcl
	@mkdir -p $(dir $@)
	$(ECC_ENV) STAGE_DB=$(abspath $(ECC_DIR)/final.odb) FLOW_CORNER=$* FLOW_TREE_BUILT=1 \
	VIEW_KIND=spef VIEW_OUT=$(abspath $@) \
	  $(PNR_RUN) flow/common/views.tcl > $(ECC_LOGS)/spef_$*.log 2>&1 || { tail -20 $(ECC_LOGS)/spef_$*.log; exit 1; }

$(ECC_HANDOFF)/ecc_channel_%.sdc: $(ECC_DIR)/final.odb flow/common/views.tcl $(ECC_SDC_ALL)
	@mkdir -p $(dir $@)
	$(ECC_ENV) STAGE_DB=$(abspath $(ECC_DIR)/final.odb) FLOW_SDC=$(abspath $(dir $(ECC_SDC))$*.sdc) FLOW_TREE_BUILT=1 \
	VIEW_KIND=sdc VIEW_OUT=$(abspath $@) \
	  $(PNR_RUN) flow/common/views.tcl > $(ECC_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(ECC_LOGS)/sdc_$*.log; exit 1; }
