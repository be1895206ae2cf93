# gatesyn tools/unit_area.tcl REPORT SDC RTL_FILES..
# Synthesis of the 800 MHz grade with every module kept, for the standard-cell
# area of each unit (scripts/unit_area.py compares two reports). Only the
# report is written; the flow's netlist comes from tools/synthesis.tcl.
lassign $argv report sdc
set rtl_files [lrange $argv 2 end]
set platform /opt/orfs/flow/platforms/asap7

set_thread_count 4

foreach vt {RVT LVT} {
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
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DLL* DHL* DFFL* DFFASR*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all

read_rtl -top duxbury_fec {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
synthesize
stat > $report
