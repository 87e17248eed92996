# CLOCK GATES AND SRAM CLOCK PINS
source $::env(DCU_FLOW)/cts_prepare.tcl

# CLOCK GATES AT THEIR REGISTERS
# Placement can leave a clock gate at one end of the registers that it drives, some of which span 70 um of
# the north band, and the tree behind it then takes an extra level that sets the latest sink (T4: 356 ps).
# Each gate moves to the centre of its registers' box; the detailed placement after the trunk legalizes it.
set gates_moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setLocation $x $y
    incr gates_moved
}
utl::info FLW 91 "$gates_moved clock gates moved to the centre of their registers"

# CLOCK TRUNK
# clk enters at mid-height on the west edge. The trunk runs from the pin to the branch buffer in the western
# middle-tier channel at mid-height, and from there one branch buffer drives each tier: the north one in the
# north band, the middle one beside the branch point, the south one in the south band. Every sink of clk
# (register and clock-gate clock pins) moves to the branch of its tier. The middle tier holds the map banks'
# controllers in its channels and most of the crossbars' registers beside it, so the bands go to the north and
# south branches, which balances the three trees' loads. Every register and clock gate of a tag bank goes to
# its tier's branch wherever placement put it: the tag write-back path (compare_hit_entry to write_word,
# about 800 ps of cells) then shares the trunk and that branch by this rule. The trunk's cells are fixed, and
# the tree builder builds the leaves below each branch and below every clock gate, and keeps the trunk.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set port [$block findBTerm clk]
set port_net [$port getNet]

# Tier edges from the SRAMs
set north_tier [$core yMax]
set south_tier [$core yMin]
set middle_low [$core yMax]
set middle_high [$core yMin]
set channel_west [$core xMax]
set channel_east [$core xMin]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $centre_y + 50 * $unit} {
        set north_tier [expr {min($north_tier, [$box yMin])}]
    } elseif {[$box yMax] < $centre_y - 50 * $unit} {
        set south_tier [expr {max($south_tier, [$box yMax])}]
    } else {
        set middle_low [expr {min($middle_low, [$box yMin])}]
        set middle_high [expr {max($middle_high, [$box yMax])}]
    }
}
# The western channel of the middle tier lies between its first two columns.
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $middle_low && [$box yMax] <= $middle_high} { lappend columns [list [$box xMin] [$box xMax]] }
}
set columns [lsort -unique -integer -index 0 $columns]
set channel_west [lindex $columns 0 1]
set channel_east [lindex $columns 1 0]
set north_cut $middle_high
set south_cut $middle_low
utl::info FLW 80 [format "tiers: south up to %.2f, middle %.2f to %.2f, north from %.2f um; channel %.2f to %.2f um" \
    [expr {$south_tier / double($unit)}] [expr {$middle_low / double($unit)}] [expr {$middle_high / double($unit)}] \
    [expr {$north_tier / double($unit)}] [expr {$channel_west / double($unit)}] [expr {$channel_east / double($unit)}]]

proc dcu_trunk_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

set branch_x [expr {($channel_west + $channel_east) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set branch [dcu_trunk_buffer clk_trunk_branch BUFx24_ASAP7_75t_L $branch_x $centre_y]
set branches [dict create \
    north [dcu_trunk_buffer clk_branch_north BUFx24_ASAP7_75t_L $centre_x [expr {($north_tier + $middle_high) / 2}]] \
    middle [dcu_trunk_buffer clk_branch_middle BUFx24_ASAP7_75t_L $branch_x [expr {$centre_y + 3 * $unit}]] \
    south [dcu_trunk_buffer clk_branch_south BUFx24_ASAP7_75t_L $centre_x [expr {($south_tier + $middle_low) / 2}]]]

# Sinks to their branches
set moved [dict create north 0 middle 0 south 0]
foreach iterm [$port_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set tier [expr {$y > $north_cut ? "north" : ($y < $south_cut ? "south" : "middle")}]
    if {[regexp {^g_tag\\?\[([0-7])\\?\]\.} [[$iterm getInst] getName] -> bank]} {
        set tier [expr {$bank < 4 ? "north" : "south"}]
    }
    $iterm disconnect
    $iterm connect [[[dict get $branches $tier] findITerm Y] getNet]
    dict incr moved $tier
}
[$branch findITerm A] connect $port_net
dict for {tier inst} $branches { [$inst findITerm A] connect [[$branch findITerm Y] getNet] }
utl::info FLW 81 "clock branches: north [dict get $moved north], middle [dict get $moved middle], south [dict get $moved south] sinks"

detailed_placement
foreach name {clk_trunk_branch clk_branch_north clk_branch_middle clk_branch_south} {
    [$block findInst $name] setPlacementStatus FIRM
}

# TREES BELOW THE TRUNK
# Without a list of nets the tree builder replaces the trunk with a tree of its own from the port. With one,
# it keeps the trunk, but builds a tree behind a clock gate only if the gate's output is listed, and balances
# each tree against the delay that already stands below its sinks. So the trees behind the clock gates are
# built here first, and the flow's run then builds the branches' trees, balanced against them, and pclk's
# tree from its port as before.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} { lappend gated_nets [$output getName] }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

# The repairs after the tree treat only the last run's trees as clock cells and would move these to other
# flavours, so they are kept as built: LVT, like every clock buffer.
set kept 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
utl::info FLW 90 "$kept buffers of the gated trees kept as built"
set tree_nets [lmap tier {north middle south} { set name clk_branch_${tier}_out }]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
utl::info FLW 89 "trees behind [llength $gated_nets] clock gates built first, then below the three branches and pclk"
