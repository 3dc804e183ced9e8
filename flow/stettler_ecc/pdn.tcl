# Top power grid

# join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Bumps stand on a 50 um grid centred on the die, as many as fit with their 16 um pads
# inside it, and alternate VDD and VSS in a checkerboard.
set bump_pitch 50.0
set bump_pad 16.0
set bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - $bump_pitch * ($bump_columns - 1)) / 2.0}]
set bump_y0 [expr {($die_height - $bump_pitch * ($bump_rows - 1)) / 2.0}]

# No signal routes above M7, so the mesh takes the widest straps the kit
# allows, 2.0 um, with a strap of each net every 6 um. With 1.6 um straps every
# 10 um the VDD drop came to 2.29% against 1.9%. At least two straps of each
# net run under every 16 um pad, and the feed points lie on them.
set mesh_width 2.0
set mesh_pitch 6.0
set mesh_offset [expr {fmod($bump_x0 - 2.5 - $core_left, $mesh_pitch)}]

# rails and straps of the top logic, mesh over the die
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The cut pitches keep the vias above M6 within the kit's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# drop the partitions' M6 supply pins onto the M7 straps
define_pdn_grid -name partitions -macro -cells ecc_channel -voltage_domains CORE -halo 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# list the feed points under every bump for the IR analysis
set sources [open $::env(RESULTS)/power_sources.toml w]
puts $sources "# Bump feed points on the M9 straps, written by flow/stettler_ecc/pdn.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set x [expr {$bump_x0 + $column * $bump_pitch}]
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      # Feed each strap every 2 um along the pad, which touches the strap over its whole height
      foreach strap $straps {
        lassign $strap strap_x bottom top
        if {abs($strap_x - $x) > $bump_pad / 2} {
          continue
        }
        for {set step -3} {$step <= 3} {incr step} {
          set point_y [expr {$y + 2.0 * $step}]
          if {$point_y >= $bottom && $point_y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "$net: [llength $points] feed points under the bumps"
}
close $sources
