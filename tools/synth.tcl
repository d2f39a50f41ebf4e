lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set top line_monitor
if {[info exists ::env(SYNTH_TOP)]} {
    set top $::env(SYNTH_TOP)
}

set_thread_count $::env(SYNTH_THREADS)

# slow corner, RVT and LVT unless SYNTH_VTS names others, macros last for the time unit
set vts {RVT LVT}
if {[info exists ::env(SYNTH_VTS)]} {
    set vts $::env(SYNTH_VTS)
}
foreach vt $vts {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {"SLVT" in $vts} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef

# cells
# every flop must have a scan twin: DFFHQN swaps to SDFH in the layout, so the Q-output,
# falling-edge and latch cells stay out; DFFASRHQN serves the listed asynchronously reset flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# units kept in place for the count by unit, names written flat
set_keep_hierarchy -in_place {capture histogram_engine readout fit core_regs ahb_slave}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# figures of the layout estimate, as name and value pairs, where SYNTH_FIGURES gives them
if {[info exists ::env(SYNTH_FIGURES)]} {
    set_layout_estimate -figures $::env(SYNTH_FIGURES)
}

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# medium effort unless SYNTH_EFFORT names another
set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} {
    set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
