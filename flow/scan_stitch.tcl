# SCAN CHAINS
# After global placement the scan flops are stitched by location: chains 0 to 6 share the clk flops and chain
# 7 takes the pclk flops. Each domain is walked in a serpentine of horizontal bands and cut into equal chains.
# The scan flops have only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set band [expr {10 * $unit}]

source $::env(DCU_FLOW)/scan_procs.tcl

# FLOPS BY CLOCK
set domains [dcu_scan_domains]
set first_stages [dcu_first_stages $domains]

# SERPENTINE ORDER
proc dcu_serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set chains {}
set ordered [dcu_serpentine [dict get $domains clk] $band]
set count [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $ordered [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
}
lappend chains [dcu_serpentine [dict get $domains pclk] $band]

# STITCHING
dcu_stitch $chains $first_stages

# Tie cells and buffers left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : [string match TIELO* [[$inst getMaster] getName]] ? "L" : "Y"}]]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        set removed 1
    }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate through one buffer a 20 um tile, placed at its loads' centre.
# Any buffers that placement had put on the net go first; the port's own buffer stays at the root, and the
# resizer buffers the trunk from it to the tile buffers.
set root [[$block findBTerm scan_en] getNet]
set port_loads [$root getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set loads {}
set old_buffers {}
set pending [list $root 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINVDC)} $master -> kind]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]
        } elseif {$inverted} {
            utl::error FLW 9 "[$inst getName] sees scan_en inverted"
        } else {
            lappend loads $iterm
        }
    }
}

set tile [expr {20 * $unit}]
set tiles [dict create]
foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $tile}]_[expr {$y / $tile}]" $iterm
}
dict for {key tile_loads} $tiles {
    set leaf [odb::dbNet_create $block "scan_en_tile_$key"]
    set sum_x 0
    set sum_y 0
    foreach iterm $tile_loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $leaf
    }
    set count [llength $tile_loads]
    dcu_new_buffer "scan_en_buffer_$key" $root $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
utl::info FLW 8 "scan_en: [llength $loads] loads under [dict size $tiles] tile buffers, [llength $old_buffers] earlier buffers removed"

# SUPPLIES OF THE NEW BUFFERS
# The scan_en and scan_out buffers made here have no supply connection until the flow's next global connect,
# which comes only at the tree, so the placed design would show them unpowered.
global_connect
