# OpenROAD session: libraries, corners and wire models

source flow/config.tcl
set_thread_count $threads

# Physical views
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }

# Timing views
# The cell libraries go first so that the session works in ps and fF.
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [cell_libs $kit_corner] { read_liberty -corner $corner $lib }
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
}

# SLVT cells are barred except while timing repair swaps thresholds, which keeps their share
# under the specification's limit.
proc apply_dont_use {{allow_slvt 0}} {
    set patterns $::dont_use_layout
    if {!$allow_slvt} { lappend patterns *_ASAP7_75t_SL }
    unset_dont_use [get_lib_cells */*]
    foreach pattern $patterns {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { set_dont_use $cells }
    }
}

# Parasitic estimates
# Clock nets are estimated on M5, where the tree is routed, rather than at the platform's
# average of 51 ohm/um.
proc set_wire_models {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

proc load_stage {odb} {
    read_db $odb
    apply_dont_use
    set_wire_models
}

# Flow constraints
# The functional SDC, with scan_en left free rather than held at 0, so that the scan inputs'
# checks stay on and the shift paths get hold repair as well. scan_en itself is static in
# functional operation and shifts at 10 ns, so its own paths are not timed here. Sign-off holds
# it in each mode by case analysis.
proc read_constraints {} {
    read_sdc $::sdc_func
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    set_input_delay -clock clk 0 $scan_enable
    set_false_path -from $scan_enable
}

# Extracted parasitics, then the constraints
# The port delays count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read, so they come after the parasitics: read on estimates, they took a register
# 19.5 ps off the fast corner's mean in a trial on run 012's routed database. The SPEF is read once
# more after them, since output loads that the constraints set are timed wrongly until it is.
proc read_extracted_timing {spef} {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Timing summary of a stage
# Setup at the slow corner and hold at the fast one, with the worst paths and the SLVT share.
proc report_stage {stage} {
    set file $::build_dir/reports/$stage.rpt
    file mkdir [file dirname $file]
    set setup_wns [sta::worst_slack -corner slow -max]
    set setup_tns [sta::total_negative_slack -corner slow -max]
    set hold_wns [sta::worst_slack -corner fast -min]
    set cells 0
    set fast_cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast_cells }
    }
    set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast); %d cells, %.1f um2, SLVT %.1f%%" \
        $stage $setup_wns $setup_tns $hold_wns \
        $cells $area [expr {100.0 * $fast_cells / max(1, $cells)}]]
    set out [open $file w]
    puts $out $summary
    close $out
    puts $summary
    tee -append -file $file {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    tee -append -file $file {report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1}
    tee -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -append -file $file {report_design_area}
}
