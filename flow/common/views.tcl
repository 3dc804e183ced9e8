# Abstract and timing views of a block

source $::env(FLOW_DIR)/common/setup.tcl

if {$::env(VIEW_KIND) eq "lef"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]

  # Note the bands the block leaves to the routes of the level above
  set open_bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend open_bands [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }

  # Keep open the bands that the blocks inside leave to this level
  # A block's band is the part of a layer above its highest obstruction, up
  # to the block's top edge. The band runs on across the level's whole core.
  # Only the hardened blocks named in VIEW_BAND_MASTERS count, never SRAMs.
  set band_masters [expr {[info exists ::env(VIEW_BAND_MASTERS)] ? $::env(VIEW_BAND_MASTERS) : {}}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $band_masters || [$inst getOrient] ni {R0 MY}} {
      continue
    }
    set highest [dict create]
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $highest $layer] || [$box yMax] > [dict get $highest $layer]} {
        dict set highest $layer [$box yMax]
      }
    }
    dict for {layer band_bottom} $highest {
      if {$band_bottom < [$master getHeight] - [$block getDbUnitsPerMicron]} {
        set band [list [expr {[lindex [$inst getOrigin] 1] + $band_bottom}] [expr {[lindex [$inst getOrigin] 1] + [$master getHeight]}]]
        if {![dict exists $open_bands $layer] || $band ni [dict get $open_bands $layer]} {
          dict lappend open_bands $layer $band
        }
      }
    }
  }

  # Block the routing layers over the core, all but those bands
  # The level above must route over the block only in its open bands, so the
  # abstract claims whole layers rather than the block's own wires.
  set top_layer [[$tech findLayer [lindex [split $::env(VIEW_TOP_LAYER) -] end]] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_layer} {
      continue
    }
    set bottom [$core yMin]
    set bands [expr {[dict exists $open_bands [$layer getName]] ? [dict get $open_bands [$layer getName]] : {}}]
    foreach band [lsort -integer -index 0 $bands] {
      lassign $band band_bottom band_top
      if {$band_bottom > $bottom} {
        odb::dbObstruction_create $block $layer [$core xMin] $bottom [$core xMax] $band_bottom
      }
      set bottom [expr {max($bottom, $band_top)}]
    }
    if {$bottom < [$core yMax]} {
      odb::dbObstruction_create $block $layer [$core xMin] $bottom [$core xMax] [$core yMax]
    }
  }
  write_abstract_lef $::env(VIEW_OUT)
} elseif {$::env(VIEW_KIND) eq "lib"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW_OUT)
} elseif {$::env(VIEW_KIND) eq "spef"} {

  # Extract with OpenROAD's extractor, as sign-off does
  # The router's own extractor read the top's clock trunks up to 57 ps early
  # at FF against sign-off's extraction of the same layout.
  close [file tempfile def /tmp/view.def]
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $::env(VIEW_OUT)
  exec {*}$::env(EXTRACT_RUN) $::env(FLOW_DIR)/common/extract.tcl > $def.log 2>@1
  file delete $def $def.log
} elseif {$::env(VIEW_KIND) eq "sdc"} {
  write_sdc -map_hpins $::env(VIEW_OUT)
} else {
  error "unknown view kind $::env(VIEW_KIND)"
}
