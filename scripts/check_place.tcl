# LAYOUT, LIBRARIES AND SETTINGS
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
source flow/libraries.tcl
source [file join [file dirname [info script]] spare_flops.tcl]
foreach lib [corner_libraries SS] { read_liberty $lib }
read_def $::env(DCU_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set checks 0
set misses 0
set sections {}

proc check {condition text} {
    incr ::checks
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $text"
    } else {
        puts "MISS  $text"
        incr ::misses
    }
}

# A section that stops on a Tcl error is a miss, and one that never finishes is counted at the end.
proc section {name body} {
    if {[catch {uplevel 1 $body} message]} {
        check 0 "$name: stopped on an error: [lindex [split $message \n] 0]"
    }
    lappend ::sections $name
}

proc listed {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} { lappend shown "and [expr {[llength $items] - 5}] more" }
    return [join $shown ", "]
}

# CONSTRAINTS
# Every line that reading the SDC prints is either a pattern that found nothing or some other warning, and both fail.
section constraints {
    set ::sdc_text ""
    set read_failed [catch {tee -quiet -variable ::sdc_text [list read_sdc $::env(DCU_SDC)]} message]
    check {!$read_failed} "$::env(DCU_SDC) reads without an error[expr {$read_failed ? ": $message" : ""}]"
    set unmatched {}
    set other {}
    foreach line [split $::sdc_text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {not found} $line]} {
            lappend unmatched $line
        } else {
            lappend other $line
        }
    }
    check {[llength $unmatched] == 0} "every object that the constraints name exists ([llength $unmatched] not found) [listed $unmatched]"
    check {[llength $other] == 0} "reading the constraints printed nothing else ([llength $other] lines) [listed $other]"
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    check {"clk" in $clocks && "pclk" in $clocks} "the constraints define clk and pclk ($clocks)"
}

# CONSTRAINED ENDPOINTS
# check_setup prints one warning with a count for each kind of gap, and the ports or pins behind it.
section endpoints {
    set report ""
    tee -quiet -variable report { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay }
    set gaps {}
    set unparsed {}
    foreach line [split $report \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^\[WARNING STA-\d+\] (.*)$} $line -> text] || [regexp {^Warning: (.*)$} $line -> text]} {
            lappend gaps $text
        } elseif {[regexp {^[A-Za-z_\\][^ ]*$} $line]} {
            lappend gaps $line
        } else {
            lappend unparsed $line
        }
    }
    # A spare flop's clock pin is tied by design (see the spare flops' rule), so it is an unclocked register pin
    # that is skipped and counted. A count line whose pins are all such spare pins goes with them; any other
    # pin, and a spare flop whose clock is not on a tie cell, stays a gap.
    set kept {}
    set spare_pins 0
    foreach gap $gaps {
        if {[regexp {^(.+)/CLK$} $gap -> name]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [spare_flop $inst]} {
                incr spare_pins
                continue
            }
        }
        lappend kept $gap
    }
    if {$spare_pins > 0} {
        set rest {}
        foreach gap $kept {
            if {[regexp {^There (?:are|is) (\d+) unclocked register/latch pins?\.$} $gap -> count] && $count == $spare_pins} {
                continue
            }
            lappend rest $gap
        }
        set kept $rest
    }
    puts "spare flops with a tied clock pin skipped: $spare_pins"
    set gaps $kept
    check {[llength $gaps] == 0} "no unconstrained endpoint, unclocked register or port without a delay ([llength $gaps] lines) [listed $gaps]"
    check {[llength $unparsed] == 0} "the constraint check printed no line that this script cannot read [listed $unparsed]"
    set slack [sta::worst_slack_cmd max]
    check {abs($slack) < 1e-3} "setup paths are timed against the clocks (worst slack [format %.1f [expr {$slack * 1e12}]] ps at placement)"
}

# MACROS
# A macro is fixed, lies in the core on the manufacturing grid, keeps its pins on the tracks of their layer, and
# overlaps no other macro; check_placement then finds standard cells that sit off their rows or overlap anything.
section macros {
    set core [$block getCoreArea]
    set grid [$tech getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    check {[llength $macros] > 0} "the design holds macros ([llength $macros])"
    set loose {}
    set outside {}
    set off_grid {}
    set turned {}
    set off_track [dict create]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend loose $name }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside $name
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend off_grid $name }
        if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend turned "$name [$inst getOrient]" }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set shape [lindex [$iterm getGeometries] 0]
            if {$shape eq ""} continue
            lassign $shape layer pin
            set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
            if {![info exists lines([$layer getName])]} {
                set tracks [$block findTrackGrid $layer]
                set lines([$layer getName]) {}
                if {$tracks ne "NULL"} {
                    set lines([$layer getName]) [lsort -integer -unique [expr {$horizontal ? [$tracks getGridY] : [$tracks getGridX]}]]
                }
            }
            set centre [expr {$horizontal ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
            if {[lsearch -exact -integer -sorted $lines([$layer getName]) $centre] < 0} { dict incr off_track $name }
        }
    }
    check {[llength $loose] == 0} "every macro is fixed [listed $loose]"
    check {[llength $outside] == 0} "every macro lies in the core [listed $outside]"
    check {[llength $off_grid] == 0} "every macro origin is on the [expr {$grid / double([$tech getDbUnitsPerMicron])}] um manufacturing grid [listed $off_grid]"
    check {[llength $turned] == 0} "no macro is turned by 90 degrees [listed $turned]"
    set off_pins [tcl::mathop::+ 0 {*}[dict values $off_track]]
    check {$off_pins == 0} "every macro signal pin is centred on a track of its layer ($off_pins off) [listed [lmap {name count} $off_track { list $name $count }]]"

    set overlaps {}
    foreach inst $macros {
        set a [$inst getBBox]
        foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
            set b [$other getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend overlaps "[$inst getName] and [$other getName]"
            }
        }
    }
    check {[llength $overlaps] == 0} "no two macros overlap [listed $overlaps]"

    set report ""
    set failed [catch {tee -quiet -variable report { check_placement -verbose }} message]
    set faults [lsearch -all -inline -regexp [split $report \n] {ERROR|WARNING|violation}]
    check {!$failed && [llength $faults] == 0} "check_placement finds a legal placement[expr {$failed ? ": $message" : ""}] [listed $faults]"
}

# SUPPLIES
# Every power pin of every cell and macro is on VDD and every ground pin on VSS, and each grid is one connected
# piece that reaches all of them.
section supplies {
    set wrong {}
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr pins
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $want} { lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    check {$pins > 0 && [llength $wrong] == 0} "every supply pin is on its net ($pins pins, [llength $wrong] not) [listed $wrong]"
    foreach supply {VDD VSS} {
        set net [$block findNet $supply]
        check {$net ne "NULL" && [$net isSpecial] && [$net getSigType] in {POWER GROUND}} "$supply is a supply net"
        set report ""
        set failed [catch {tee -quiet -variable report [list check_power_grid -net $supply]} message]
        set faults [lsearch -all -inline -regexp [split $report \n] {ERROR|WARNING}]
        check {!$failed && [llength $faults] == 0} "check_power_grid finds $supply connected[expr {$failed ? ": $message" : ""}] [listed $faults]"
    }
}

# SUMMARY
foreach name {constraints endpoints macros supplies} {
    if {$name ni $sections} { check 0 "$name: the section did not run" }
}
puts "$checks checks, $misses missed"
exit [expr {$misses > 0}]
