# Project checks of the targets that sign-off does not measure

PROJECT_CHECK_DIR := $(BUILD)/checks
PROJECT_SIM_THREADS ?= 2

# Latest layout and netlist of each level
# A check reads the furthest stage of the current run, unless the variable
# names another file, and fails when there is none.
latest_stage = $(shell scripts/latest_stage $(1) $(3) $(2))
ECC_CHECK_DEF ?= $(call latest_stage,$(ECC_DIR),gpl place cts route final,def)
ECC_CHECK_NETLIST ?= $(call latest_stage,$(ECC_DIR),place cts route final,v)
TOP_CHECK_DEF ?= $(call latest_stage,$(TOP_DIR),place cts route eco final,def)
TOP_CHECK_NETLIST ?= $(call latest_stage,$(TOP_DIR),place cts route eco final,v)

LAYOUT_CHECK_ECC = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(ECC_MACRO_LEFS)"
LAYOUT_CHECK_TOP = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(abspath $(CHANNEL_LEF))"

# Run a check, keep its log and require its last line to be CHECK PASS
# A third argument keeps make going, for a part whose verdict a later check reads.
# $(call project_check,NAME,COMMAND[,keep])
define project_check
	@mkdir -p $(PROJECT_CHECK_DIR)
	@echo "check $(1)"
	@{ $(2) ; } 2>&1 | tee $(PROJECT_CHECK_DIR)/$(1).log \
	  | grep --line-buffered -E "^(check|bench|scan|mbist|timing|ir|PASS|FAIL|FIGURE|CHECK)" | tee $(PROJECT_CHECK_DIR)/$(1).txt
	@grep -q "^CHECK" $(PROJECT_CHECK_DIR)/$(1).txt || { echo "check: no verdict, last lines of the log:"; \
	  tail -5 $(PROJECT_CHECK_DIR)/$(1).log; echo "CHECK FAIL" | tee -a $(PROJECT_CHECK_DIR)/$(1).txt; }
	@$(if $(3),true,tail -1 $(PROJECT_CHECK_DIR)/$(1).txt | grep -qx "CHECK PASS")
endef

# Run a check on a planted fault and pass only if it fails on the named line
# $(call planted_check,NAME,COMMAND,FAILURE LINE)
define planted_check
	@mkdir -p $(PROJECT_CHECK_DIR)
	@echo "check $(1) on a planted fault"
	@{ $(2) ; } 2>&1 | tee $(PROJECT_CHECK_DIR)/$(1).log \
	  | grep --line-buffered -E "^(check|bench|scan|mbist|plant|PASS|FAIL|FIGURE|CHECK)" | tee $(PROJECT_CHECK_DIR)/$(1).txt
	@if tail -1 $(PROJECT_CHECK_DIR)/$(1).txt | grep -qx "CHECK FAIL" && grep -q "^FAIL $(3)" $(PROJECT_CHECK_DIR)/$(1).txt; then \
	  echo "the check caught the planted fault"; else echo "the check missed the planted fault"; exit 1; fi
endef

.PHONY: project-checks project-check-faults check-pass-through-stettler_ecc check-pass-through-fault-stettler_ecc \
        check-pass-through-wire-fault-stettler_ecc \
        check-slvt-ecc_channel check-slvt-stettler_ecc check-hold-ecc_channel check-hold-stettler_ecc \
        check-utilization-ecc_channel check-channels-stettler_ecc \
        check-scan-ecc_channel check-scan-stettler_ecc check-mbist-stettler_ecc \
        check-flat-timing check-ir \
        check-slvt-fault-ecc_channel check-hold-fault-ecc_channel check-utilization-fault-ecc_channel \
        check-channels-fault-stettler_ecc check-scan-fault-ecc_channel check-scan-fault-stettler_ecc \
        check-mbist-fault-stettler_ecc check-flat-timing-fault check-stagger-fault check-ir-fault

project-checks: check-pass-through-stettler_ecc check-slvt-ecc_channel check-slvt-stettler_ecc check-hold-ecc_channel check-hold-stettler_ecc \
                check-utilization-ecc_channel check-channels-stettler_ecc \
                check-scan-ecc_channel check-scan-stettler_ecc check-mbist-stettler_ecc \
                check-flat-timing check-ir

