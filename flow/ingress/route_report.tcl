# TIMING ON THE GLOBAL ROUTE
# The route is made once and nothing is repaired on it, so its timing is reported here to
# judge a placement before detailed routing is started.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {cap slew fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
