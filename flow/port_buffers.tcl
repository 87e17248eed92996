# PORT BUFFERS
# Every signal port in use meets a buffer that serves it alone. The repairs take some of them away (logic
# rebuilt around media0_req_ready), and the scan stitch wires scan_in[7] straight to its flop, so the missing
# ones go in again here, and all of them are kept from the repairs that follow.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set added 0
set kept 0

proc dcu_port_buffer {iterm} {
    set inst [$iterm getInst]
    return [expr {[string match BUF* [[$inst getMaster] getName]] ? $inst : ""}]
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set buffer ""
    if {[llength $iterms] == 1} { set buffer [dcu_port_buffer [lindex $iterms 0]] }
    if {$buffer eq ""} {
        # Beside the pin, inside the core
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $unit) / double($unit)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $unit) / double($unit)}]
        if {[$bterm getIoType] eq "INPUT"} {
            set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
                -buffer_name port_buffer -net_name port_buffer]
        } else {
            set buffer [insert_buffer -net [$net getName] -load_pins [get_ports [$bterm getName]] -buffer_cell BUFx2_ASAP7_75t_L \
                -location [list $x $y] -buffer_name port_buffer -net_name port_buffer]
        }
        set buffer [$block findInst [get_full_name $buffer]]
        utl::info FLW 26 "[$bterm getName]: buffer [$buffer getName] put in again"
        incr added
    }
    set_dont_touch [get_cells [$buffer getName]]
    incr kept
}
utl::info FLW 27 "$added port buffers put in again, $kept kept from the repairs"