project-check-faults: check-pass-through-fault-stettler_ecc check-pass-through-wire-fault-stettler_ecc check-slvt-fault-ecc_channel check-hold-fault-ecc_channel check-utilization-fault-ecc_channel \
                      check-channels-fault-stettler_ecc check-scan-fault-ecc_channel check-scan-fault-stettler_ecc \
                      check-mbist-fault-stettler_ecc check-flat-timing-fault check-stagger-fault check-ir-fault

# SLVT share
check-slvt-ecc_channel:
	$(call project_check,slvt-ecc_channel,$(LAYOUT_CHECK_ECC) CHECK_DEF=$(ECC_CHECK_DEF) $(CHECK_RUN) scripts/check_slvt.tcl)

check-slvt-stettler_ecc:
	$(call project_check,slvt-stettler_ecc,$(LAYOUT_CHECK_TOP) CHECK_DEF=$(TOP_CHECK_DEF) $(CHECK_RUN) scripts/check_slvt.tcl)

check-slvt-fault-ecc_channel:
	@mkdir -p $(PROJECT_CHECK_DIR)/faults
	$(call planted_check,slvt-fault-ecc_channel,\
	  $(PYTHON) scripts/plant_layout_fault.py $(ECC_CHECK_DEF) $(PROJECT_CHECK_DIR)/faults/slvt.def slvt && \
	  $(LAYOUT_CHECK_ECC) CHECK_DEF=$(PROJECT_CHECK_DIR)/faults/slvt.def $(CHECK_RUN) scripts/check_slvt.tcl,SLVT share)

# Hold buffers
check-hold-ecc_channel:
	$(call project_check,hold-ecc_channel,$(LAYOUT_CHECK_ECC) CHECK_DEF=$(ECC_CHECK_DEF) $(CHECK_RUN) scripts/check_hold_buffers.tcl)

check-hold-stettler_ecc:
	$(call project_check,hold-stettler_ecc,$(LAYOUT_CHECK_TOP) CHECK_DEF=$(TOP_CHECK_DEF) $(CHECK_RUN) scripts/check_hold_buffers.tcl)

# The copy gains 4,000 unconnected BUFx4 named as hold repair names its cells.
check-hold-fault-ecc_channel:
	@mkdir -p $(PROJECT_CHECK_DIR)/faults
	$(call planted_check,hold-fault-ecc_channel,\
	  $(PYTHON) scripts/plant_layout_fault.py $(ECC_CHECK_DEF) $(PROJECT_CHECK_DIR)/faults/hold.def \
	    cells --prefix hold9000 --master BUFx4_ASAP7_75t_R --count 4000 && \
	  $(LAYOUT_CHECK_ECC) CHECK_DEF=$(PROJECT_CHECK_DIR)/faults/hold.def $(CHECK_RUN) scripts/check_hold_buffers.tcl,hold buffer area)

# Partition utilization
check-utilization-ecc_channel:
	$(call project_check,utilization-ecc_channel,$(LAYOUT_CHECK_ECC) CHECK_DEF=$(ECC_CHECK_DEF) $(CHECK_RUN) scripts/check_utilization.tcl)

# The copy gains 8,000 unconnected BUFx4, about 6 points of the core.
check-utilization-fault-ecc_channel:
	@mkdir -p $(PROJECT_CHECK_DIR)/faults
	$(call planted_check,utilization-fault-ecc_channel,\
	  $(PYTHON) scripts/plant_layout_fault.py $(ECC_CHECK_DEF) $(PROJECT_CHECK_DIR)/faults/utilization.def \
	    cells --prefix planted --master BUFx4_ASAP7_75t_R --count 8000 && \
	  $(LAYOUT_CHECK_ECC) CHECK_DEF=$(PROJECT_CHECK_DIR)/faults/utilization.def $(CHECK_RUN) scripts/check_utilization.tcl,utilization)

# Channels between partitions
check-channels-stettler_ecc:
	$(call project_check,channels-stettler_ecc,$(LAYOUT_CHECK_TOP) CHECK_DEF=$(TOP_CHECK_DEF) $(CHECK_RUN) scripts/check_channels.tcl)

# The copy moves u_chan5 and everything east of it stays, so the channel west
# of u_chan5 widens by 1 um and the one east of it narrows.
check-channels-fault-stettler_ecc:
	@mkdir -p $(PROJECT_CHECK_DIR)/faults
	$(call planted_check,channels-fault-stettler_ecc,\
	  $(PYTHON) scripts/plant_layout_fault.py $(TOP_CHECK_DEF) $(PROJECT_CHECK_DIR)/faults/channels.def \
	    move --instance u_chan5 --dx 1080 && \
	  $(LAYOUT_CHECK_TOP) CHECK_DEF=$(PROJECT_CHECK_DIR)/faults/channels.def $(CHECK_RUN) scripts/check_channels.tcl,channel width)

