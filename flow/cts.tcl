# Clock tree and post-tree repair

source flow/setup.tcl
load_stage $build_dir/3_place.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Macro clock pins off the tree
# The tree builder would give the 13 macros a tree of their own, clocked well before the
# registers. Their pins are taken off here and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_clocks $inst
    [$inst findITerm clk] disconnect
}

# Tree
# SLVT buffers keep the insertion delay inside its budget; they are a few percent of the cells.
apply_dont_use 1
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable
apply_dont_use

# Root buffers at the pin
# The port is driven by a BUFx2 in the constraints, so the tree's root buffers move next to
# the pin and drive the long trunk wires themselves.
set dbu [$block getDbUnitsPerMicron]
set clock_pin [[$block findBTerm clk] getBBox]
set root_x [expr {[$clock_pin xMax] + 2 * $dbu}]
set root_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    [$iterm getInst] setLocation $root_x $root_y
    [$iterm getInst] setPlacementStatus PLACED
}

# Timing on the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
    sta::worst_slack -max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { error "no clock arrival at $pin" }
    return [sta::time_sta_ui [$path arrival]]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return {}
}
proc sta_name {inst} { string map {"\\" ""} [$inst getName] }

# Free tree
# The nets of the register tree upstream of any clock gate, with the slow-corner arrival at
# their buffers' outputs, and the mean arrival at the registers that they clock.
proc free_tree {} {
    set tree {}
    set arrivals {}
    set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [driver_of $net]
        if {$driver ne ""} {
            lassign [$driver getLocation] x y
            lappend tree [list $net $x $y [arrival [sta_name $driver]/Y]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            } elseif {[string match SDFH* $master]} {
                lappend arrivals [arrival [sta_name $inst]/CLK]
            }
        }
    }
    return [list $tree [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}
lassign [free_tree] tree target count
puts [format "free registers: %d, mean clock arrival %.1f ps at the slow corner" $count $target]

proc registers_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            } elseif {[string match SDFH* $master]} {
                lappend found $inst
            }
        }
    }
    return $found
}

# Taps on the free tree
# A clock gate or a macro is fed by a tap buffer of its own, placed beside the driver of the
# free tree net whose arrival suits it. That net then carries one more pin, and the long wire
# hangs on the tap. The wire is estimated by Elmore's delay on M5 (19.3 ohm and 0.172 fF a
# micron) into the sink's clock pin, which is 25 fF on a macro. Each net feeds two taps at most.
set tap_delay 30.0
set tap_count 0
set added {}
proc wire_delay {distance load} {
    expr {0.0193 * $distance * (0.086 * $distance + $load)}
}
proc source_for {x y wanted load} {
    set best {}
    set best_cost Inf
    foreach entry $::tree {
        lassign $entry net nx ny time
        if {[dict exists $::added $net] && [dict get $::added $net] >= 2} continue
        set distance [expr {double(abs($nx - $x) + abs($ny - $y)) / $::dbu}]
        set cost [expr {abs($time + $::tap_delay + [wire_delay $distance $load] - $wanted)}]
        if {$cost < $best_cost} {
            set best $entry
            set best_cost $cost
        }
    }
    dict incr ::added [lindex $best 0]
    return $best
}
proc tap {iterm x y wanted load} {
    set block [ord::get_db_block]
    lassign [source_for $x $y $wanted $load] net nx ny
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] "clock_tap_$::tap_count"]
    $buffer setLocation $nx $ny
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "clock_tap_$::tap_count"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    incr ::tap_count
    return [list $buffer $x $y]
}

proc mean_below {gate} {
    set times {}
    foreach register [registers_below [[$gate findITerm GCLK] getNet]] { lappend times [arrival [sta_name $register]/CLK] }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock gates to depth
# The tree builder clocks the six gates from a shallow tree of their own, so each group's
# registers would run well ahead of the rest. Each gate gets a tap whose arrival leaves its
# registers at the free registers' mean.
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set depth [expr {[mean_below $inst] - [arrival [sta_name $inst]/CLK]}]
    lassign [$inst getLocation] x y
    lappend gates $inst [tap [$inst findITerm CLK] $x $y [expr {$target - $depth}] 1.0]
    puts [format "%s: registers %.1f ps behind the gate" [sta_name $inst] $depth]
}

# Buffers that the tree builder put ahead of the gates and that now drive nothing
set gone {}
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
            lappend gone $out
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
        }
    }
}
set tree [lmap entry $tree { expr {[lindex $entry 0] in $gone ? [continue] : $entry} }]
puts "[llength $gone] buffers ahead of the gates removed"

# Macros onto the register tree
# Each macro gets a tap at the registers' mean arrival. The macros' clocks are never gated.
set macro_taps {}
foreach inst $macro_clocks {
    set pin [[$inst findITerm clk] getBBox]
    lappend macro_taps $inst [tap [$inst findITerm clk] [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $target 25.0]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Arrivals with the taps
lassign [free_tree] loaded_tree loaded_target
puts [format "free registers' mean clock arrival with the taps: %.1f ps" $loaded_target]
foreach {inst tap} $gates {
    puts [format "%s: registers at %.1f ps" [sta_name $inst] [mean_below $inst]]
}
foreach {inst tap} $macro_taps {
    puts [format "%s: clock at %.1f ps" [sta_name $inst] [arrival [sta_name $inst]/clk]]
}

# Constraints on the built tree
# The port budgets now count from the registers' mean clock arrival.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_1_tree
tee -file $build_dir/reports/4_1_tree_latency.rpt {report_clock_latency -scenes slow}

# Repair
repair_design
apply_dont_use 1
repair_timing -setup -repair_tns 100
apply_dont_use
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts

# Clock figures
set out [open $build_dir/reports/4_clock.rpt w]
puts $out [format "mean register clock arrival at the slow corner: %.1f ps" [mean_clock_arrival clk slow]]
puts $out [format "mean register clock arrival at the fast corner: %.1f ps" [mean_clock_arrival clk fast]]
close $out
tee -append -file $build_dir/reports/4_clock.rpt {report_clock_latency -scenes slow}
tee -append -file $build_dir/reports/4_clock.rpt {report_clock_latency -scenes fast}
tee -append -file $build_dir/reports/4_clock.rpt {report_clock_skew -setup -scenes slow}
tee -append -file $build_dir/reports/4_clock.rpt {report_clock_skew -hold -scenes fast}
write_db $build_dir/4_cts.odb
