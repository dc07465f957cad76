# Clock insertion delay and skew over every sink at the slow corner

set name check_clock
source scripts/check_common.tcl

set status [catch {
    source flow/setup.tcl
    set database ""
    if {[info exists ::env(CLOCK_DATABASE)]} {
        set database $::env(CLOCK_DATABASE)
    } else {
        foreach stage {6_final 5_route 4_cts} {
            if {[file exists $build_dir/$stage.odb]} {
                set database $build_dir/$stage.odb
                break
            }
        }
    }
    if {$database eq "" || ![file exists $database]} { error "no database with a clock tree in $build_dir" }
    figure database $database
    load_stage $database
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]

    # Parasitics
    # A given SPEF is used as it is. The final database is read with its extracted SPEF, which
    # must then exist; earlier stages with the flow's placement estimates.
    set spef ""
    if {[info exists ::env(SPEF)]} {
        set spef $::env(SPEF)
    } elseif {[file tail $database] eq "6_final.odb"} {
        set spef [file rootname $database].spef
    }
    if {$spef ne ""} {
        if {![file exists $spef]} { error "no $spef" }
        read_spef $spef
        figure parasitics $spef
    } else {
        estimate_parasitics -placement
        figure parasitics placement_estimate
    }
    report_worst_slack -max > /dev/null

    # Sinks
    # Every edge-triggered register and every macro clock pin, without the clock gates.
    set sinks [all_registers -edge_triggered -clock_pins]
    set macro_clocks [get_pins -of_objects [get_cells -filter "is_memory==1" *] -filter "is_clock==1"]
    set sink_names {}
    foreach pin $sinks { dict set sink_names [get_full_name $pin] 1 }
    set macro_names {}
    foreach pin $macro_clocks {
        dict set macro_names [get_full_name $pin] 1
        if {![dict exists $sink_names [get_full_name $pin]]} { lappend sinks $pin }
    }
    set macro_sinks [dict size $macro_names]
    figure sinks [llength $sinks]
    figure macro_sinks $macro_sinks
    if {$macro_sinks != 13} { fail "$macro_sinks macro clock pins found, not 13" }

    # Tree present
    # Before the tree a clock net drives hundreds of sinks. The tree's leaves drive a few tens, so
    # a net with more than 64 sinks means the database has no tree.
    set leaf_loads {}
    foreach pin $sinks {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            fail "[get_full_name $pin] has no clock net"
            continue
        }
        dict incr leaf_loads [get_full_name $net]
    }
    set widest [tcl::mathfunc::max 0 {*}[dict values $leaf_loads]]
    figure largest_leaf_fanout $widest
    if {$widest > 64} { fail "a clock net drives $widest sinks, so no tree has been built" }

    # Arrival of the rising edge at each sink, late and early, at the slow corner
    set late {}
    set early {}
    set macro_late {}
    set unclocked 0
    foreach pin $sinks {
        set vertex [lindex [$pin vertices] 0]
        set found 0
        foreach side {max min} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} continue
                set time [sta::time_sta_ui [$path arrival]]
                if {$side eq "min"} {
                    lappend early $time
                } else {
                    lappend late [list $time [get_full_name $pin]]
                    if {[dict exists $macro_names [get_full_name $pin]]} { lappend macro_late $time }
                }
                incr found
            }
            $paths finish
        }
        if {$found != 2} { incr unclocked }
    }
    figure unclocked_sinks $unclocked
    if {$unclocked} { fail "$unclocked sinks have no propagated clock arrival at the slow corner" }
    if {![llength $late]} { error "no clock arrivals found" }

    set late [lsort -real -index 0 $late]
    lassign [lindex $late end] latest latest_pin
    lassign [lindex $late 0] earliest earliest_pin
    set skew [expr {$latest - $earliest}]
    figure insertion_max_ps [format %.1f $latest]
    figure insertion_min_ps [format %.1f $earliest]
    figure insertion_min_early_ps [format %.1f [tcl::mathfunc::min {*}$early]]
    figure skew_ps [format %.1f $skew]
    if {[llength $macro_late]} {
        figure macro_insertion_min_ps [format %.1f [tcl::mathfunc::min {*}$macro_late]]
        figure macro_insertion_max_ps [format %.1f [tcl::mathfunc::max {*}$macro_late]]
    }
    puts "note: latest sink $latest_pin, earliest sink $earliest_pin"
    if {$latest > 350.0} { fail [format "insertion delay %.1f ps at %s is above 350 ps" $latest $latest_pin] }
    if {$skew > 80.0} { fail [format "skew %.1f ps, from %s to %s, is above 80 ps" $skew $earliest_pin $latest_pin] }
} message]

verdict $name $status $message
