# laypnr's own commands at the flow's hook points

# repair_design leaves the nets of ports under case analysis alone unless told.
proc hook_after_repair_design {} {
    repair_design -case_ports
}

proc hook_report {dir} {
    report_failing_paths -format tsv -max_count 200 -file $dir/failing_paths.tsv
}

# Nets kept to a range of routing layers
proc hook_net_layers {nets layers} {
    foreach net $nets {
        set_net_routing -layers $layers [get_nets $net]
    }
}

# Setup and hold on extracted wires, with the router run again after each round
proc hook_after_detailed_route {dir} {
    repair_routed_timing -rounds 2 -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $::bottom_signal_layer -top_routing_layer $::top_signal_layer]
}
