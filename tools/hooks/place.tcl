# Placement and repair aim at sign-off's reading of the tables. Port delays are fixed budgets, not
# shares of the period.
set_signoff_aim -ports 0
