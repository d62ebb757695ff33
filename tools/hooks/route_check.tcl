# The router counts the violations on the routed and filled database, routing nothing, into the report
# that the stage names.
detailed_route -check_only -output_drc $check_report
