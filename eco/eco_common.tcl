# Shared steps of the functional ECOs on the routed database

source flow/setup.tcl

# Lookups
# Names are given as they read in the netlist. The database stores them with escaped brackets.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO: [$inst getName]/$pin has no net" }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "ECO: net [$net getName] has no driving cell"
}

proc nearest {insts x y} {
    set best {}
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $closest} {
            set best $inst
            set closest $distance
        }
    }
    if {$best eq ""} { error "ECO: no cell to choose from near $x $y" }
    return $best
}

# Scan flops whose names match any of the patterns, synchroniser stages left out
proc flops_matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp $::synchroniser_pattern $name]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# The net among a signal's buffered copies whose driver is nearest to a point
# Repair buffers copy a signal without inverting it, so any copy serves as the same input.
proc nearest_copy {net x y} {
    set copies {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend copies $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    set drivers {}
    foreach copy $copies { dict set drivers [driver $copy] $copy }
    return [dict get $drivers [nearest [dict keys $drivers] $x $y]]
}

# Edits
# Every net whose pins change is recorded, so that its wire can be removed and routed again.
set eco_cells {}
set eco_nets {}

proc mark_changed {net} { dict set ::eco_nets [$net getName] $net }

set eco_rerouted 0

proc unroute {net} {
    if {[$net getWire] eq "NULL"} return
    odb::dbWire_destroy [$net getWire]
    incr ::eco_rerouted
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    mark_changed $net
}

proc disconnect {inst pin} {
    set net [pin_net $inst $pin]
    [$inst findITerm $pin] disconnect
    mark_changed $net
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "ECO: net $name exists" }
    return $net
}

# A new cell centred on a point; detailed placement later moves it to the nearest free sites.
proc new_cell {master name x y} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} { error "ECO: no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $found $name]
    if {$inst eq "NULL"} { error "ECO: instance $name exists" }
    $inst setLocation [expr {$x - [$found getWidth] / 2}] [expr {$y - [$found getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
    return $inst
}

# gate(master, name, pins, ?x y?): a new cell with its input nets, and its output Y on the net given
# as Y or else on a new net. It is placed at the point, or amid the drivers of its inputs.
# Returns the output net.
proc gate {master name pins args} {
    if {[llength $args] == 2} {
        lassign $args x y
    } else {
        set sum_x 0
        set sum_y 0
        set count 0
        dict for {pin net} $pins {
            if {$pin eq "Y"} continue
            lassign [centre [driver $net]] cx cy
            incr sum_x $cx
            incr sum_y $cy
            incr count
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
    }
    set inst [new_cell ${master}_ASAP7_75t_$::vt_main $name $x $y]
    if {![dict exists $pins Y]} { dict set pins Y [new_net ${name}_net] }
    dict for {pin net} $pins { connect $inst $pin $net }
    return [dict get $pins Y]
}

# A new scan flop beside an existing one, on its clock leaf and scan enable net, and stitched into
# the chain just ahead of it. The shift path between the two then stays on one leaf, so it needs
# no hold buffer. Returns the QN net.
proc scan_flop {name data qn_name beside} {
    lassign [centre $beside] x y
    set flop [new_cell SDFHx1_ASAP7_75t_$::vt_main $name $x $y]
    set qn [new_net $qn_name]
    connect $flop D $data
    connect $flop QN $qn
    connect $flop CLK [pin_net $beside CLK]
    connect $flop SE [pin_net $beside SE]
    connect $flop SI [disconnect $beside SI]
    connect $beside SI $qn
    puts "ECO: $name beside [$beside getName] on [[[$flop findITerm CLK] getNet] getName]"
    return $qn
}

# Session
proc eco_open {name start} {
    set ::eco_name $name
    set ::eco_spef [file rootname $start].spef
    foreach file [list $start $::eco_spef] {
        if {![file exists $file]} { error "ECO: no $file" }
    }
    load_stage $start
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
    set block [ord::get_db_block]

    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} { error "ECO: $start holds no routed net" }

    remove_fillers
    global_route -start_incremental
    estimate_parasitics -placement
    read_extracted_timing $::eco_spef

    set ::eco_start {}
    foreach inst [$block getInsts] {
        dict set ::eco_start $inst [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
    }
    set ::eco_start_nets [$block getNets]
}

# Detailed route of the nets without wires
# A new cell can take a pin's only access point from a neighbour on an untouched net, and the
# router then stops on DRT-1231. Those nets lose their wires as well and the route runs again.
proc eco_detailed_route {} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        file delete $::build_dir/reports/eco_route_drc.rpt
        set route_log ""
        set route [list detailed_route -output_drc $::build_dir/reports/eco_route_drc.rpt -verbose 1]
        set failed [catch {tee -variable route_log $route} message]
        if {!$failed} return
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 3} { error "ECO: detailed route failed ($message)" }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst_name [string range $pin 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
            if {$inst eq "NULL"} { error "ECO: no instance for pin $pin" }
            set net [pin_net $inst [string range $pin [expr {$slash + 1}] end]]
            unroute $net
            mark_changed $net
            puts "ECO: $pin has no access point, [$net getName] is routed again"
        }
    }
}

# Hold on the new paths
# The new flops, and the macro pins that they feed, sit on other clock leaves than their sources.
# Every endpoint of the new logic that is short of the flow's hold margin gets a buffer ahead of it,
# a round at a time, until it has the margin. The start's nets keep their extracted parasitics and
# the new ones take placement estimates. That view read the first stage of ECO 1 within 2 ps of its
# extracted slack, where the resizer's repair, on its own estimates, left it 17 ps short.
proc eco_parasitics {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::eco_spef
    }
}

