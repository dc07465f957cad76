# ironwood_lpm block settings, shared by every stage

set design ironwood_lpm
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# Threshold flavours
# Synthesis maps flops and logic to LVT. SLVT is left to the clock tree and to timing repair,
# which keeps it well under the specification's share. The clock gate is the kit's RVT ICG.
set vt_main L
set vt_all {L R SL}
set vt_synth $vt_main

# Synthesis delay target (ps)
set synth_delay 941

# Cell libraries by corner
proc cell_libs {corner {flavours {}}} {
    global lib_dir vt_all
    if {$flavours eq ""} { set flavours $vt_all }
    set libs {}
    foreach vt $flavours {
        set tag [dict get {L LVT R RVT SL SLVT} $vt]
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$date.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    return $libs
}

# Macros
# The kit has only a typical view of each, which serves every corner.
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $platform/lef/$master.lef
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_all { lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH after the floorplan.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_synth [concat $dont_use_common SDF* ICG*]
set dont_use_layout [concat $dont_use_common DFFHQN* ICGx*DC*]
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}

# Floorplan
# The outline is sized from the synthesised cell area until RTL freeze fixes it; OUTLINE_CELL_AREA
# (um2) then holds the area it was sized from.
set outline_cell_area [expr {[info exists ::env(OUTLINE_CELL_AREA)] ? $::env(OUTLINE_CELL_AREA) : ""}]
set utilisation 0.45
set aspect 1.5
set column_width 70.0
set channel 18.0
set macro_halo 2.0
set west_band_max 15.0
set west_band_min 12.0
set east_band_min 48.0
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Group index from a macro instance's name, for example g_group[3].u_group.u_main.u_macro
set group_pattern {group[^0-9]*([0-9]+)}

# Reset synchroniser stages, kept adjacent in the scan chains
set synchroniser_pattern {u_reset_sync\.}

# Placement and repair
set sdc_func constraints/func.sdc
set place_density 0.60
set hold_margin 10

# Clock tree and routing
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set reroute_cut_pin_wires 0
set clock_gate_taps 0

# Speed grade
# ironwood_lpm_fast builds the frozen netlist at 833 ps in its own folder. The level is the build
# folder's name unless LEVEL names it. Only the settings below differ from the base grade.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : [file tail $build_dir]}]
if {$level eq "ironwood_lpm_fast"} {
    set sdc_func constraints/func_fast.sdc
    set synth_delay 833
    set reroute_cut_pin_wires 1
    set clock_gate_taps 1
}
