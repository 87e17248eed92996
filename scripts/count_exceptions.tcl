set corner $::env(DCU_CORNER)
set mode $::env(DCU_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AND LAYOUT
source flow/libraries.tcl
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DCU_DEF)

# CONSTRAINTS AND PARASITICS
# Read in the order of the path report, so that the port delays refer to the same register.
read_spef $::env(DCU_SPEF)
set ::clock_tree_built 1
read_sdc constraints/dcu_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(DCU_SPEF)

# EXCEPTIONS AS WRITTEN
# Every exception command of the mode's files and of the files that they source, with its line and the comments
# above it back to the last blank line. A command that cannot be read stops the run.
set kinds {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_case_analysis
           set_disable_timing set_logic_zero set_logic_one set_logic_dc}
set exceptions {}

proc read_constraints {file} {
    global kinds exceptions
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set comment {}
    set command ""
    set number 0
    foreach line $lines {
        incr number
        set text [string trim $line]
        if {$command ne ""} {
            append command " " [string trimright $text \\]
            if {[string index $text end] eq "\\"} continue
            lappend exceptions [list $file $start $command $reason]
            set command ""
            continue
        }
        if {$text eq ""} {
            set comment {}
            continue
        }
        if {[string match #* $text]} {
            lappend comment [string trim [string range $text 1 end]]
            continue
        }
        set word [lindex [split $text] 0]
        if {$word eq "source"} { read_constraints [lindex [split $text] end] }
        if {$word in $kinds} {
            set start $number
            set reason [join $comment " "]
            set command [string trimright $text \\]
            if {[string index $text end] ne "\\"} {
                lappend exceptions [list $file $start $command $reason]
                set command ""
            }
        }
    }
}
read_constraints constraints/dcu_$mode.sdc

# The arguments of a command, with each object query returned as {kind pattern}
set reader [interp create -safe]
foreach kind {ports pins clocks cells nets lib_cells} {
    $reader eval [list proc get_$kind {args} [format {list %s [lindex $args end]} $kind]]
}
# A variable that the constraints set, such as the core bound, takes its value from this session.
proc arguments {command} {
    regsub {^\S+} $command list script
    foreach {match name} [regexp -all -inline {\$(\w+)} $command] {
        if {[info exists ::$name]} { $::reader eval [list set $name [set ::$name]] }
    }
    if {[catch { $::reader eval $script } words]} {
        error "cannot read the constraint '$command': $words"
    }
    return $words
}

proc objects {value} {
    lassign $value kind pattern
    if {$kind ni {ports pins clocks cells nets}} { error "cannot read the object list '$value'" }
    get_$kind $pattern
}

# The -from, -through and -to options of a path exception, as objects of this session
proc path_filter {words} {
    set filter {}
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [objects [lindex $words [incr at]]]
        }
    }
    if {![llength $filter]} { error "no -from, -through or -to in '$words'" }
    return $filter
}

proc ends {delay filter} {
    find_timing_paths -path_delay $delay {*}$filter -group_path_count 10000000 -endpoint_path_count 1
}

proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} { return sram }
    if {[regexp {/(RESETN|SETN)$} $name]} { return clear }
    if {[string match ICG* $master]} { return gate }
    return data
}

proc ps {seconds} { sta::time_sta_ui $seconds }

# HOLD EXCEPTIONS LIFTED
# A hold-only false path leaves no hold path to count, so these are taken off while counting and put back after.
proc hold_only {words} { expr {[lindex $words 0] eq "set_false_path" && "-hold" in $words && "-setup" ni $words} }
set lifted {}
foreach exception $exceptions {
    lassign $exception file line command
    set words [concat [lindex $command 0] [arguments $command]]
    if {[hold_only $words]} {
        unset_path_exceptions -hold {*}[path_filter $words]
        lappend lifted $command
    }
}

# COUNTS
# named: endpoints of every timed path, setup or hold, that starts and ends where the exception says.
# bound: for a set_max_delay, endpoints whose worst setup path among those is bounded by this exception's own value.
puts "MODE $mode CORNER $corner"
puts [format "%-34s %-15s %6s %6s %6s %6s  %-28s %s" line command named setup hold bound "capture clocks" "endpoint kinds"]
set total 0
set everywhere [dict create]
set rows {}
foreach exception $exceptions {
    lassign $exception file line command reason
    set words [concat [lindex $command 0] [arguments $command]]
    set name [lindex $words 0]
    set site [file tail $file]:$line

    if {$name eq "set_case_analysis"} {
        set value [lindex $words 1]
        set held {}
        foreach object [objects [lindex $words 2]] {
            set pin [expr {[lindex $words 2 0] eq "ports" ? [sta::get_port_pin $object] : $object}]
            lappend held [get_full_name $pin]=[sta::pin_sim_logic_value $pin]
        }
        puts [format "%-34s %-15s %6s %6s %6s %6s  %-28s %s" $site $name - - - - "held [join $held]" "as written $value"]
        continue
    }
    if {$name ni {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
        error "$site: no count for $name"
    }

    set filter [path_filter $words]
    set named [dict create]
    set sides [dict create max {} min {}]
    set clocks [dict create]
    set types [dict create]
    set unclocked {}
    foreach delay {max min} {
        foreach end [ends $delay $filter] {
            if {[$end is_unconstrained]} continue
            set pin [$end pin]
            dict lappend sides $delay $pin
            if {[dict exists $named $pin]} continue
            dict set named $pin 1
            set clock [$end target_clk]
            dict incr clocks [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
            if {$clock eq "NULL"} { lappend unclocked [get_full_name $pin] }
            dict incr types [endpoint_kind $pin]
        }
    }
    set setup [llength [lsort -unique [dict get $sides max]]]
    set hold [llength [lsort -unique [dict get $sides min]]]

    set bound -
    if {$name eq "set_max_delay"} {
        set limit [lindex $words [lsearch -regexp [lrange $words 1 end] {^[0-9.]+$}]+1]
        set bound 0
        foreach end [ends max $filter] {
            if {![$end is_path_delay]} continue
            set seen [expr {[ps [$end data_required_time]] + [ps [$end margin]]}]
            if {abs($seen - $limit) < 0.5} { incr bound }
        }
    }

    foreach pin [dict keys $named] { dict set everywhere $pin 1 }
    incr total [dict size $named]
    set clock_text [join [lmap {clock count} $clocks { format "%s %d" $clock $count }] ", "]
    set type_text [join [lmap {type count} $types { format "%s %d" $type $count }] ", "]
    puts [format "%-34s %-15s %6d %6d %6d %6s  %-28s %s" $site $name [dict size $named] $setup $hold $bound $clock_text $type_text]
    if {[llength $unclocked]} { puts [format "%-34s no capture clock: %s" "" [join [lsort -unique $unclocked] ", "]] }
    lappend rows [list $site $command $reason]
}

# Put the hold exceptions back, then count every timed endpoint as a base
foreach command $lifted { uplevel #0 $command }
set timed [dict create]
foreach end [ends max {}] {
    if {![$end is_unconstrained]} { dict set timed [$end pin] 1 }
}
puts [format "\nendpoints named by the exceptions, summed over them: %d" $total]
puts [format "distinct endpoints named by any exception: %d" [dict size $everywhere]]
puts [format "timed endpoints (with a setup path): %d" [dict size $timed]]

puts "\nREASONS"
foreach row $rows {
    lassign $row site command reason
    puts "$site  $command"
    puts "    $reason"
}
