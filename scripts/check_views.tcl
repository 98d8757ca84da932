# ----------------------------------------------------------------------
# check_views.tcl    Kit views of one corner for the checks
# ----------------------------------------------------------------------

# Technology, both Vt flavours and the SRAM at one corner (SS or FF).
# The partition is read as its netlist, so only its LEF may follow.
proc read_views {corner {block_lefs {}}} {
    set lef_dir $::env(PLATFORM_DIR)/lef
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $lef_dir/fakeregfile_128x64.lef
    foreach lef $block_lefs {
        read_lef $lef
    }

    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeregfile_128x64.lib
}
