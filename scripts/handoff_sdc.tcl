# Self-contained constraints of one mode and corner for the chip, from the project's own on the routed block

source flow/settings.tcl
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set out_file $::env(SDC_OUT)

# Routed block at this corner
read_views $corner
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# The project's constraints after the tree, as the flow reads them
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc port_slacks {} {
    set slacks [dict create]
    foreach port [concat [all_inputs] [all_outputs]] {
        dict set slacks [get_full_name $port] [dict create max [get_property $port slack_max] min [get_property $port slack_min]]
    }
    return $slacks
}
set own_slacks [port_slacks]

# Flattening
# The constraint files run again, command by command, in an interpreter of
# their own whose SDC commands write text. Object queries come back as the
# text of the query, sourced files are written in place with their comments,
# and at_mean_arrival (of the sign-off installation's sdc.tcl) returns a
# token that the port budgets below turn into numbers.
namespace eval handoff {
    variable items {}
    variable budgets {}
    variable queries [dict create]
    variable sources {}
    variable scripts {}
    variable references [dict create]
    variable rises [dict create]
}

set handoff::commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_load
    set_input_transition set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check
}

proc handoff::word {value} {
    variable queries
    if {[dict exists $queries $value]} {
        return $value
    }
    if {[regexp {\[(get|all)_} $value] || [string match @* $value]} {
        error "handoff_sdc: cannot write '$value' as SDC"
    }
    return [list $value]
}

proc handoff::emit {command args} {
    variable items
    variable rises
    if {"-reference_pin" in $args} {
        error "handoff_sdc: $command with a reference pin"
    }
    if {$command eq "create_clock"} {
        set name [lindex $args [expr {[lsearch $args -name] + 1}]]
        set waveform [lindex $args [expr {[lsearch $args -waveform] + 1}]]
        dict set rises $name [expr {"-waveform" in $args ? [lindex $waveform 0] : 0.0}]
    }
    lappend items [list text [join [concat $command [lmap arg $args { word $arg }]]]]
}

proc handoff::query {command args} {
    variable queries
    if {[llength $args] > 1 || [string match -* [lindex $args 0]]} {
        error "handoff_sdc: $command $args is not carried over"
    }
    set patterns [lindex $args 0]
    if {![llength $args]} {
        set text "\[$command\]"
    } elseif {[llength $patterns] == 1 && [regexp {^[A-Za-z0-9_*./]+$} $patterns]} {
        set text "\[$command $patterns\]"
    } else {
        set text "\[$command {[join $patterns]}\]"
    }
    dict set queries $text 1
    return $text
}

# Port budgets with a register reference are kept for later, one per side.
proc handoff::budget {command args} {
    variable items
    variable budgets
    set options {}
    set sides {}
    set positions {}
    set clock ""
    set reference ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        set arg [lindex $args $index]
        switch -- $arg {
            -clock { set clock [lindex $args [incr index]] }
            -reference_pin { set reference [lindex $args [incr index]] }
            -max - -min { lappend sides [string range $arg 1 end] }
            -rise - -fall - -add_delay { lappend options $arg }
            default {
                if {[string match -* $arg]} {
                    error "handoff_sdc: $command $arg is not carried over"
                }
                lappend positions $arg
            }
        }
    }
    if {$reference eq ""} {
        emit $command {*}$args
        return
    }
    if {[llength $positions] != 2 || $reference ne "@$clock"} {
        error "handoff_sdc: $command $args"
    }
    lassign $positions value ports
    foreach side [expr {[llength $sides] ? $sides : {max min}}] {
        lappend budgets [dict create command $command clock $clock side $side value $value options $options ports $ports]
        lappend items [list budget [expr {[llength $budgets] - 1}]]
    }
}

# The register that at_mean_arrival takes for the clock's mean arrival, and the
# clock's early and late arrival there, counted from the clock edge
proc handoff::reference {clock} {
    variable items
    variable references
    variable rises
    if {![dict exists $references $clock]} {
        set words [::at_mean_arrival $clock]
        set index [lsearch $words -reference_pin]
        if {$index < 0} {
            error "handoff_sdc: $clock has no reference register, as if before the tree"
        }
        set pin [lindex $words $index+1]
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]: $text"
        }
        set rise [dict get $rises $clock]
        dict set references $clock [dict create pin [get_full_name $pin] \
            early [expr {$early - $rise}] late [expr {$late - $rise}]]
        lappend items [list text [format "# %s reaches %s, the register nearest its mean arrival, at %.2f ps early and %.2f ps late." \
            $clock [get_full_name $pin] [expr {$early - $rise}] [expr {$late - $rise}]]]
    }
    return [list -clock $clock -reference_pin @$clock]
}

