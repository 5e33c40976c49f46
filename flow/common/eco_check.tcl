# ECO: slack of the result at one corner

source [file join [file dirname [info script]] eco_util.tcl]

eco_read $::env(ECO_ODB) $::env(ECO_SPEF)
eco_slack "after the ECO rounds"
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -violators
