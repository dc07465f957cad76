# ECO 2: sticky overflow-row parity error flag in status bit 49

source eco/eco_common.tcl
eco_open eco2 $::env(ECO_START)

# Overflow-row errors of the six groups
# The error registers give only QN, so the AND of all six is 1 when no group has an error.
set error_n {}
for {set group 0} {$group < 6} {incr group} {
    lappend error_n [pin_net [find_inst "g_group\[$group\].u_group.overflow_parity_error\$_DFF_P_"] QN]
}
set clean_low [gate AND3x1 eco2_clean_low [dict create A [lindex $error_n 0] B [lindex $error_n 1] C [lindex $error_n 2]]]
set clean_high [gate AND3x1 eco2_clean_high [dict create A [lindex $error_n 3] B [lindex $error_n 4] C [lindex $error_n 5]]]

# Flag, on the select register's ungated leaf
# It sits beside status data bit 49, which it feeds. Its next state is ~rst & (flag | lookup & error),
# built from the QN of the lookup register and of the flag itself.
set status_flop [find_inst {selected_data[49]$_DFF_P_}]
lassign [centre $status_flop] x y
set lookup_n [pin_net [find_inst {u_select.lookup$_DFF_P_}] QN]
set reset [nearest_copy [pin_net [find_inst {u_reset_sync.second_stage_n$_DFF_P_}] QN] $x $y]
set next [new_net eco2_flag_next_net]
set flag_n [scan_flop {u_select.overflow_error_seen$_DFF_P_} $next eco2_flag_n $status_flop]
set no_error [gate AO21x1 eco2_no_error [dict create A1 $clean_low A2 $clean_high B $lookup_n]]
gate AOI21x1 eco2_flag_next [dict create A1 $flag_n A2 $no_error B $reset Y $next] $x $y

# Status bit 49
# In the base design the bit's next state is 0 on a status read, so ORing in the flag on status
# reads leaves every other slot as it was. Bit 4 of the select stage's control register is the
# status read.
set status_read_n [pin_net [find_inst {select_control[4]$_DFF_P_}] QN]
set report [gate NOR2x1 eco2_flag_report [dict create A $status_read_n B $flag_n] $x $y]
set data [disconnect $status_flop D]
connect $status_flop D [gate OR2x2 eco2_status_bit [dict create A $data B $report] $x $y]

eco_close
