# Port slack by interface

# Return lines with the worst setup and hold slack of the PHY and controller
# ports, inputs and outputs apart, at each corner
proc port_slack_lines {label} {
  set lines {}
  set inputs [get_ports {phy_* ctl_*} -filter "direction == input"]
  set outputs [get_ports {phy_* ctl_*} -filter "direction == output"]
  foreach corner {SS FF} {
    foreach side {max min} {
      foreach direction {inputs outputs} {
        set through [expr {$direction eq "inputs" ? [list -from $inputs] : [list -to $outputs]}]
        set paths [find_timing_paths -path_delay $side -corner $corner {*}$through -group_path_count 1]
        set path [lindex $paths 0]
        lappend lines [format "%s %s %s %s: %.1f ps at %s" $label $corner [expr {$side eq "max" ? "setup" : "hold"}] \
                         $direction [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return $lines
}
