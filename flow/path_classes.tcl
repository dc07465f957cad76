# Worst setup path of each path class at the slow corner

# Path classes
# Each class runs from its start registers to its end registers or pins. A name without a pin is a
# flop of the synthesised netlist, written without its $_DFF_P_ suffix: it starts at its CLK pin and
# ends at its D pin. A class with no start list takes every startpoint. The end lists must not
# overlap, since the paths left over are judged against them.
# Synthesis names a flop after the net that it drives, so several registers carry a neighbour's
# name. The head register's key bits (data 8 to 43) are g_group[0].u_group.issue_key, and the write
# buffer is g_group[0]'s u_main.write_data and u_overflow.write_data. A group's registers of cycle 4
# (overflow row, key and main best) are u_entry.entry, u_entry.key, u_entry.check and choice_*, and
# its main best of cycle 3 is main_good with the hit bits in main_match3.
set path_classes {
    issue_to_fifo {
        from {head[*] head_valid g_group[0].u_group.issue_key[*] u_request_decoder.* init_busy
              u_result_fifo.reserved[*] u_request_fifo.stored[*] u_request_fifo.*_pointer[*]}
        to   {u_request_fifo.* head[*] head_valid g_group[0].u_group.issue_key[*]}
    }
    clock_gate_enable {
        from {}
        to   {g_group[*].u_group.u_clock_gate.u_icg/ENA}
    }
    decode_to_key {
        from {head[*] head_valid g_group[0].u_group.issue_key[*] u_request_decoder.* init_busy
              init_row[*]}
        to   {g_group[*].u_group.key1[*]}
    }
    key_to_main_address {
        from {g_group[*].u_group.key1[*] g_group[*].u_group.request1[*]
              g_group[*].u_group.u_main.write_enable}
        to   {g_group[*].u_group.u_main.u_macro/addr_in[*] g_group[*].u_group.u_main.u_macro/ce_in
              g_group[*].u_group.u_main.u_macro/we_in}
    }
    main_read_to_best {
        from {g_group[*].u_group.u_main.u_macro/clk}
        to   {g_group[*].u_group.main_good[*] g_group[*].u_group.main_match3[*]
              g_group[*].u_group.main_entry_error3[*] g_group[*].u_group.row_error3
              g_group[*].u_group.overflow_check3}
    }
    overflow_to_candidate {
        from {g_group[*].u_group.g_overflow_entry[*].u_entry.* g_group[*].u_group.choice_*}
        to   {candidates[*] g_group[*].u_group.main_parity_error
              g_group[*].u_group.overflow_parity_error}
    }
    candidate_to_select {
        from {candidates[*] g_group[*].u_group.main_parity_error
              g_group[*].u_group.overflow_parity_error}
        to   {next_hop_* selected_* u_select.lookup_count[*] u_select.parity_error_count[*]
              u_select.default_route[*]}
    }
    select_to_next_hop {
        from {next_hop_* selected_*}
        to   {u_next_hop_stage.u_next_hop.u_macro/addr_in[*] u_next_hop_stage.u_next_hop.u_macro/ce_in
              u_next_hop_stage.u_next_hop.u_macro/we_in}
    }
    next_hop_to_result {
        from {u_next_hop_stage.u_next_hop.u_macro/clk}
        to   {u_result_fifo.entries[*][*] res_data[*]}
    }
    write_data_to_macros {
        from {g_group[0].u_group.u_main.write_data[*] g_group[0].u_group.u_overflow.write_data[*]}
        to   {g_group[*].u_group.u_main.u_macro/wd_in[*] g_group[*].u_group.u_overflow.u_macro/wd_in[*]}
    }
}

source flow/setup.tcl

set database $::env(PATH_DATABASE)
set spef [expr {[info exists ::env(PATH_SPEF)] ? $::env(PATH_SPEF) : ""}]
if {[info exists ::env(PATH_SDC)] && $::env(PATH_SDC) ne ""} { set sdc_func $::env(PATH_SDC) }
set report $::env(PATH_REPORT)
foreach file [concat $database $spef $sdc_func] {
    if {![file exists $file]} { error "path classes: no $file" }
}
if {![regexp {^([0-9])_} [file tail $database] -> stage_number]} {
    error "path classes: $database is not named after a stage of the flow"
}

