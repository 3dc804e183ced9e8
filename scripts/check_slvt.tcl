# SLVT share of the logic cells

source [file join [file dirname [info script]] layout_check.tcl]
set limit 0.32
set block [check_read_layout]

# Count logic cells by threshold
set mix {R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  if {[check_kind $inst] ne "cell"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr mix $vt
  } else {
    lappend unknown $master
  }
}
set total [expr {[dict get $mix R] + [dict get $mix L] + [dict get $mix SL] + [llength $unknown]}]
puts "check: RVT [dict get $mix R], LVT [dict get $mix L], SLVT [dict get $mix SL] of $total logic cells"
if {$total == 0} {
  check_abort "no logic cells"
}

# Judge the share
set share [expr {100.0 * [dict get $mix SL] / $total}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
check_result "threshold of every cell" [expr {[llength $unknown] == 0}] \
  "[llength $unknown] cells of no known threshold [lrange [lsort -unique $unknown] 0 4]"
check_result "SLVT share" [expr {$share <= 100.0 * $limit}] \
  [format "%.2f%% SLVT, at most %.0f%%" $share [expr {100.0 * $limit}]]
check_verdict
