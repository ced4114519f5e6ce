# steps that the layout scripts take through laypnr's own commands

# clock trees evened out after the SRAM clock buffers are placed
proc even_clock_trees {} {
    repair_clock_tree
}

# timing repaired on extracted wires, with the changed nets routed again
proc repair_on_extracted_wires {rules violations} {
    repair_routed_timing -setup_margin 10 -hold_margin 16 -extract_args [list -ext_model_file $rules] \
        -repair_args [list -skip_remap] -route_args [list -output_drc $violations]
}

# opens, shorts and dangling wires of the routed design
proc count_wiring_faults {} {
    return [check_wiring]
}

# worst late path of each failing register at SS, with its skew, wire and distance, as a table
proc write_failing_registers {file} {
    report_failing_paths -format tsv -scene SS -file $file
}
