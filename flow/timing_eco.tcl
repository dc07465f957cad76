# Setup and hold ECO by threshold swap on the routed database
# After the repair on the routed wires, 3 endpoints still missed setup by up to 4 ps and one pin
# was over the slew limit (run 008). An LVT or RVT cell and its SLVT twin share footprint, pins and wiring, so swapping
# cells on the failing paths changes no wire and needs no routing; the SLVT share stays far under
# its 25% limit. Hold is timed again afterwards, and the stage fails if any hold path misses.

source flow/setup.tcl
load_stage $build_dir/5_3_route_repair.odb
set block [ord::get_db_block]

estimate_parasitics -placement
read_extracted_timing $build_dir/5_3_route_repair.spef
report_stage 5_4_timing_eco_before

# Places before the swap, to prove that nothing moved
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getWidth]]
}
set hold_before [sta::worst_slack -corner fast -min]

# Slew: the driver of every pin within 20 ps of the 320 ps limit takes its SLVT twin, whose
# stronger edge stays in the same footprint (sign-off reads a little more slew than this session).
set_max_transition 300 [current_design]
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
set_max_transition 320 [current_design]
set slew_swaps 0
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    # The report prints names without the database's escapes before brackets.
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string map {\\ ""} $inst_name]]]
    if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
    if {$inst eq "NULL"} { error "timing ECO: no instance $inst_name in the slew report" }
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL fast]} {
            $driver swapMaster [[ord::get_db] findMaster $fast]
            incr slew_swaps
        }
    }
}
puts "timing ECO: $slew_swaps slew drivers swapped to SLVT"

# Setup: every LVT or RVT logic cell on a path with less than 5 ps of slack takes its SLVT twin.
# Hold buffers keep their threshold, since their delay is what they are there for. The resizer is
# not used here: with the routed nets on SPEF it refuses the mixed parasitics (EST-0104).
proc swap_path_cells {margin} {
    set swaps 0
    foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        foreach pin [[$path path] pins] {
            set pin_name [get_full_name $pin]
            set slash [string last / $pin_name]
            if {$slash < 0} continue
            set cell_name [string range $pin_name 0 [expr {$slash - 1}]]
            set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $cell_name]]
            if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $cell_name] }
            if {$inst eq "NULL"} { error "timing ECO: no instance $cell_name in the database" }
            set master [[$inst getMaster] getName]
            if {[string match hold* [$inst getName]] || [string match *DFF* $master] || [string match SDF* $master]} continue
            if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL fast]} {
                $inst swapMaster [[ord::get_db] findMaster $fast]
                incr swaps
            }
        }
    }
    return $swaps
}
set setup_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set swaps [swap_path_cells 5.0]
    incr setup_swaps $swaps
    puts [format "timing ECO: round %d, %d cells swapped, setup WNS %.1f ps" $round $swaps [sta::worst_slack -corner slow -max]]
    if {$swaps == 0} break
}

# Hold: a flop that launches a path within 1 ps of hold at the fast corner takes its RVT twin,
# whose slower clock-to-output delays the path with no new wire. In the speed grade's build of run
# 017, the clock gate taps' wires, timed on estimates in route repair, left two scan paths into
# group 3 at -1.5 and -0.1 ps once extracted.
set hold_swaps 0
foreach path [find_timing_paths -path_delay min -corner fast -sort_by_slack -slack_max 1.0 -group_path_count 100 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set slash [string last / $start]
    if {$slash < 0} { error "timing ECO: hold path from the port $start" }
    set cell_name [string range $start 0 [expr {$slash - 1}]]
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $cell_name]]
    if {$inst eq "NULL"} { set inst [$block findInst $cell_name] }
    if {$inst eq "NULL"} { error "timing ECO: no instance $cell_name in the database" }
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_R $master]} continue
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R slower]} { error "timing ECO: no slower twin of $master ($cell_name)" }
    $inst swapMaster [[ord::get_db] findMaster $slower]
    incr hold_swaps
    puts [format "timing ECO: %s launches a hold path at %.1f ps, now %s" $cell_name [get_property $path slack] $slower]
}
if {$hold_swaps && [sta::worst_slack -corner slow -max] < 0} { error "timing ECO: the hold swaps broke setup" }

set moved 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "timing ECO: new cell $name" }
    lassign [dict get $before $name] location width
    if {$location ne [$inst getLocation] || $width != [[$inst getMaster] getWidth]} { incr moved }
}
if {$moved} { error "timing ECO: $moved cells moved or changed width" }
set hold_after [sta::worst_slack -corner fast -min]
puts [format "timing ECO: %d setup swaps, %d hold swaps; hold WNS %.1f ps before, %.1f ps after" $setup_swaps $hold_swaps $hold_before $hold_after]
if {$hold_after < 0} { error "timing ECO: hold misses after the swaps" }
report_stage 5_4_timing_eco
write_db $build_dir/5_4_timing_eco.odb
