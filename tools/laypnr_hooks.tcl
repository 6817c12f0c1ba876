# laypnr's own commands at the flow's hook points

# repair_design leaves the nets of ports under case analysis alone unless told.
proc hook_after_repair_design {} {
    repair_design -case_ports
}

proc hook_report {dir} {
    report_failing_paths -format tsv -max_count 200 -file $dir/failing_paths.tsv
}