proc handoff::inline {file} {
    variable items
    variable sources
    variable scripts
    if {![string match constraints/*.sdc $file]} {
        lappend scripts $file
        return
    }
    lappend sources $file
    set channel [open $file]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    lappend items {text ""}
    set command ""
    foreach line $lines {
        if {$command eq "" && ([string trim $line] eq "" || [string match #* [string trimleft $line]])} {
            lappend items [list text [string trim $line]]
            continue
        }
        append command $line \n
        if {[info complete $command]} {
            interp eval $::flat $command
            set command ""
        }
    }
    if {$command ne ""} {
        error "handoff_sdc: $file ends inside a command"
    }
}

set flat [interp create]
foreach command $handoff::commands {
    interp alias $flat $command {} handoff::emit $command
}
foreach command {set_input_delay set_output_delay} {
    interp alias $flat $command {} handoff::budget $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs} {
    interp alias $flat $command {} handoff::query $command
}
interp alias $flat at_mean_arrival {} handoff::reference
# A bus index without braces, as in scan_in[*], stays text as in the timer.
interp eval $flat {
    proc unknown {args} {
        if {[llength $args] == 1 && [regexp {^(\*|[0-9]+(:[0-9]+)?)$} [lindex $args 0]]} {
            return "\[[lindex $args 0]\]"
        }
        error "handoff_sdc: no SDC command [lindex $args 0]"
    }
}
interp alias $flat source {} handoff::inline
handoff::inline constraints/$mode.sdc
interp delete $flat

# Budgets as numbers
# An input counts from the reference register's late arrival for setup and its
# early one for hold, and an output from the early one for setup and the late
# one for hold.
set arrival_side {set_input_delay {max late min early} set_output_delay {max early min late}}
set index 0
foreach budget $handoff::budgets {
    set command [dict get $budget command]
    set clock [dict get $budget clock]
    set side [dict get $budget side]
    set arrival [dict get $handoff::references $clock [dict get $arrival_side $command $side]]
    set plain [expr {$command eq "set_input_delay" ? [dict get $budget value] + $arrival : [dict get $budget value] - $arrival}]
    $command -clock $clock -$side $plain {*}[dict get $budget options] [subst [dict get $budget ports]]
    dict set budget plain $plain
    lset handoff::budgets $index $budget
    incr index
}
set plain_slacks [port_slacks]

# Clock-path credit at the outputs
# Against a reference register the timer credits an output path with the
# clock path that its launching register shares with the reference, which no
# number can do path by path. Each output takes the credit of its worst path
# instead, which is the slack difference, and which can be no more than the
# reference's spread from early to late.
set index 0
foreach budget $handoff::budgets {
    set side [dict get $budget side]
    set plain [dict get $budget plain]
    set reference [dict get $handoff::references [dict get $budget clock]]
    set spread [expr {[dict get $reference late] - [dict get $reference early]}]
    set values [dict create]
    set credits {}
    foreach port [subst [dict get $budget ports]] {
        set name [get_full_name $port]
        set own [dict get $own_slacks $name $side]
        set bare [dict get $plain_slacks $name $side]
        set resolved $plain
        if {[dict get $budget command] eq "set_output_delay" && [string is double -strict $own] && abs($own) < 1e20} {
            if {!([string is double -strict $bare] && abs($bare) < 1e20)} {
                error "handoff_sdc: $name has $side slack $own under the reference register and $bare without"
            }
            set credit [expr {$own - $bare}]
            if {$credit < -0.01 || $credit > $spread + 0.01} {
                error "handoff_sdc: $name has $side slack $own under the reference register and $bare without"
            }
            set resolved [expr {$side eq "max" ? $plain - $credit : $plain + $credit}]
            lappend credits $credit
        }
        dict lappend values [format %.2f $resolved] $name
    }
    if {[llength $credits]} {
        puts [format "handoff_sdc: %s %s %s credit %.2f to %.2f ps" [dict get $budget clock] $side [dict get $budget ports] \
            [tcl::mathfunc::min {*}$credits] [tcl::mathfunc::max {*}$credits]]
    }
    dict set budget values $values
    lset handoff::budgets $index $budget
    incr index
}

proc handoff::number {text} {
    set text [string trimright [string trimright $text 0] .]
    return [expr {$text in {"" "-" "-0"} ? 0 : $text}]
}

# Ports by name, with whole buses as bus[*]
proc handoff::port_query {names} {
    set patterns {}
    set buses [dict create]
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
            if {![dict exists $buses $bus]} {
                lappend patterns "$bus\[*\]"
            }
            dict lappend buses $bus $name
        } else {
            lappend patterns $name
        }
    }
    dict for {bus bits} $buses {
        if {[llength $bits] != [llength [get_ports -quiet "$bus\[*\]"]]} {
            set index [lsearch -exact $patterns "$bus\[*\]"]
            set patterns [lreplace $patterns $index $index {*}$bits]
        }
    }
    return "\[get_ports [expr {[llength $patterns] == 1 && ![string match {*\[*} $patterns] ? $patterns : "{[join $patterns]}"}]\]"
}

# The budget's own ports take the value that most of them share, and the
# others follow with their own.
proc handoff::budget_lines {budget} {
    dict with budget {
        set counts [lsort -stride 2 -index 1 -integer -decreasing [dict map {value names} $values { llength $names }]]
        set lines [list [join [list $command -clock $clock -$side [number [lindex $counts 0]] {*}$options $ports]]]
        if {[dict size $values] > 1} {
            lappend lines "# Outputs whose worst path has another clock-path credit"
        }
        foreach {value count} [lrange $counts 2 end] {
            lappend lines [join [list $command -clock $clock -$side [number $value] {*}$options [port_query [dict get $values $value]]]]
        }
    }
    return $lines
}

# Header
set title [dict get {func "Functional mode" shift "Shift mode" capture "Capture mode"} $mode]
set names [lmap file $handoff::sources { file tail $file }]
set header [list \
    "# Generated by scripts/handoff_sdc.tcl from constraints/[join [lrange $names 0 end-1] {, }] and [lindex $names end]\
        for the routed database $::env(SDC_DB) (sha256 $::env(SDC_DB_SHA))" \
    "#" \
    "# $title at the $corner corner, timed on [file tail $::env(SDC_SPEF)], in ps and fF. The port budgets hold" \
    "# for this corner alone, and the files of the other corners differ only in them." \
    "# The project's constraints count each budget from the clock's arrival at the register nearest the" \
    "# mean arrival of its tree (through [join [lsort -unique $handoff::scripts] {, }]). That arrival is added in here, so" \
    "# the budgets count from the clock edge at the block's clock pin. An output also keeps the credit that" \
    "# the timer gave its worst path for the clock path that it shares with that register." \
    "# The driving cells are those the block was closed with. The chip replaces them with its own drivers." \
    "" \
    "set sdc_version 2.1" \
    "set_units -time ps -capacitance fF"]

# Body, without repeated blank lines
set body {}
foreach item $handoff::items {
    lassign $item kind content
    set lines [expr {$kind eq "text" ? [list $content] : [handoff::budget_lines [lindex $handoff::budgets $content]]}]
    foreach line $lines {
        if {$line eq "" && ([llength $body] == 0 || [lindex $body end] eq "")} {
            continue
        }
        lappend body $line
    }
}
lappend body "" "# Clock tree" "# The budgets above count on the block's own tree." "set_propagated_clock \[all_clocks\]"

set channel [open $out_file.new w]
puts $channel [join [concat $header [list ""] $body] \n]
close $channel
file rename -force $out_file.new $out_file

set overrides 0
foreach budget $handoff::budgets {
    incr overrides [expr {[dict size [dict get $budget values]] - 1}]
}
puts "handoff_sdc: [file tail $out_file] from [join $names {, }], [llength $handoff::budgets] port budgets against\
    [dict size $handoff::references] reference registers, and $overrides more for outputs of another credit"
