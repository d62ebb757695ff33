source constraints/mxu_tile_func.sdc

# MODE
# Shift enable left free, so that placement and repair also see the shift paths and fix their hold.
unset_case_analysis [get_ports scan_en]
