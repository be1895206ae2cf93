# gatesyn tools/synthesis.tcl NETLIST STAGES REPORTS SDC RTL_FILES..
lassign $argv netlist stages reports sdc
set rtl_files [lrange $argv 4 end]
set platform /opt/orfs/flow/platforms/asap7

set_thread_count 4

# the grade's threshold voltages
source flow/grade_$::env(GRADE).tcl

# libraries, slow corner
foreach vt $synthesis_vts {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $synthesis_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin, and scan flops, clock gates and latches go in only
# where the design or the scan step places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DLL* DHL* DFFL* DFFASR*}

# registers stay as written, so that scan and the reset check follow the text
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top duxbury_fec {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

file mkdir $reports
# effort high only where the layout came out smaller with it: the 1.0 GHz
# grade (-80 um2 routed), not the 800 MHz grade (+1 um2 routed)
set effort [dict get {800 medium 1g high} $::env(GRADE)]
synthesize -effort $effort -stages $stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
