lassign $argv netlist depth file_list build
set libs [lrange $argv 4 end]

# LIBRARIES
set_thread_count 8
read_liberty {*}$libs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFF*_R DFF*_SL DH*_R DH*_SL DL*_R DL*_SL ICG*_R ICG*_SL}

# DESIGN
# Registers keep their names and stay even where they are equal or constant from reset, so that sign-off's
# register matching against the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$build eq "units"} {
    set_keep_hierarchy {dcu_ingress* dcu_req_xbar* dcu_map_bank* dcu_tag_bank* dcu_rsp_xbar* dcu_release_seq* dcu_zero_engine* dcu_apb_regs*}
}
read_rtl -top dcu -parameter INGRESS_DEPTH=$depth {*}[split [string trim [read [open $file_list]]]]
read_sdc -read_dir /opt/signoff constraints/dcu_func.sdc

# SYNTHESIS
synthesize -effort medium -stages [file rootname $netlist].stages
report_results
if {$build eq "units"} {
    report_cell_usage
}
write_netlist $netlist