# Simulation benches of the netlists with the kit's cells and the SRAM models
NETLIST_BENCH = PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) VERILATOR=$(VERILATOR) \
                SIM_THREADS=$(PROJECT_SIM_THREADS) scripts/netlist_bench
SIM_RANDOM = +verilator+rand+reset+2 +verilator+seed+$(or $(SIM_SEED),1)

# The scan benches also dump the nets of their netlist's top, for shift power
SCAN_BENCH = BENCH_TRACE=1 $(NETLIST_BENCH)

ECC_SCAN_DIR = $(PROJECT_CHECK_DIR)/scan-ecc_channel
ECC_SCAN_DRIVEN = core_clk core_rst_n test_mode scan_en scan_in
TOP_SCAN_DIR = $(PROJECT_CHECK_DIR)/scan-stettler_ecc
TOP_SCAN_DRIVEN = core_clk core_rst_n presetn trst_n test_mode scan_en scan_in
MBIST_DIR = $(PROJECT_CHECK_DIR)/mbist-stettler_ecc
MBIST_DRIVEN = core_clk core_rst_n pclk presetn tck trst_n test_mode scan_en tap_tms tap_tdi

# Build each level's scan bench once for the check, its fault and the dump
ECC_SCAN_BUILD = PLANTED_CHAIN=2 $(SCAN_BENCH) $(ECC_SCAN_DIR) ecc_channel 0-3 "$(ECC_SCAN_DRIVEN)" chains.svh \
                 scan_shift_tb "" $(ECC_CHECK_NETLIST)
TOP_SCAN_BUILD = PLANTED_CHAIN=32 $(SCAN_BENCH) $(TOP_SCAN_DIR) stettler_ecc 0-33 "$(TOP_SCAN_DRIVEN)" chains.svh \
                 scan_shift_tb -DSTAGGERED $(TOP_CHECK_NETLIST) $(ECC_CHECK_NETLIST)

# Scan shift through the partition's four chains
check-scan-ecc_channel:
	$(call project_check,scan-ecc_channel,$(ECC_SCAN_BUILD) && $(ECC_SCAN_DIR)/obj/bench $(SIM_RANDOM))

# The same build, with the last flop of chain 2 held at 0
check-scan-fault-ecc_channel:
	$(call planted_check,scan-fault-ecc_channel,\
	  $(ECC_SCAN_BUILD) && $(ECC_SCAN_DIR)/obj/bench $(SIM_RANDOM) +stuck_flop,chain 2:)

# Scan shift through all 34 chains of the top, with the partitions' netlists
check-scan-stettler_ecc:
	$(call project_check,scan-stettler_ecc,$(TOP_SCAN_BUILD) && $(TOP_SCAN_DIR)/obj/bench $(SIM_RANDOM))

# The same build, with the last flop of the top's chain 32 held at 0
check-scan-fault-stettler_ecc:
	$(call planted_check,scan-fault-stettler_ecc,\
	  $(TOP_SCAN_BUILD) && $(TOP_SCAN_DIR)/obj/bench $(SIM_RANDOM) +stuck_flop,chain 32:)

# MBIST from the TAP on the top's netlist with the partitions' netlists
check-mbist-stettler_ecc:
	$(call project_check,mbist-stettler_ecc,\
	  $(NETLIST_BENCH) $(MBIST_DIR) stettler_ecc "" "$(MBIST_DRIVEN)" ties.svh mbist_tb "" \
	    $(TOP_CHECK_NETLIST) $(ECC_CHECK_NETLIST) && $(MBIST_DIR)/obj/bench $(SIM_RANDOM))

# The same build, with one SRAM output bit held at 1 in u_chan3
check-mbist-fault-stettler_ecc:
	$(call planted_check,mbist-fault-stettler_ecc,\
	  $(NETLIST_BENCH) $(MBIST_DIR) stettler_ecc "" "$(MBIST_DRIVEN)" ties.svh mbist_tb "" \
	    $(TOP_CHECK_NETLIST) $(ECC_CHECK_NETLIST) && $(MBIST_DIR)/obj/bench $(SIM_RANDOM) +stuck_sram,u_chan3: fail bits 00100)

