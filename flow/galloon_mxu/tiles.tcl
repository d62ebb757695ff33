# Tile instances by output channel, found by master and name.
proc tile {channel_index} {
  if {![info exists ::tile_by_channel]} {
    set ::tile_by_channel {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "mxu_tile"} continue
      if {![regexp $::tile_index_pattern [$inst getName] -> array_index flat_index]} {
        error "tile instance [$inst getName] has no channel that $::tile_index_pattern finds"
      }
      dict set ::tile_by_channel "$array_index$flat_index" $inst
    }
    if {[dict size $::tile_by_channel] != 16} {
      error "[dict size $::tile_by_channel] tiles found, 16 expected"
    }
  }
  dict get $::tile_by_channel $channel_index
}
