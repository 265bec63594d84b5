# Synthesis of the chip

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first for the units, then pads and memories
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Take wire loads from the technology and the cells' sizes
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# Bar pads, scan flops, latches, clock gates, three-state and delay cells from the logic.
# Every flop that remains has a scan twin, which layout swaps in.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none
set_layout_estimate -no_port_buffers

# Keep every register of the source under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# Read the sources
foreach define $::env(RTL_DEFINES) {
    read_rtl -define $define
}
read_rtl -top $::env(SYNTH_TOP) $::env(RTL_FILES)
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
link_design

# Keep the kit cells that the source places: pads, root clock gates, clock muxes and synchronizers
set placed [get_cells -filter "ref_name =~ sg13g2_*"]
puts "Keeping [llength $placed] placed kit cells"
set_dont_touch $placed

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
write_netlist $::env(SYNTH_NETLIST)
