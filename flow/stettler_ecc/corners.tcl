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
set corner_libraries [dict create]
foreach corner {SS FF} {
  foreach vt {RVT LVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
      dict lappend corner_libraries $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach lib $::env(MACRO_LIBS_$corner) {
    read_liberty -corner $corner $lib
    dict lappend corner_libraries $corner $lib
  }
}

read_db $::env(STAGE_DB)

# The constraints read below make the main mode, named after their file
set main_mode [file rootname [file tail $::env(FLOW_SDC)]]
set_mode $main_mode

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
  drop_mux_gating_checks
}

# Drop the clock gating checks that the layout's timer infers on the group
# clock muxes
# Sign-off's timer infers none on these AND-OR cells. The stagger moves a
# delay select only at an edge where every group gate has been closed since
# the edge before, so no clock is at a mux while its select moves, which the
# assertion quiet_switch in shift_stagger checks in every bench run.
proc drop_mux_gating_checks {} {
  set_disable_inferred_clock_gating [get_cells {u_stagger.u_mux_g1 u_stagger.u_mux_g2 u_stagger.u_mux_g3}]
}

read_constraints

# Time shift and capture beside the main mode
# Each test mode gets a scene at both corners, so that repair also sees the
# paths that only these modes time: the chains, the ports against the group
# clocks, and the same-clock paths of the APB crossings in capture.
proc read_test_modes {parasitics} {
  set modes [lsearch -all -inline -not -exact {shift capture} $::main_mode]
  foreach mode $modes {
    set_mode $mode
    foreach corner {SS FF} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
    }
  }
  set_mode $::main_mode
  estimate_parasitics $parasitics
  foreach mode $modes {
    set_mode $mode
    clock_data_arcs cut
    read_sdc [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
    clock_data_arcs restore
    drop_mux_gating_checks
  }
  set_mode $::main_mode
}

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
