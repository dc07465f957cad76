# Chains of the latest database, for the shift simulation: netlist, lengths and polarities

set chain_count 8
set database $::env(SCAN_DATABASE)
# The shift script names the folder; alone, the scan folder of the project checks.
set work [expr {[info exists ::env(SCAN_WORK)] ? $::env(SCAN_WORK) : "build/checks/scan"}]
file mkdir $work

read_db $database
source scripts/scan_trace.tcl
write_verilog $work/netlist.v

# Chains
set lengths {}
set inverted {}
set broken 0
dict for {chain traced} [trace_chains $chain_count] {
    lassign $traced flops inversions error
    if {$error ne ""} {
        puts "chain $chain: $error"
        incr broken
    }
    lappend lengths [llength $flops]
    lappend inverted [expr {$inversions % 2}]
}

# Scan flop count
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained [tcl::mathop::+ {*}$lengths]

# Chain table for the testbench
set out [open $work/chains.svh w]
puts $out "function automatic int chain_length(input int chain);"
puts $out "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $out "    $chain: return [lindex $lengths $chain];"
}
puts $out "    default: return 0;"
puts $out "  endcase"
puts $out "endfunction"
puts $out "function automatic logic chain_inverted(input int chain);"
puts $out "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $out "    $chain: return 1'b[lindex $inverted $chain];"
}
puts $out "    default: return 1'b0;"
puts $out "  endcase"
puts $out "endfunction"

# Macro chip enables, watched during shift
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [$inst getName] }
}
puts $out "localparam int MACROS = [llength $macros];"
puts $out "logic \[MACROS-1:0\] macro_enables;"
set index 0
foreach name $macros {
    set plain [string map {\\ {}} $name]
    puts $out "assign macro_enables\[$index\] = dut.\\$plain .ce_in;"
    incr index
}
close $out

puts "SCAN lengths [join $lengths]"
puts "SCAN inverted [join $inverted]"
puts "SCAN flops $scan_flops chained $chained broken $broken"
