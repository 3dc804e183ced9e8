# Pass-through ports of the top

source [file join [file dirname [info script]] layout_check.tcl]
set block [check_read_layout]

# Map each PHY and controller port to the partition pin under it
# Top port phy_cK_pN_name or ctl_cK_pN_name belongs to u_chanK pin
# phy_pN_name or ctl_pN_name.
proc partition_pin {port} {
  if {![regexp {^(phy|ctl)_c([0-7])_(p[01]_.*)$} $port -> side channel rest]} {
    return ""
  }
  return [list u_chan$channel ${side}_$rest]
}

# Check that each such port reaches its own partition pin and nothing else
# The partition buffers or registers every port behind its pin, which its own
# sign-off checks, so the top must add neither logic nor another load here.
set count 0
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set target [partition_pin $name]
  if {$target eq ""} {
    continue
  }
  incr count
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
  }
}
puts "check: $count PHY and controller ports"
check_result "port count" [expr {$count == 17568}] "$count ports, 17568 expected"
check_result "pass-through wiring" [expr {[llength $faults] == 0}] \
  "[llength $faults] ports with other loads or pins[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]"
check_verdict