proc new_endpoints {} {
    set pins {}
    dict for {name net} $::eco_nets {
        set new_driver 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![dict exists $::eco_start [$iterm getInst]]} { set new_driver 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {!$new_driver && [dict exists $::eco_start $inst]} continue
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] || ([string match SDFH* [$master getName]] && $pin in {D SI})} {
                lappend pins "[$inst getName]/$pin"
            }
        }
    }
    return $pins
}

proc eco_repair_hold {} {
    set buffers 0
    for {set round 1} {1} {incr round} {
        eco_parasitics
        set short {}
        foreach pin [new_endpoints] {
            set slack [get_property [get_pins $pin] slack_min]
            if {[string is double -strict $slack] && $slack < $::hold_margin} {
                lappend short $pin
                puts [format "ECO: hold round %d, %s %.1f ps" $round $pin $slack]
            }
        }
        if {![llength $short]} break
        if {$round > 8} { error "ECO: hold still short after 8 rounds at [join $short]" }
        foreach pin $short {
            set slash [string last / $pin]
            set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
            set term [string range $pin [expr {$slash + 1}] end]
            lassign [pin_centre $inst $term] x y
            set buffer [new_cell BUFx2_ASAP7_75t_R ${::eco_name}_hold[incr buffers] $x $y]
            connect $buffer A [disconnect $inst $term]
            set delayed [new_net ${::eco_name}_hold${buffers}_net]
            connect $buffer Y $delayed
            connect $inst $term $delayed
        }
        detailed_placement
    }
    foreach pin [new_endpoints] {
        set slack [get_property [get_pins $pin] slack_max]
        if {[string is double -strict $slack] && $slack < 0} { error "ECO: $pin misses setup by [expr {-$slack}] ps" }
    }
    puts "ECO: $buffers hold buffers"
}

proc eco_close {} {
    set block [ord::get_db_block]
    file mkdir $::build_dir/reports

    # Placement
    # Start cells are locked while the new ones are legalised, then get their own status back.
    dict for {inst place} $::eco_start { $inst setPlacementStatus LOCKED }
    detailed_placement

    eco_repair_hold

    dict for {inst place} $::eco_start { $inst setPlacementStatus [lindex $place 1] }
    set changed 0
    dict for {inst place} $::eco_start {
        if {[$inst getLocation] ne [lindex $place 0] || [[$inst getMaster] getName] ne [lindex $place 2]} { incr changed }
    }
    if {$changed} { error "ECO: $changed start cells moved or resized" }
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $::eco_start $inst]} { incr added }
    }

    # Wires
    # The router routes the nets without wires and keeps the others, although its repair passes
    # may still move a few neighbours' wires.
    dict for {name net} $::eco_nets { unroute $net }
    global_route -end_incremental -allow_congestion -congestion_report_file $::build_dir/reports/eco_congestion.rpt
    eco_detailed_route
    set markers 0
    if {[file exists $::build_dir/reports/eco_route_drc.rpt]} {
        set channel [open $::build_dir/reports/eco_route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    set summary "ECO: $added cells added, $::eco_rerouted start nets unrouted and routed again, $markers routing violations"

    # Fill
    set fillers {}
    foreach vt $::vt_all { lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }
    filler_placement $fillers
    global_connect
    check_placement

    # Views, written before extraction drops the router's patches
    write_db $::build_dir/6_final.odb
    write_def $::build_dir/6_final.def
    write_verilog $::build_dir/6_final.v

    # Extracted timing, as in the final stage of the flow
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/6_final.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/6_final.spef
    }
    report_stage 6_final

    # Paths through the new cells
    set file $::build_dir/reports/eco.rpt
    set out [open $file w]
    puts $out $summary
    close $out
    puts $summary
    set pins {}
    foreach inst $::eco_cells { lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]]] }
    tee -append -file $file [list report_checks -path_delay max -scenes slow -through $pins -group_path_count 5 -fields {slew cap} -digits 1]
    tee -append -file $file [list report_checks -path_delay min -scenes fast -through $pins -group_path_count 5 -digits 1]
}
