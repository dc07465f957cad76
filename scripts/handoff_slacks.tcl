# Worst slacks and port slacks of the final block at one corner under one SDC
# The session is built as sign-off builds its timing sessions: OpenROAD with the final database and
# its SPEF. In OpenSTA alone, with the netlist read from Verilog, the sign-off procedure that the
# project's constraints call counts the macros' clock pins among the registers, since it finds
# macros only in a database; the mean clock arrival then moves, and at FF the register nearest it
# changed (1.58 ps on the speed grade's views of run 014).

source flow/config.tcl
source flow/timing_libs.tcl

set sdc $::env(SLACK_SDC)
set report $::env(SLACK_REPORT)
set kit_corner [expr {[info exists ::env(SLACK_CORNER)] ? $::env(SLACK_CORNER) : "SS"}]
set database $build_dir/6_final.odb
set spef $build_dir/6_final.spef
foreach file [list $sdc $database $spef] {
    if {![file exists $file]} { error "handoff_slacks: no $file" }
}
file delete $report

# Final block, cells first so that the session works in ps
foreach lib [timing_libs $kit_corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_db $database
read_spef $spef

# Constraints
# The flag lets the project's constraints propagate the clock as on a built tree. The hand-off
# constraints must propagate it themselves, so nothing else is set here.
set ::clock_tree_built 1
read_sdc $sdc

# Slacks
# A port with no timed path reads as none, and it must read so under both constraint sets.
proc slack_value {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} { return none }
    return [format %.3f $value]
}

set lines {}
lappend lines "worst_setup [slack_value [sta::worst_slack -max]]"
lappend lines "worst_hold [slack_value [sta::worst_slack -min]]"
set ports {}
foreach port [concat [all_inputs] [all_outputs]] { lappend ports [list [get_full_name $port] $port] }
foreach entry [lsort -index 0 $ports] {
    lassign $entry port object
    lappend lines "setup:$port [slack_value [get_property $object slack_max]]"
    lappend lines "hold:$port [slack_value [get_property $object slack_min]]"
}
lappend lines "end [llength $lines]"

set out [open $report w]
puts $out [join $lines \n]
close $out
puts "handoff_slacks: [lindex $lines 0], [lindex $lines 1] under $sdc at $kit_corner"
