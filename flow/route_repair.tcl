# Repair on the routed database
# Sign-off of run 008 left, on its extracted wires, 4 write-data endpoints 33 ps short of setup, 3
# scan inputs 4 ps short of hold and 9 pins up to 30 ps over the 320 ps slew limit. Slew and hold
# are repaired here on the routed wires: only the nets of new or moved cells are routed again.

source flow/setup.tcl
load_stage $build_dir/5_route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Net names, as in the extraction session
source flow/net_names.tcl
rename_nets_apart $block

# Parasitics
# The routed nets take the extracted SPEF (route_extract.tcl); nets that the repair creates or
# changes take placement estimates, since the global router cannot rebuild every routed net's tree
# (RSZ-0074 on the write-data trees).
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
estimate_parasitics -placement
read_extracted_timing $build_dir/5_route.spef
report_stage 5_3_route_before_repair

# Clock gate taps
# In the speed grade's first build (run 014) the tree clocked the gates of groups 0 and 3 from one
# level-1 buffer over about 60 um of wire each, and those of groups 2 and 5 from another, so 2 of
# the 6 gates' clock pins read 75.5 and 68.0 ps of slew at TT against the 60 ps limit. Each gate
# gets a clock buffer of its own, halfway along the wire from its driver, so that the wire is cut
# in two; all six get one, so that the groups' gated branches keep the same stages. The hold and
# slew repair below then sees the new latencies.
if {$clock_gate_taps} {
    set taps 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} { error "route repair: clock gate [$inst getName] has no clock" }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers $iterm }
        }
        if {[llength $drivers] != 1} { error "route repair: [llength $drivers] drivers on [$net getName]" }
        lassign [$clock_pin getAvgXY] found gate_x gate_y
        if {!$found} { error "route repair: no place for [$inst getName]/CLK" }
        lassign [[lindex $drivers 0] getAvgXY] found driver_x driver_y
        if {!$found} { error "route repair: no place for the driver of [$net getName]" }
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {($gate_x + $driver_x) / 2.0 / $dbu}]
        set y [expr {($gate_y + $driver_y) / 2.0 / $dbu}]
        incr taps
        insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins "[$inst getName]/CLK"] \
            -location [list $x $y] -buffer_name clock_gate_tap$taps -net_name clock_gate_tap${taps}_clk
        # insert_buffer adds a number to the names given, so the new net is found from the gate and
        # both take the names given.
        set tap_net [$clock_pin getNet]
        set tap ""
        foreach iterm [$tap_net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set tap [$iterm getInst] }
        }
        if {$tap_net eq $net || $tap eq "" || [[$tap getMaster] getName] ne $clock_buffer} {
            error "route repair: no clock buffer ahead of [$inst getName]/CLK after insert_buffer"
        }
        $tap rename clock_gate_tap$taps
        $tap_net rename clock_gate_tap${taps}_clk
        $tap_net setSigType CLOCK
        puts [format "route repair: %s at %.1f %.1f um clocks %s over %s from %s" [$tap getName] $x $y \
            [$inst getName] [$tap_net getName] [$net getName]]
    }
    if {$taps != 6} { error "route repair: $taps clock gate taps, not 6" }
}

# Repair
# Slew, with a margin, on the write-data trees, whose slow edges also make the setup misses; then
# hold. Setup repair is left out: with the global route open it stopped on GRT-0703 (run 008).
repair_design -slew_margin 10
repair_timing -hold -hold_margin 5
detailed_placement

# Hold on the input ports at the fast corner
# The ports' delays count from the register nearest the mean clock arrival. Sign-off loads one
# corner at a time and takes the register nearest that corner's mean. This session loads two and
# takes the one nearest the mean at both, which at the fast corner was 3.7 ps later than the mean on
# run 012's final wires (176.4 against 172.8 ps), so the inputs arrived that much later here than at
# sign-off: the flow read +2.6 ps of hold on scan_in[5] where sign-off read -1.1. Each input's
# paths keep the margin plus that offset, measured here. The buffer goes at the port, ahead of every
# load of the port's net, since a buffer at the register would also delay the register's internal
# paths: in a trial on run 012's routed database, buffers ahead of the request FIFO's D pins took
# setup from +24.1 to -4.1 ps.
proc fast_reference_offset {} {
    set labels [array names ::clock_arrival::chosen clk,*]
    if {[llength $labels] != 1} { error "route repair: [llength $labels] reference registers for clk" }
    set pin $::clock_arrival::chosen([lindex $labels 0])
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk fast]} { error "route repair: no fast arrival at [sta::get_full_name $pin]" }
    set offset [expr {[sta::time_sta_ui [dict get $times clk fast]] - [mean_clock_arrival clk fast]}]
    puts [format "route repair: reference register %s, %.1f ps from the fast corner's mean" \
        [sta::get_full_name $pin] $offset]
    return $offset
}

