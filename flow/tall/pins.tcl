# PIN PLACEMENT OF THE TALL PART
# Heads on the west edge (head 0 northmost) with clk and rst_n at mid-height between head 1 and head 2, media
# and zero-fill channels on the east edge, APB, pclk, presetn and scan on the south edge. Neighbouring pins
# alternate between the two layers of their edge.

proc dcu_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp -- "^($pattern)(\\\[\[0-9\]+\\\])?\$" $name]} { lappend names $name }
    }
    return [lsort -dictionary $names]
}

# Spread the ports over the stretch from first to last (um) along one edge, in order.
proc dcu_place_group {ports edge layers first last} {
    set die [[ord::get_db_block] getDieArea]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set count [llength $ports]
    set step [expr {($last - $first) / max($count, 1)}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$first + ($index + 0.5) * $step}]
        set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($unit)}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($unit)}] $along]; set size [list 0.4 $width] }
            east  { set location [list [expr {[$die xMax] / double($unit)}] $along]; set size [list 0.4 $width] }
            south { set location [list $along [expr {[$die yMin] / double($unit)}]]; set size [list $width 0.4] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($unit)}]
set height [expr {[$die dy] / double($unit)}]

# WEST EDGE
# The clock and reset take 4 um at mid-height, and each head a quarter of the rest.
set middle [expr {$height / 2.0}]
set clock_gap 2.0
set slot [expr {($height / 2.0 - $clock_gap) / 2.0}]
for {set head 0} {$head < 4} {incr head} {
    if {$head < 2} {
        set top [expr {$height - $head * $slot}]
    } else {
        set top [expr {$middle - $clock_gap - ($head - 2) * $slot}]
    }
    dcu_place_group [lreverse [dcu_ports "head${head}_\[a-z_\]+"]] west {M4 M6} [expr {$top - $slot + 2}] [expr {$top - 2}]
}
dcu_place_group [dcu_ports "rst_n|clk"] west {M4 M6} [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# EAST EDGE
set groups {}
for {set head 0} {$head < 4} {incr head} { lappend groups [lreverse [dcu_ports "media${head}_\[a-z_\]+"]] }
lappend groups [lreverse [dcu_ports "zero_\[a-z_\]+"]]
set total [llength [concat {*}$groups]]
set top $height
foreach ports $groups {
    set length [expr {$height * [llength $ports] / double($total)}]
    dcu_place_group $ports east {M4 M6} [expr {$top - $length + 1}] [expr {$top - 1}]
    set top [expr {$top - $length}]
}

# SOUTH EDGE
dcu_place_group [concat [dcu_ports "scan_en|test_mode"] [dcu_ports "scan_in|scan_out"]] south {M5 M7} [expr {0.04 * $width}] [expr {0.26 * $width}]
dcu_place_group [concat [dcu_ports "pclk|presetn"] [dcu_ports "apb_\[a-z_\]+"]] south {M5 M7} [expr {0.34 * $width}] [expr {0.97 * $width}]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { utl::error FLW 1 "Ports without a place: $unplaced" }
