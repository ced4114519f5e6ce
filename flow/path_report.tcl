source [file join [file dirname [info script]] setup.tcl]

# worst paths of the placed layout at SS, ideal clocks and estimated wires, for the record of a run
# FLOW_REPORT names the report, FLOW_MARGIN_PS the slack below which endpoints are listed
read_libraries
read_db [file join $build place.odb]
read_constraints
estimate_parasitics -placement

set report $::env(FLOW_REPORT)
set margin $::env(FLOW_MARGIN_PS)

# every endpoint within 200 ps, one line each, for each unit's worst slack
with_output_to_variable endpoints {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 200 -format end
}

# worst path from each port that sets a unit's cycle: the fetch unit's ready, the epoch notification and the reset
with_output_to_variable ports {
    foreach port {l2_rd_req_ready epoch_valid rst_n ctl_rst_n} {
        puts "from $port"
        report_checks -path_delay max -from [get_ports $port] -format end
    }
}

# the full path to each of those endpoints
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin \
        -fields {fanout cap slew input_pins} -digits 1
}

set out [open $report w]
with_output_to_variable totals {
    report_worst_slack -max -digits 1
    report_tns -digits 1
}
puts $out "margin $margin ps"
puts $out $totals
puts $out $endpoints
puts $out "ports"
puts $out $ports
puts $out $paths
close $out
