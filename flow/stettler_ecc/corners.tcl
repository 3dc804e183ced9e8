# Libraries and design at the slow and fast corners

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# read technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# read the timing views of both corners
# Setup is repaired at the slow corner and hold at both, in one session, so that
# a hold buffer never takes slack that the slow corner needs.
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach lib $::env(MACRO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(STAGE_DB)

# Cut or restore the arcs from the gate enables and mux selects
# These reach the group clocks as data arrivals too, which would count as late
# clock arrivals, so measurements cut them for a while.
proc clock_data_arcs {action} {
  set gates [get_cells u_stagger.u_gate_g*.u_icg]
  set muxes [get_cells u_stagger.u_mux_g*]
  set command [expr {$action eq "cut" ? "set_disable_timing" : "unset_disable_timing"}]
  $command -from ENA -to GCLK $gates
  $command -from A2 -to Y $muxes
  $command -from B2 -to Y $muxes
}

# Read constraints and wire values
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find from the arrivals at the registers. The gate
# enables and mux selects are cut while they are read, as sign-off's timer
# counts clock arrivals alone.
source $platform/setRC.tcl
if {[info exists ::env(FLOW_TREE_BUILT)]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
}
proc read_constraints {} {
  clock_data_arcs cut
  read_sdc $::env(FLOW_SDC)
  clock_data_arcs restore
}
read_constraints

# bar the cells that the scan script alone puts in
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Run the tool's own settings, if the flow has any
if {[info exists ::env(PNR_HOOK)] && [file exists $::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

proc save_stage {name} {
  set results $::env(RESULTS)
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
}

# Run a step of the tool's own, if its settings define one
proc flow_hook {name} {
  if {[info commands hook_$name] ne ""} {
    hook_$name
  }
}
