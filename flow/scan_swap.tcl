# Scan flops: every plain flop becomes its SDFH or SDFL twin

source flow/settings.tcl
set out_dir $build_dir/floorplan

read_views SS
read_db $out_dir/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Synchronizer first stages stay off the chains. The patterns match the flat
# instance names of sync_cell's first flop.
set keep_plain {*u_sync_*.meta_q*}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} continue
    set name [$inst getName]
    set plain 0
    foreach pattern $keep_plain {
        if {[string match $pattern $name]} {
            set plain 1
        }
    }
    if {$plain} {
        puts "scan_swap: $name stays a plain flop"
        incr kept
        continue
    }
    # The twin has two more pins, so the flop is made anew under its own name.
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable

    # Until the chains are stitched, each scan input reads its own flop's QN,
    # so that no input floats and shifting only inverts the flop.
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops, $kept kept plain"

write_db $out_dir/scan.odb