proc repair_port_hold {margin} {
    set block [ord::get_db_block]
    set target [expr {$margin + max(0.0, [fast_reference_offset])}]
    set inputs [get_ports {req_* res_credit scan_in[*]}]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffers 0
    for {set round 1} {1} {incr round} {
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $::build_dir/5_route.spef
        }
        set ports {}
        foreach path [find_timing_paths -from $inputs -path_delay min -corner fast -slack_max $target \
                -group_path_count 100000 -endpoint_path_count 1] {
            dict set ports [get_full_name [get_property $path startpoint]] [get_property $path slack]
        }
        if {![dict size $ports]} break
        if {$round > 4} { error "route repair: port hold still under $target ps after 4 rounds at [dict keys $ports]" }
        puts [format "route repair: port hold round %d, %d ports with paths under %.1f ps" $round [dict size $ports] $target]
        dict for {name slack} $ports {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "route repair: no port $name" }
            set net [$bterm getNet]
            set box [$bterm getBBox]
            set buffer [odb::dbInst_create $block $master port_hold[incr buffers]]
            $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] \
                [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
            $buffer setPlacementStatus PLACED
            set delayed [odb::dbNet_create $block port_hold${buffers}_net]
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $delayed
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed
            puts [format "route repair: %s, %.1f ps, gets port_hold%d" $name $slack $buffers]
        }
        detailed_placement
    }
    puts "route repair: $buffers port hold buffers"
}
repair_port_hold 5

# Nets to route again
# Every net on a new cell or on a cell that was resized or moved, and, as a precaution, every net
# on the cells beside them, whose pins a new neighbour may leave without an access point.
set changed {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { incr added }
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    lappend changed $inst
}
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {$dbu * 1}]
set reach_y [expr {int($dbu * 0.27)}]
set areas {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set touched {}
set neighbours 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set near 1
            break
        }
    }
    if {!$near} continue
    if {$inst ni $changed} { incr neighbours }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
    }
}

# Kept wires cut on their own pins
# A net whose kept wire ends on one of its own pins at a gcell line is routed again as well. The
# router cuts wires at the edges of its work areas, which lie on gcell lines, and its first pass
# over the kept wires stops with DRT-1231 when such a cut lies on the pin beyond its last access
# point (u_result_fifo.entries[12][8]/SE at x = 191.520 um, the end of its M2 bar, in runs 011
# to 013).
if {$reroute_cut_pin_wires} {
    set grid [$block getGCellGrid]
    set lines_x {}
    foreach x [$grid getGridX] { dict set lines_x $x 1 }
    set lines_y {}
    foreach y [$grid getGridY] { dict set lines_y $y 1 }
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    set cut 0
    foreach net [$block getNets] {
        if {[dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
        set ends {}
        $walker begin [$net getWire]
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} continue
                set box [$shape getBox]
                set layer [[$shape getTechLayer] getName]
                if {[$box dx] > [$box dy]} {
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    foreach x [list [$box xMin] [$box xMax]] {
                        if {[dict exists $lines_x $x]} { lappend ends [list $layer $x $y] }
                    }
                } else {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    foreach y [list [$box yMin] [$box yMax]] {
                        if {[dict exists $lines_y $y]} { lappend ends [list $layer $x $y] }
                    }
                }
            }
        }
        if {![llength $ends]} continue
        set hit ""
        foreach iterm [$net getITerms] {
            foreach pin_shape [$iterm getGeometries] {
                lassign $pin_shape pin_layer rect
                foreach end $ends {
                    lassign $end layer x y
                    if {$layer eq [$pin_layer getName] && [$rect xMin] <= $x && $x <= [$rect xMax]
                            && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                        set hit [format "%s at %.3f %.3f um on %s" [$iterm getName] \
                            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $layer]
                    }
                }
            }
        }
        if {$hit eq ""} continue
        dict set touched [$net getName] $net
        incr cut
        puts "route repair: [$net getName] is cut on $hit"
    }
    puts "route repair: $cut kept nets cut on their own pins"
}

puts "route repair: $added new cells, [llength $changed] new or moved, $neighbours beside them, [dict size $touched] nets to route again"
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_3_congestion.rpt

# Detailed route
# The router keeps the existing wires and routes the nets that have none. It can stop on a pin of an
# untouched net that it finds no access point for (DRT-1231 on a result FIFO register's SE pin, run
# 011, with no changed cell within 8 um); that net's wires are then taken up too and the route is
# run again.
set log $build_dir/logs/route_repair_detailed.log
for {set round 1} {1} {incr round} {
    set route [list detailed_route -output_drc $build_dir/reports/5_3_route_drc.rpt -verbose 1]
    if {![catch {tee -file $log $route} message]} break
    set source [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $source]]
    close $source
    if {$round == 3 || ![llength $pins]} { error "route repair: detailed route failed in round $round: $message" }
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {"\\" ""} $pin]] }
        if {$iterm eq "NULL"} { error "route repair: no pin $pin" }
        set net [$iterm getNet]
        puts "route repair: round $round stopped on $pin, routing [$net getName] again"
        global_route -start_incremental
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        global_route -end_incremental -allow_congestion
    }
}
report_stage 5_3_route_repair
write_db $build_dir/5_3_route_repair.odb