# Timing session
# Databases from the clock tree on are timed on the propagated clock, as the later stages time them.
load_stage $database
if {$spef ne ""} {
    source flow/net_names.tcl
    rename_nets_apart [ord::get_db_block]
    read_extracted_timing $spef
    set parasitics $spef
} else {
    if {$stage_number >= 4} { set ::clock_tree_built 1 }
    read_constraints
    if {$stage_number >= 4} { set_propagated_clock [all_clocks] }
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set period [get_property [get_clocks clk] period]

# Pins of a class
proc class_pins {class side patterns} {
    set pins {}
    foreach pattern $patterns {
        if {[string first / $pattern] < 0} {
            set pattern [expr {$side eq "from" ? "$pattern\$_DFF_P_/CLK" : "$pattern\$_DFF_P_/D"}]
        }
        set found [get_pins -quiet $pattern]
        if {![llength $found]} { error "path classes: $class matches no pin $pattern" }
        lappend pins {*}$found
    }
    return $pins
}

set all_starts [concat [all_registers -clock_pins] [all_inputs -no_clocks]]
set all_ends [sta::endpoints]
set class_ends {}
foreach {class definition} $path_classes {
    set from [dict get $definition from]
    set from_pins [expr {[llength $from] ? [class_pins $class from $from] : {}}]
    set to_pins [class_pins $class to [dict get $definition to]]
    dict set pins $class from $from_pins
    dict set pins $class to $to_pins
    dict set pins $class start_count [expr {[llength $from] ? [llength $from_pins] : "all"}]
    foreach pin $to_pins {
        set name [get_full_name $pin]
        if {[dict exists $class_ends $name]} {
            error "path classes: $name ends both [dict get $class_ends $name] and $class"
        }
        dict set class_ends $name $class
    }
}

# Worst path of a query
# Returns its slack, start and end objects, cell count and data path delay. The path is read before
# anything else is timed, since the next search frees it. The data path runs from the launching
# clock pin, the pin after the startpoint on the path, to the endpoint.
proc worst_path {from to} {
    set path_ends [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1 \
        {*}[expr {[llength $from] ? [list -from $from] : {}}] -to $to]
    if {![llength $path_ends]} { return {} }
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_object [expr {[$start is_top_level_port] ? $start : [$start instance]}]
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [$point pin]
        if {[$pin is_top_level_port]} continue
        set cell [get_full_name [$pin instance]]
        if {$cell ne [get_full_name $start_object] && $cell ne [get_full_name [$end instance]]} {
            dict set cells $cell 1
        }
    }
    set clock_pin ""
    if {![$start is_top_level_port]} {
        set path_pins [[$path_end path] pins]
        set clock_pin [lindex $path_pins [expr {[lsearch -exact $path_pins $start] + 1}]]
    }
    set launch [expr {$clock_pin eq "" ? 0.0 : [get_property $clock_pin arrival_max_rise]}]
    return [list slack $slack start $start_object end $end depth [dict size $cells] \
        delay [expr {$arrival - $launch}]]
}

# Worst path of each class
set results {}
foreach class [dict keys $path_classes] {
    set worst [worst_path [dict get $pins $class from] [dict get $pins $class to]]
    if {![llength $worst]} { error "path classes: $class has no constrained path" }
    dict set results $class $worst
}

# Worst path of no class
# These are the paths to an endpoint of no class, and the paths to a class's endpoints from a
# start outside it.
set free_ends {}
foreach pin $all_ends {
    if {![dict exists $class_ends [get_full_name $pin]]} { lappend free_ends $pin }
}
set queries [list {} $free_ends]
foreach class [dict keys $path_classes] {
    if {![llength [dict get $path_classes $class from]]} continue
    set inside {}
    foreach pin [dict get $pins $class from] { dict set inside [get_full_name $pin] 1 }
    set outside {}
    foreach pin $all_starts {
        if {![dict exists $inside [get_full_name $pin]]} { lappend outside $pin }
    }
    lappend queries $outside [dict get $pins $class to]
}
set other {}
foreach {from to} $queries {
    if {![llength $to]} continue
    set worst [worst_path $from $to]
    if {[llength $worst] && (![llength $other] || [dict get $worst slack] < [dict get $other slack])} {
        set other $worst
    }
}
dict set pins other start_count all
dict set pins other to $free_ends
dict set results other $other

# Summary
set lines {}
lappend lines "path classes of [file tail $database] at the slow corner, clock period [format %.0f $period] ps"
lappend lines "constraints $sdc_func, parasitics $parasitics"
lappend lines ""
lappend lines [format "%-22s %7s %7s %9s %6s %9s  %s" class starts ends "slack ps" cells "delay ps" "startpoint -> endpoint"]
foreach class [dict keys $results] {
    set result [dict get $results $class]
    set end_count [llength [dict get $pins $class to]]
    if {![llength $result]} {
        lappend lines [format "%-22s %7s %7s %9s" $class [dict get $pins $class start_count] $end_count none]
        continue
    }
    lappend lines [format "%-22s %7s %7s %9.1f %6d %9.1f  %s -> %s" $class \
        [dict get $pins $class start_count] $end_count [dict get $result slack] \
        [dict get $result depth] [dict get $result delay] \
        [get_full_name [dict get $result start]] [get_full_name [dict get $result end]]]
}
puts [join $lines \n]

# Report
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
foreach class [dict keys $results] {
    set result [dict get $results $class]
    if {![llength $result]} continue
    set out [open $report a]
    puts $out "\n== $class\n"
    close $out
    report_checks -path_delay max -scenes slow -from [dict get $result start] -to [dict get $result end] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}
puts "path classes: report in $report"
