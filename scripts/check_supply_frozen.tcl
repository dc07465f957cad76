# Supply grid of a revision against its start database, shape by shape

set name check_supply_frozen
source scripts/check_common.tcl

# Supply shapes of one database
# Each database is read into one of its own, because the session's database holds a single block.
# A shape is keyed by its layer, its via or shape type and its corners in database units.
proc supply_shapes {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set found {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    set layer [[[$via getBottomLayer] getUpperLayer] getName]
                    set kind [$via getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                    set kind [string tolower [$box getWireShapeType]]
                }
                dict incr found [list $layer $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$net getName] $found
    }
    set dbu [$block getDbUnitsPerMicron]
    odb::dbDatabase_destroy $db
    return [list $dbu $shapes]
}

proc describe {shape} {
    lassign $shape layer kind x1 y1 x2 y2
    set corners [lmap value [list $x1 $y1 $x2 $y2] { format %.3f [expr {double($value) / $::dbu}] }]
    return [format "%s %s (%s, %s) (%s, %s)" $layer $kind {*}$corners]
}

set status [catch {
    source flow/config.tcl
    set start [expr {[info exists ::env(SUPPLY_START)] ? $::env(SUPPLY_START) : "$build_dir/2_floorplan.odb"}]
    set database [expr {[info exists ::env(SUPPLY_DATABASE)] ? $::env(SUPPLY_DATABASE) : "$build_dir/6_final.odb"}]
    foreach file [list $start $database] {
        if {![file exists $file]} { error "no $file" }
    }
    figure start $start
    figure database $database

    lassign [supply_shapes $start] dbu before
    lassign [supply_shapes $database] revision_dbu after
    if {$dbu != $revision_dbu} { error "the start has $dbu database units per micron and the revision $revision_dbu" }

    foreach net {VDD VSS} {
        if {![dict exists $before $net] || [dict size [dict get $before $net]] == 0} { error "no $net shapes in $start" }
    }

    # Shapes net by net
    # Shapes are matched with their counts, so a duplicate in the revision is an added shape.
    foreach net [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $net] ? [dict get $before $net] : {}}]
        set new [expr {[dict exists $after $net] ? [dict get $after $net] : {}}]
        set missing {}
        set missing_count 0
        dict for {shape count} $old {
            set kept [expr {[dict exists $new $shape] ? [dict get $new $shape] : 0}]
            if {$count > $kept} {
                lappend missing $shape
                incr missing_count [expr {$count - $kept}]
            }
        }
        set added {}
        set added_count 0
        dict for {shape count} $new {
            set had [expr {[dict exists $old $shape] ? [dict get $old $shape] : 0}]
            if {$count > $had} {
                lappend added $shape
                incr added_count [expr {$count - $had}]
            }
        }
        set start_count [tcl::mathop::+ 0 {*}[dict values $old]]
        set revision_count [tcl::mathop::+ 0 {*}[dict values $new]]
        figure ${net}_start_shapes $start_count
        figure ${net}_revision_shapes $revision_count
        figure ${net}_missing_shapes $missing_count
        figure ${net}_added_shapes $added_count
        if {$missing_count} {
            fail "$net [describe [lindex $missing 0]] is missing from the revision, which lacks $missing_count of the start's $start_count"
        }
        if {$added_count} {
            fail "$net [describe [lindex $added 0]] is not in the start, and the revision adds $added_count"
        }
    }
} message]

verdict $name $status $message
