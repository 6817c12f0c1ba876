# laypnr's own commands at the flow's hook points

# repair_design leaves the nets of ports under case analysis alone unless told.
proc hook_after_repair_design {} {
    repair_design -case_ports
}

# Repair settings of every stage after the floorplan
# Port buffers stay, as sign-off wants one at every port; setup repair goes on
# for the ends within reach once the worst is stuck, and may spend more area,
# since the core has room.
proc hook_repair_settings {} {
    set_opt_config -keep_port_buffers 1 -close_reachable 1 -area_per_period 10 -effort high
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
    repair_routed_timing -rounds 2 -hold_margin $::hold_margin -design_args {-case_ports} \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $::bottom_signal_layer -top_routing_layer $::top_signal_layer]
}
