# Pass-through ports of the top

source [file join [file dirname [info script]] layout_check.tcl]
set block [check_read_layout]
set dbu [$block getDbUnitsPerMicron]

# Map each PHY and controller port to the partition pin under it
# Top port phy_cK_pN_name or ctl_cK_pN_name belongs to u_chanK pin
# phy_pN_name or ctl_pN_name.
proc partition_pin {port} {
  if {![regexp {^(phy|ctl)_c([0-7])_(p[01]_.*)$} $port -> side channel rest]} {
    return ""
  }
  return [list u_chan$channel ${side}_$rest]
}

# Return the gap between two boxes in um, along x plus along y
proc box_gap {first second dbu} {
  set dx [expr {max(0, [$first xMin] - [$second xMax], [$second xMin] - [$first xMax])}]
  set dy [expr {max(0, [$first yMin] - [$second yMax], [$second yMin] - [$first yMax])}]
  return [expr {double($dx + $dy) / $dbu}]
}

# Return the routed length of a net in um, or -1 when it has no routing
proc routed_length {net dbu} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1.0
  }
  set length 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        incr length [$shape getLength]
      }
    }
  }
  return [expr {double($length) / $dbu}]
}

# Expected ports
# Each of the 16 pseudo-channels has 578 PHY ports (288 out, 290 in) and 520
# controller ports (261 out, 259 in, wr_retry among the outputs).
set pseudo_channels 16
set expected [dict create phy [expr {$pseudo_channels * 578}] ctl [expr {$pseudo_channels * 520}]]

# Wire bound
# Every port sits on the die edge in line with its pin, and the partitions
# sit 4.32 um inside the south and north edges, so a straight wire is about
# 4.3 um. The bound leaves 1.7 um for the depth of the pin shapes and a jog.
set wire_bound 6.0

# Check that each such port reaches its own partition pin and nothing else
# The partition buffers or registers every port behind its pin, which its own
# sign-off checks, so the top must add neither logic nor another load here.
set counts [dict create phy 0 ctl 0]
set faults {}
set lengths {}
set routed_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set target [partition_pin $name]
  if {$target eq ""} {
    continue
  }
  dict incr counts [string range $name 0 2]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend faults "$name: no net"
    continue
  }
  set iterms [$net getITerms]
  set others [llength [$net getBTerms]]
  if {$others != 1} {
    lappend faults "$name: $others ports on its net"
  }
  if {[llength $iterms] != 1} {
    set pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend faults "$name: [llength $iterms] pins on its net ([join [lrange $pins 0 3] {, }])"
    continue
  }
  set iterm [lindex $iterms 0]
  set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  if {$pin ne $target} {
    lappend faults "$name: reaches [join $pin /], not [join $target /]"
    continue
  }

  # Measure the wire to the pin
  # A port moved after routing keeps its old wire, so the gap between the
  # port and the pin counts as well as the routed length.
  set gap [box_gap [$bterm getBBox] [$iterm getBBox] $dbu]
  set routed [routed_length $net $dbu]
  if {$routed >= 0} {
    incr routed_count
  }
  lappend lengths [list $name [expr {max($gap, $routed)}] $gap $routed]
}
set count [expr {[dict get $counts phy] + [dict get $counts ctl]}]
puts "check: $count PHY and controller ports, [dict get $counts phy] PHY and [dict get $counts ctl] controller"
puts "check: [llength $lengths] wires measured, $routed_count of them routed"

# Judge the count, the wiring and the wire bound
set count_right [expr {[dict get $counts phy] == [dict get $expected phy] && [dict get $counts ctl] == [dict get $expected ctl]}]
check_result "port count" $count_right \
  "$count ports, [expr {[dict get $expected phy] + [dict get $expected ctl]}] expected ([dict get $expected phy] PHY and [dict get $expected ctl] controller, 1098 for each of $pseudo_channels pseudo-channels)"
check_result "pass-through wiring" [expr {[llength $faults] == 0}] \
  "[llength $faults] ports with other loads or pins[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]"
if {[llength $lengths] == 0} {
  check_result "pass-through wire bound" 0 "no port reaches its own pin, nothing to measure"
  check_verdict
}
set lengths [lsort -real -decreasing -index 1 $lengths]
lassign [lindex $lengths 0] worst_name worst_length worst_gap worst_routed
set over {}
foreach entry $lengths {
  if {[lindex $entry 1] > $wire_bound} {
    lappend over [lindex $entry 0]
  }
}
set routing [expr {$worst_routed < 0 ? "no routing" : [format "routed %.3f um" $worst_routed]}]
puts [format "FIGURE pass_through_wire_max_um %.3f" $worst_length]
check_result "pass-through wire bound" [expr {[llength $over] == 0}] \
  [format "worst %s at %.3f um (%.3f um from its pin, %s), %d ports over %.1f um%s" \
    $worst_name $worst_length $worst_gap $routing [llength $over] $wire_bound \
    [expr {[llength $over] ? ": [join [lrange $over 0 4] {, }]" : ""}]]
check_verdict
