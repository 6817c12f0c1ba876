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

# Clock gates
# Synthesis ties the test enable of the gates that it infers low. Every gate
# must pass the clock while the chains shift, so each SE is joined to scan_en,
# and a tie cell left with no load goes.
set gates 0
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

set unjoined 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
        incr unjoined
    }
}
puts "scan_swap: $gates clock gates, $joined test enables joined to scan_en, $unjoined not on scan_en"
if {$unjoined} {
    error "scan_swap: $unjoined clock gates keep their test enable off scan_en"
}

write_db $out_dir/scan.odb
