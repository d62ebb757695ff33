source flow/common/setup.tcl
read_db $build/pins.odb
read_sdc constraints/${level}_flow.sdc

source flow/$level/pdn.tcl
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
