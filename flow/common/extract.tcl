# Parasitics of a routed layout

# read the technology, the cells and the blocks
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give every cut the kit's resistance
# The technology LEF gives none, and the extractor would take each cut as ideal.
set file [open $platform/setRC.tcl]
set text [read $file]
close $file
foreach {line via kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kilohms}]
}

# extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
