# Top floorplan

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/stettler_ecc/stagger.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the partitions, west to east by name
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ecc_channel"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}} {
  error "expected the partitions u_chan0 to u_chan7, found $partitions"
}
set channel_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {[$channel_master getWidth] / double($dbu)}]
set partition_height [expr {[$channel_master getHeight] / double($dbu)}]

source $::env(FLOW_DIR)/common/outline.tcl

# size the west band for the top logic
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# derive the die from the partition
set outline [top_outline $partition_width $partition_height $cell_area]
set edge_gap $top_edge_gap
set first_x [dict get $outline first_x]
set step [dict get $outline step]
set channel [dict get $outline channel]
set die_width [dict get $outline die_width]
set die_height [dict get $outline die_height]
puts "top logic: [format %.0f $cell_area] um2 of cells, west band [format %.1f [dict get $outline logic_width]] um"
set core_bottom $edge_gap
set core_top [expr {$core_bottom + [snap_down $partition_height 0.27]}]
puts [format "die %.3f x %.3f um (%.2f to 1), partitions %.3f x %.3f um, channels %.3f um" \
  $die_width $die_height [dict get $outline aspect] $partition_width $partition_height $channel]

# The core spans only the partitions' height, so no rail or strap crosses the pin
# escapes between the partitions and the south and north die edges.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top]
source $platform/openRoad/make_tracks.tcl

# place the partitions west to east
set index 0
foreach name $partitions {
  set x [expr {$first_x + $index * $step}]
  place_macro -macro_name $name -location [list $x $edge_gap] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# cut rows around the partitions and add taps
set halo 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y 0

# put each port of a partition pin under or over that pin, on its layer
array set placed {}
set edge_band [expr {$dbu * 1.0}]
foreach name $partitions {
  set inst [$block findInst $name]
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$outline yMin] < $edge_band} {
      set y 0
    } elseif {[$outline yMax] - [$pin yMax] < $edge_band} {
      set y $die_height
    } else {
      continue
    }
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set bterm [lindex [$net getBTerms] 0]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
    set placed([$bterm getName]) 1

    # Keep repair off the short wire between port and pin. The nearest rows to it
    # lie in the channels, so a buffer there would pull the wire far aside.
    $net setDoNotTouch 1

    # check that the port landed exactly in line with the pin
    set port [[lindex [$bterm getBPins] 0] getBBox]
    if {[$port xMin] + [$port xMax] != [$pin xMin] + [$pin xMax]} {
      error "port [$bterm getName] is off the line of its pin on $name"
    }
  }
}
puts "[array size placed] ports placed at partition pins"

# line up the remaining ports on the west edge, grouped by interface
set west_order {apb_* pclk presetn core_clk core_rst_n test_mode scan_en scan_phase scan_in* scan_out* tck trst_n tap_*}
set remaining {}
foreach bterm [$block getBTerms] {
  if {![info exists placed([$bterm getName])] && [$bterm getSigType] eq "SIGNAL"} {
    lappend remaining [$bterm getName]
  }
}
set remaining [lsort -dictionary $remaining]
set west_ports {}
foreach pattern [concat $west_order *] {
  foreach name $remaining {
    if {[string match $pattern $name] && ![info exists placed($name)]} {
      lappend west_ports $name
      set placed($name) 1
    }
  }
}
set pitch [snap_down [expr {min(0.96, ($core_top - $core_bottom - 4.0) / [llength $west_ports])}] 0.048]
set y [snap_down [expr {($die_height - $pitch * ([llength $west_ports] - 1)) / 2.0}] 0.048]
foreach name $west_ports {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts "[llength $west_ports] ports on the west edge at a pitch of $pitch um"

# route signals up to M7
set_routing_layers -signal M2-M7 -clock M2-M7

source $::env(FLOW_DIR)/stettler_ecc/pdn.tcl

# swap the top's own flops for scan flops
# The TAP, the stagger logic and the reset synchronizers stay out of the
# chains. So do the first stages of the other synchronizers, because in shift
# a first stage in a chain would also feed the next flop's scan input.
scan_swap_flops {u_tap.* u_stagger.* *reset_sync.* u_core_flag_sync.* *.first_stage*}

# Find the group of a flop by tracing its clock back through gates and muxes
# to the clock of a partition in that group.
proc clock_group {inst group_nets} {
  set seen {}
  set frontier [list [[$inst findITerm CLK] getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set group [lsearch -exact $group_nets [$net getName]]
    if {$group >= 0} {
      return $group
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          if {![string match ICG* [[$driver getMaster] getName]] || [[$input getMTerm] getName] eq "CLK"} {
            lappend frontier [$input getNet]
          }
        }
      }
    }
  }
  return -1
}

# Each scanned flop takes the registered scan enable of its own group, the one
# that the partitions of that group get, so that shift edges never meet a late enable.
set group_nets {}
set group_enables {}
foreach partition {u_chan0 u_chan2} {
  lappend group_nets [[[$block findInst $partition] findITerm core_clk] getNet]
  lappend group_enables [[[$block findInst $partition] findITerm scan_en] getNet]
}
set group_net_names [lmap net $group_nets {$net getName}]
set group_counts {0 0}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set group [clock_group $inst $group_net_names]
  if {$group < 0} {
    error "scan flop [$inst getName] is clocked by neither group 0 nor group 1"
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect [lindex $group_enables $group]
  lset group_counts $group [expr {[lindex $group_counts $group] + 1}]
}
puts "scan flops by group: [lindex $group_counts 0] in group 0, [lindex $group_counts 1] in group 1"

# Fence the top logic into the west band, or the placer pulls it along the group clocks
# and scan enables into the channels. The fence is inclusive, so buffers that repair
# adds on the long nets may still stand in the channels.
set region [odb::dbRegion_create $block top_logic]
odb::dbBox_create $region 0 [expr {round($core_bottom * $dbu)}] \
  [expr {round(($first_x - $halo) * $dbu)}] [expr {round($core_top * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region top_logic]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[$inst isPlaced] || [[$inst getMaster] isBlock] || [string match TIE* $master_name]} {
    continue
  }
  $group addInst $inst
}
puts "[llength [$group getInsts]] cells fenced into the west band"

# keep the delay steps and group muxes out of repair
stagger_keep_cells

save_stage floorplan
