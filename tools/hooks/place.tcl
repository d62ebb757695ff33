# Placement and repair aim at sign-off's reading of the tables. Port delays are fixed budgets, not
# shares of the period. A level that sets late_data_share reads late data at that factor over the
# tables in place of the tool's own figure for the supply.
set aim [list -ports 0]
if {[info exists ::late_data_share]} {
  lappend aim -share $::late_data_share
}
set_signoff_aim {*}$aim
