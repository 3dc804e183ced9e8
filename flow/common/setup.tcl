# Libraries and design for a layout session

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set_thread_count $::env(FLOW_THREADS)

# Read technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read timing views of each corner
# FLOW_CORNERS names several corners for the repair stages; views and
# single-corner sessions take FLOW_CORNER alone.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner_name $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
  foreach vt {RVT LVT} {
    foreach name [list AO_${vt}_${corner_name}_nldm_211120.lib.gz INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz \
                       OA_${vt}_${corner_name}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner_name}_nldm_220123.lib] {
      read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty {*}$corner_args $lib
  }
}

# Load the netlist or the previous stage
if {[info exists ::env(STAGE_DB)]} {
  read_db $::env(STAGE_DB)
} else {
  read_verilog $::env(STAGE_NETLIST)
  link_design $::env(DESIGN)
}

# Read constraints and wire values
# Behind a built tree the port budgets follow the registers' mean clock arrival.
if {[info exists ::env(FLOW_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
if {[info exists ::env(FLOW_SDC)]} {
  tee -variable ::sdc_messages [list read_sdc $::env(FLOW_SDC)]
}
source $platform/setRC.tcl

# Bar cells the flow must not add
# Scan flops are put in by the scan script alone, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Run the tool's own settings, if the flow has any
if {[info exists ::env(PNR_HOOK)] && [file exists $::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# Run a step of the tool's own, if its settings define one
proc flow_hook {name} {
  if {[info commands hook_$name] ne ""} {
    hook_$name
  }
}

proc save_stage {name} {
  set results $::env(RESULTS)
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
}
