# ECO 1: ECMP member rows for next-hop indices of 0x80 and above

source eco/eco_common.tcl
eco_open eco1 $::env(ECO_START)

# Key of group 5 in cycle 5
# Synthesis named the key4 register after the first overflow entry's key input, which it feeds.
set key_flops {}
set key {}
for {set bit 0} {$bit < 44} {incr bit} {
    set flop [find_inst "g_group\[5\].u_group.g_overflow_entry\[0\].u_entry.key\[$bit\]\$_DFF_P_"]
    lappend key_flops $flop
    lappend key [pin_net $flop QN]
}

# Member fold
# The key flops give only QN. Each fold XORs 22 of them, an even count, so the inversions cancel.
proc xor_tree {name nets} {
    set level 0
    while {[llength $nets] > 1} {
        incr level
        set index 0
        set folded {}
        foreach {a b} $nets {
            if {$b eq ""} {
                lappend folded $a
                continue
            }
            lappend folded [gate XOR2x1 ${name}_xor${level}_[incr index] [dict create A $a B $b]]
        }
        set nets $folded
    }
    return [lindex $nets 0]
}

set even {}
set odd {}
foreach {even_bit odd_bit} $key {
    lappend even $even_bit
    lappend odd $odd_bit
}
set fold [list [xor_tree eco1_fold0 $even] [xor_tree eco1_fold1 $odd]]

# Names of new flops
# The database stores a bit-select in an instance name with escaped brackets, as synthesis wrote it
# (selected_data\[49\]$_DFF_P_). Written plainly, the brackets read as a bus index in the SPEF, and
# sign-off found the 16 nets on the four new flops without parasitics (run 013).

# First member stage, on group 5's gated leaf
# The gate is open in cycle 5 of every lookup, which is when this stage loads. Each flop joins the
# leaf of the key flop nearest its fold.
foreach bit {0 1} {
    set beside [nearest $key_flops {*}[centre [driver [lindex $fold $bit]]]]
    set first_n($bit) [scan_flop "ecmp_members\\\[[expr {10 + $bit}]\\\]\$_DFF_P_" [lindex $fold $bit] eco1_member${bit}_first_n $beside]
}

# Second member stage, on the select register's ungated leaf
# Both flops sit beside the select register's flop nearest the next-hop macro's address pins.
set macro [find_inst u_next_hop_stage.u_next_hop.u_macro]
lassign [pin_centre $macro {addr_in[0]}] pin_x pin_y
set beside [nearest [flops_matching {selected_* next_hop_* u_select.*}] $pin_x $pin_y]
foreach bit {0 1} {
    set member [gate INVx1 eco1_member${bit}_first [dict create A $first_n($bit)] {*}[centre $beside]]
    set second_n($bit) [scan_flop "next_hop_member\\\[$bit\\\]\$_DFF_P_" $member eco1_member${bit}_second_n $beside]
}

# Member mux at the macro's address pins
# A lookup that hits an index of 0x80 or above reads row {index[7:2], member}. Only a lookup that
# reads the next-hop table sets the select register's hit bit, so configuration slots keep their row.
set hit_n [pin_net [find_inst {selected_hit$_DFF_P_}] QN]
set index_7_n [gate INVx1 eco1_index7_invert [dict create A [pin_net $macro {addr_in[7]}]] $pin_x $pin_y]
set use_member [gate NOR2x1 eco1_member_select [dict create A $hit_n B $index_7_n] $pin_x $pin_y]
set use_index [gate INVx1 eco1_index_select [dict create A $use_member] $pin_x $pin_y]
foreach bit {0 1} {
    set member [gate INVx1 eco1_member${bit}_second [dict create A $second_n($bit)] $pin_x $pin_y]
    set index [disconnect $macro "addr_in\[$bit\]"]
    set address [gate AO22x1 eco1_address${bit}_mux [dict create A1 $use_member A2 $member B1 $use_index B2 $index] $pin_x $pin_y]
    connect $macro "addr_in\[$bit\]" $address
}

eco_close