# Flat timing of the routed levels, with core skew and the shift stagger
# Each mode and corner is timed in a session of its own, because one session
# with several corners mixes the latencies of the generated clocks. The
# parasitics are the final stage's, so an earlier latest stage fails.
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift capture mbist
FLAT_TOP_NETLIST ?= $(TOP_CHECK_NETLIST)
FLAT_PARTITION_NETLIST ?= $(ECC_CHECK_NETLIST)
FLAT_TOP_SPEF ?= $(TOP_DIR)/handoff/stettler_ecc_%.spef
FLAT_PARTITION_SPEF ?= $(ECC_DIR)/handoff/ecc_channel_%.spef
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))
FLAT_SDC_DIR ?= $(ROOT)/constraints/stettler_ecc
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(ECC_MACRO_LIBS)" FLAT_THREADS=$(PROJECT_SIM_THREADS) \
           FLAT_SDC_DIR=$(FLAT_SDC_DIR)

# $(call flat_session,MODE,CORNER,TOP SPEF,PARTITION SPEF,TOP NETLIST)
flat_session = $(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_TOP_NETLIST=$(or $(5),$(FLAT_TOP_NETLIST)) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF=$(or $(3),$(subst %,$(2),$(FLAT_TOP_SPEF))) \
  FLAT_PARTITION_SPEF=$(or $(4),$(subst %,$(2),$(FLAT_PARTITION_SPEF))) \
  $(PNR_RUN) scripts/check_flat_timing.tcl

.PHONY: $(FLAT_RUNS)
$(FLAT_RUNS): flat-%:
	$(eval mode := $(word 1,$(subst -, ,$*)))
	$(eval corner := $(word 2,$(subst -, ,$*)))
	$(call project_check,flat-$*,$(call flat_session,$(mode),$(corner)),keep)

check-flat-timing: $(FLAT_RUNS)
	$(call project_check,flat-timing,$(PYTHON) scripts/check_parts.py --name "flat timing" \
	  $(foreach run,$(FLAT_RUNS),$(PROJECT_CHECK_DIR)/$(run).txt))

# The copy of the top's parasitics loads the ring hop from u_chan4 to u_chan5
# with 400 times its capacitance, a path that only the flat timing sees whole.
FLAT_FAULT_DIR = $(PROJECT_CHECK_DIR)/faults
check-flat-timing-fault:
	@mkdir -p $(FLAT_FAULT_DIR)
	$(call planted_check,flat-timing-fault,\
	  $(PYTHON) scripts/plant_layout_fault.py $(subst %,SS,$(FLAT_TOP_SPEF)) $(FLAT_FAULT_DIR)/flat_SS.spef \
	    spef --net-of u_chan4/cmd_out_valid --netlist $(FLAT_TOP_NETLIST) --factor 400 && \
	  $(call flat_session,func,SS,$(FLAT_FAULT_DIR)/flat_SS.spef),flat setup func SS)

# The copy of the top's parasitics loads group 0's clock net at its gate with
# 40 times its capacitance, so group 0's edge comes late at every register.
check-stagger-fault:
	@mkdir -p $(FLAT_FAULT_DIR)
	$(call planted_check,stagger-fault,\
	  $(PYTHON) scripts/plant_layout_fault.py $(subst %,SS,$(FLAT_TOP_SPEF)) $(FLAT_FAULT_DIR)/stagger_SS.spef \
	    spef --net-of u_stagger.u_gate_g0.u_icg/GCLK --netlist $(FLAT_TOP_NETLIST) --factor 40 && \
	  $(call flat_session,shift,SS,$(FLAT_FAULT_DIR)/stagger_SS.spef),stagger 0 to 1)

# Static IR drop of both levels at 1.25 times workload power and in shift
# The workload's power is the sign-off power report of each level's final
# netlist, and the shift's comes from a dump of the scan bench with random
# scan data at the real shift rate. The SRAMs take the specification's
# estimates, at a fifth of their rate in shift. The top takes each
# partition's power from the partition's run, so that the drops add.
IR_DIR = $(PROJECT_CHECK_DIR)/ir
IR_SUPPLY = 0.7
IR_SRAM_MW = fakeram7_64x256=2.5 fakeram7_64x28=0.5 fakeram_256x64=2.0
IR_SCALE_workload = 1.25
IR_SCALE_shift = 1.0
IR_SRAM_RATE_workload = 1.0
IR_SRAM_RATE_shift = 0.2
IR_DEF_ecc_channel ?= $(ECC_CHECK_DEF)
IR_DEF_stettler_ecc ?= $(TOP_CHECK_DEF)
IR_POWER_TABLE_ecc_channel ?= $(BUILD)/signoff/ecc_channel/power/instances.tsv
IR_POWER_TABLE_stettler_ecc ?= $(BUILD)/signoff/stettler_ecc/power/instances.tsv
IR_SOURCES_ecc_channel = pins
IR_SOURCES_stettler_ecc ?= $(TOP_DIR)/power_sources.toml
IR_LEFS_ecc_channel = $(ECC_MACRO_LEFS)
IR_LEFS_stettler_ecc = $(abspath $(CHANNEL_LEF))
IR_LIBS_ecc_channel = $(ECC_MACRO_LIBS)
IR_LIBS_stettler_ecc = $(abspath $(CHANNEL_VIEWS)/ecc_channel_TT.lib)
IR_SDC_ecc_channel = $(ROOT)/constraints/ecc_channel/shift.sdc
IR_SDC_stettler_ecc = $(ROOT)/constraints/stettler_ecc/shift.sdc
IR_ACTIVITY_ecc_channel = $(abspath $(IR_DIR))/ecc_channel_shift.vcd
IR_ACTIVITY_stettler_ecc = $(abspath $(IR_DIR))/stettler_ecc_shift.vcd
IR_PARTITION_RESULT_stettler_ecc = $(PROJECT_CHECK_DIR)/ir-ecc_channel-%.txt
IR_RUNS = $(foreach level,ecc_channel stettler_ecc,$(foreach scenario,workload shift,ir-$(level)-$(scenario)))

# Dump the shift activity of each level from its scan bench
# The partition's clock pin carries its group's 200 MHz clock, and the top
# runs the core clock at 1 GHz, so both shift at the real rate.
# $(call dump_shift,BENCH FOLDER,HALF PERIOD,DUMP)
dump_shift = $(1)/obj/bench $(SIM_RANDOM) +half_period=$(2) +dump=$(3) > $(3).log && grep "^scan" $(3).log && \
  grep -q "^scan: dump of .* written" $(3).log
ir_activity_ecc_channel = $(ECC_SCAN_BUILD) && $(call dump_shift,$(ECC_SCAN_DIR),2.5,$(IR_ACTIVITY_ecc_channel))
ir_activity_stettler_ecc = $(TOP_SCAN_BUILD) && $(call dump_shift,$(TOP_SCAN_DIR),0.5,$(IR_ACTIVITY_stettler_ecc))

# $(call ir_session,LEVEL,SCENARIO[,SOURCES,REPORT FOLDER])
ir_session = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(IR_LEFS_$(1))" MACRO_LIBS="$(IR_LIBS_$(1))" \
  CHECK_DEF=$(IR_DEF_$(1)) IR_SCENARIO=$(2) IR_SCALE=$(IR_SCALE_$(2)) IR_SUPPLY=$(IR_SUPPLY) \
  IR_SOURCES=$(or $(3),$(IR_SOURCES_$(1))) IR_SRAM_MW="$(IR_SRAM_MW)" IR_SRAM_RATE=$(IR_SRAM_RATE_$(2)) \
  IR_REPORT_DIR=$(abspath $(or $(4),$(IR_DIR))) $(if $(filter workload,$(2)),IR_POWER_TABLE=$(IR_POWER_TABLE_$(1)),\
  IR_ACTIVITY=$(IR_ACTIVITY_$(1)) IR_SCOPE=scan_shift_tb/dut IR_SDC=$(IR_SDC_$(1))) \
  $(if $(IR_PARTITION_RESULT_$(1)),IR_PARTITION_RESULT=$(subst %,$(2),$(IR_PARTITION_RESULT_$(1)))) \
  $(PNR_RUN) scripts/check_ir.tcl

.PHONY: $(IR_RUNS)
$(IR_RUNS): ir-%:
	@mkdir -p $(IR_DIR)
	$(eval level := $(word 1,$(subst -, ,$*)))
	$(eval scenario := $(word 2,$(subst -, ,$*)))
	@$(if $(filter shift,$(scenario)),rm -f $(IR_ACTIVITY_$(level)) $(IR_ACTIVITY_$(level)).log)
	$(call project_check,ir-$*,$(if $(filter shift,$(scenario)),$(ir_activity_$(level)) && )\
	  $(call ir_session,$(level),$(scenario)),keep)

ir-stettler_ecc-workload: ir-ecc_channel-workload
ir-stettler_ecc-shift: ir-ecc_channel-shift

# A shift IR run builds its level's scan bench in the scan check's folder, so
# the two never run side by side
ir-ecc_channel-shift: | check-scan-ecc_channel
ir-stettler_ecc-shift: | check-scan-stettler_ecc

check-ir: $(IR_RUNS)
	$(call project_check,ir,$(PYTHON) scripts/check_ir_sum.py $(foreach run,$(IR_RUNS),$(PROJECT_CHECK_DIR)/$(run).txt))

# The copy of the top's bump list loses the VDD feed points east of 1,000 um,
# so u_chan7 is fed along the mesh from its neighbours' bumps.
check-ir-fault: ir-ecc_channel-workload
	@mkdir -p $(PROJECT_CHECK_DIR)/faults
	$(call planted_check,ir-fault,\
	  $(PYTHON) scripts/plant_layout_fault.py $(IR_SOURCES_stettler_ecc) $(PROJECT_CHECK_DIR)/faults/power_sources.toml \
	    sources --rail VDD --below-x 1000 && \
	  { $(call ir_session,stettler_ecc,workload,$(abspath $(PROJECT_CHECK_DIR))/faults/power_sources.toml,\
	    $(PROJECT_CHECK_DIR)/faults/ir) \
	    > $(PROJECT_CHECK_DIR)/faults/ir-stettler_ecc-workload.txt ; true ; } && \
	  $(PYTHON) scripts/check_ir_sum.py --scenario workload $(PROJECT_CHECK_DIR)/ir-ecc_channel-workload.txt \
	    $(PROJECT_CHECK_DIR)/faults/ir-stettler_ecc-workload.txt,workload VDD)

# Scan and MBIST descriptions for chip integration
# The chain table comes from the scan check's trace of the routed netlists.
TEST_DESCRIPTION_DIR = $(TOP_DIR)/handoff
.PHONY: test-descriptions
test-descriptions:
	@mkdir -p $(TEST_DESCRIPTION_DIR)
	@test -s $(TOP_SCAN_DIR)/chains.json || { echo "descriptions: no chain table, run make check-scan-stettler_ecc first"; exit 1; }
	$(PYTHON) scripts/write_test_descriptions.py --chains $(TOP_SCAN_DIR)/chains.json \
	  --partition-netlist $(ECC_CHECK_NETLIST) \
	  --scan $(TEST_DESCRIPTION_DIR)/stettler_ecc_scan.txt --mbist $(TEST_DESCRIPTION_DIR)/stettler_ecc_mbist.txt

# Pass-through ports of the top
check-pass-through-stettler_ecc:
	$(call project_check,pass-through-stettler_ecc,$(LAYOUT_CHECK_TOP) CHECK_DEF=$(TOP_CHECK_DEF) $(CHECK_RUN) scripts/check_pass_through.tcl)

# The copy moves one port's wire onto another partition's pin
check-pass-through-fault-stettler_ecc:
	@mkdir -p $(PROJECT_CHECK_DIR)/faults
	$(call planted_check,pass-through-fault-stettler_ecc,\
	  sed 's/( PIN phy_c3_p0_rddata\[5\] ) ( u_chan3 phy_p0_rddata\[5\] )/( PIN phy_c3_p0_rddata[5] ) ( u_chan4 phy_p0_rddata[5] )/' \
	    $(TOP_CHECK_DEF) > $(PROJECT_CHECK_DIR)/faults/pass_through.def && \
	  $(LAYOUT_CHECK_TOP) CHECK_DEF=$(PROJECT_CHECK_DIR)/faults/pass_through.def $(CHECK_RUN) scripts/check_pass_through.tcl,pass-through wiring)

# The copy moves one controller port 40 um east along the north edge, away
# from its pin, and leaves its wire as it was.
check-pass-through-wire-fault-stettler_ecc:
	@mkdir -p $(PROJECT_CHECK_DIR)/faults
	$(call planted_check,pass-through-wire-fault-stettler_ecc,\
	  $(PYTHON) scripts/plant_layout_fault.py $(TOP_CHECK_DEF) $(PROJECT_CHECK_DIR)/faults/pass_through_wire.def \
	    pin --name 'ctl_c6_p1_wr_data[40]' --dx 40000 && \
	  $(LAYOUT_CHECK_TOP) CHECK_DEF=$(PROJECT_CHECK_DIR)/faults/pass_through_wire.def \
	    $(CHECK_RUN) scripts/check_pass_through.tcl,pass-through wire bound)
