# Layout reading and verdicts for the layout checks

set check_failures 0

# Print a result line and count a failure
proc check_result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::check_failures
  }
}

# End with the verdict line
proc check_verdict {} {
  if {$::check_failures > 0} {
    puts "CHECK FAIL"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

# Stop at once on a fault that leaves nothing to judge
proc check_abort {message} {
  puts "check: $message"
  puts "CHECK FAIL"
  exit 1
}

# Read the kit's views, the macro or partition views and one layout
# The cell views of every threshold are read, so that a layout with SLVT
# cells still loads.
proc check_read_layout {} {
  foreach name {PLATFORM_DIR CHECK_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      check_abort "$name is not set"
    }
  }
  set platform $::env(PLATFORM_DIR)
  set layout $::env(CHECK_DEF)
  if {![file readable $layout]} {
    check_abort "no layout at $layout"
  }
  set views [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend views $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[info exists ::env(MACRO_LEFS)]} {
    lappend views {*}$::env(MACRO_LEFS)
  }
  foreach view $views {
    if {![file readable $view]} {
      check_abort "no view at $view"
    }
    read_lef $view
  }
  puts "check: reading $layout"
  if {[catch {read_def $layout} message]} {
    check_abort "the layout did not load: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    check_abort "the layout holds no design"
  }
  puts "check: [$block getName] with [llength [$block getInsts]] instances"
  return $block
}

# Sort an instance: macro, tap, filler or logic cell
proc check_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller]} {
    return filler
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return tap
  }
  return cell
}

# Return the area of a master in square microns
proc check_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
