# Synthesis for ASAP7 at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# Read cell libraries, standard cells first, macros last
set corner SS
set vt_list [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT RVT"}]
foreach vt $vt_list {
  foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                 OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
                 SEQ_${vt}_${corner}_nldm_220123.lib} {
    read_liberty $platform/asap7sc7p5t_[subst $group]
  }
}
foreach lib [split [string trim [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]]] {
  if {$lib ne ""} { read_liberty $lib }
}

# Bar cells the layout can't use
# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN to be swapped
# for SDFH later. Scan and gate cells stay out of mapping; the RTL's own clock
# gates are instantiated and kept.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set rtl_args {}
foreach path [split [string trim $::env(SYNTH_FILES)]] {
  if {$path ne ""} { lappend rtl_args $path }
}
set parameters {}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach pair [split [string trim $::env(SYNTH_PARAMS)]] {
    if {$pair ne ""} { lappend parameters -parameter $pair }
  }
}
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
    if {$module ne ""} { lappend boxes -blackbox $module }
  }
}
read_rtl -top $top -arrays words {*}$parameters {*}$boxes {*}$rtl_args
set_thread_count $::env(FLOW_THREADS)
if {[info exists ::env(SYNTH_RESETS)] && [string trim $::env(SYNTH_RESETS)] ne ""} {
  set_reset_inputs [split [string trim $::env(SYNTH_RESETS)]]
}

# Read constraints
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Build
synthesize -effort high -stages $out/stages

# Write results
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
report_self_check > $out/self_check.rpt
write_register_record $out/registers.tsv
