lassign $argv sby_file prefix
set misses 0

proc verdict {pass text} {
    puts "[expr {$pass ? "PASS" : "MISS"}]  $text"
    if {!$pass} { incr ::misses }
}

set claims {
    no_overflow          "a staged write always finds its row's entry or a free entry"
    unique_rows          "no two valid entries hold the same row"
    background_bound     "background work is refused the SRAM port at most 68 cycles in a row"
    command_bound        "a waiting command reads its row within 68 cycles"
    last_entry_written   "the last entry of the buffer is written"
    command_read_refused "the room test refuses a command read while the port is free"
}

# TASKS OF THE JOB
set tasks {}
if {[catch {open $sby_file} file]} {
    verdict 0 "job file $sby_file can be read"
} else {
    set section ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\[(\w+)\]} $line -> section]} { continue }
        if {$section eq "tasks" && [regexp {^(\w+)\s+(prove|cover)\s*$} $line -> name mode]} {
            lappend tasks $name $mode
        }
    }
    close $file
    if {![llength $tasks]} { verdict 0 "job $sby_file lists its tasks" }
}

# ONE LINE A TASK
# Only the job's own DONE (PASS, rc=0) passes, so an error, a time-out, an unknown or a missing log fails.
foreach {name mode} $tasks {
    set claim [expr {[dict exists $claims $name] ? [dict get $claims $name] : "no claim written for this task"}]
    set log "${prefix}_$name/logfile.txt"
    if {[catch {open $log} file]} {
        verdict 0 "$name: $claim, no result ($log missing)"
        continue
    }
    set text [read $file]
    close $file

    set status "no status"
    regexp {DONE \((\w+), rc=(\d+)\)} $text -> status
    # Time from the engine's start to the end, since a task's own clock also counts its wait for a job slot
    set seconds "?"
    if {[regexp {SBY (\d+):(\d+):(\d+) \[[^]]*\] engine_0: starting process} $text -> h m sec]
        && [regexp {SBY (\d+):(\d+):(\d+) \[[^]]*\] DONE} $text -> h2 m2 sec2]} {
        set start [expr {[scan $h %d] * 3600 + [scan $m %d] * 60 + [scan $sec %d]}]
        set end [expr {[scan $h2 %d] * 3600 + [scan $m2 %d] * 60 + [scan $sec2 %d]}]
        set seconds [expr {($end - $start + 86400) % 86400}]
    }
    set pass [expr {[dict exists $claims $name] && [regexp {DONE \(PASS, rc=0\)} $text]}]

    # A label that matches nothing would leave the task with no property, which passes trivially.
    set model "${prefix}_$name/model/design.il"
    if {[catch {open $model} file]} {
        set kept 0
    } else {
        set kept [expr {[string first "cell \$check \\properties.$name\n" [read $file]] >= 0}]
        close $file
    }
    if {!$kept} {
        verdict 0 "$name: $claim, property not found in the model $model"
        continue
    }

    if {$mode eq "prove"} {
        set result [expr {$pass ? "proved" : "not proved ($status)"}]
    } elseif {$pass && [regexp {reached cover statement \S+ at \S+ step (\d+)} $text -> step]} {
        set result "reached at step $step"
    } else {
        set result [expr {$pass ? "reached" : "not reached ($status)"}]
    }
    verdict $pass "$name: $claim, $result in $seconds s"
}

exit [expr {$misses > 0}]
