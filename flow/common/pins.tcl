source flow/common/setup.tcl
read_db $build/scan_swap.odb
read_sdc constraints/${level}_flow.sdc

source flow/$level/pins.tcl

write_db $build/pins.odb
