# Net names apart from instance names
# A Verilog module and a SPEF name map hold nets and instances in one name space, so a net that
# bears its driver's name (the clock taps' nets do) loses its parasitics when they are read back:
# sign-off and the flow's own read_spef found the 19 tap nets without any in run 008, and timed the
# macro clocks as if they had no wire. Such nets get the suffix _net.
proc rename_nets_apart {block} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename "${name}_net"
            incr renamed
        }
    }
    puts "net names: $renamed nets renamed apart from their instances"
}
