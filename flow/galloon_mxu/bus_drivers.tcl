# Each register of the broadcast, the weight buses and the issue stage drives its bus through the
# inverter after its QN, over the tiles to two or four sinks up to 140 um away. That inverter is made
# strong, kept beside its register and left untouched by the repairs. Without this, the repairs cut the
# 2,200 row bus nets into chains of small buffers, which only the channels could hold, and about 30,000
# buffers overflowed the channel crossings beside the row registers.
set block [ord::get_db_block]
set db [ord::get_db]
set drivers 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {![regexp $bus_register_pattern [$inst getName]]} continue
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach sink_pin [[$output getNet] getITerms] {
    set sink [$sink_pin getInst]
    if {![regexp {^INVx[0-9]+_ASAP7_75t_([A-Z]+)$} [[$sink getMaster] getName] -> flavour]} continue
    $sink swapMaster [$db findMaster ${bus_inverter}_ASAP7_75t_$flavour]
    $sink setDoNotTouch 1
    [[$sink findITerm Y] getNet] setDoNotTouch 1
    set region [$inst getRegion]
    if {$region ne "NULL" && [$sink getRegion] eq "NULL"} {
      $region addInst $sink
    }
    incr drivers
  }
}
if {$drivers == 0} {
  error "no bus register matches bus_register_pattern"
}
puts "bus drivers: $drivers inverters made $bus_inverter and kept"
