# Partition power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on M6
# The M6 straps stop at the obstruction over the north third, so that band
# keeps all its tracks for the strip. Its cells draw their current down the
# M5 straps alone, so M5 carries two pairs of straps every 5.4 um, which
# halved the static drop there. The M2 rails give the rail vias a full
# M2 end-cap. Stacked straight from M1 to M5, the V1 cuts had none and broke
# the 30 nm corner spacing to the signal vias beside them (V1.S.3).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach offset $m5_strap_offsets {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] M5]
add_pdn_connect -grid core -layers {M5 M6}

# Give the 64x28 SRAMs M5 straps of their own every 1.08 um
# Each draws as much as a 64x256 through eight thin M4 pins on a macro only
# 6 um tall, and with the core straps alone its pins were the worst place
# for static drop.
define_pdn_grid -name check_srams -voltage_domains CORE -macro -cells $retry_check_master -halo [list $macro_halo]
add_pdn_stripe -grid check_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid check_srams -layers {M4 M5}
add_pdn_connect -grid check_srams -layers {M5 M6}

# Join the other macros' M4 supply pins to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
