# Design rules and wiring of the finished routed database, by the router's own checks

source flow/settings.tcl
set out_dir $build_dir/eco

read_views SS
read_db $out_dir/eco.odb

drt::check_drc -output_file $out_dir/final_drc.rpt

# Opens, dead ends and nets without wire, each listed in the log
puts "wiring faults [check_wiring -verbose]"
