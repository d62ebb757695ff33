# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 with M2 over them, and M5 straps that are the tile's supply pins. The top's M8 straps
# land on these, and the strap between two landings counts in the tile's share of the drop.
# The straps are 0.408 um wide, a width of the M5 width table. At 0.216 um the drop with sources at
# the landings was 3.11 mV of the 3.15 mV share, 2 mV of it along the straps midway between landings.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.408 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid tile -layers {M1 M2}
# Two cuts across each stack from the rails to a strap. Stacks as wide as the strap took so many M3
# and M4 tracks that the first global route overflowed ten times as much.
add_pdn_connect -grid tile -layers {M2 M5} -max_columns 2
