# ----------------------------------------------------------------------
# synth.tcl    Synthesis of one level at the slow corner
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sdc_file   $::env(SYNTH_SDC)
set rtl_files  $::env(SYNTH_RTL)
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]
set defines    [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# LVT comes first, so it sets the units and gives the flops and clock
# buffers. The SRAM's own view comes last because it is in ns and pF.
foreach vt {LVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $block_libs {
    read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Flops without a scan twin, the scan flops themselves (the flow swaps
# them in after the floorplan), latches, and the platform's weak sizes.
# The asynchronous-reset flop stays for the synchronizers.
set_dont_use {
    DFFHQx4_ASAP7_75t_*  DFFLQx4_ASAP7_75t_*  DFFLQNx*_ASAP7_75t_*
    SDF*_ASAP7_75t_*     DHLx*_ASAP7_75t_*    DLLx*_ASAP7_75t_*
    ICG*_ASAP7_75t_*     *x1p*_ASAP7_75t_*    *xp*_ASAP7_75t_*
}

# For a metal-only ECO the changed cones are mapped onto the spare
# cells' masters alone.
if {[info exists ::env(SYNTH_ONLY_CELLS)] && $::env(SYNTH_ONLY_CELLS) ne ""} {
    set_dont_use -quiet *
    unset_dont_use $::env(SYNTH_ONLY_CELLS)
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Registers keep their names and polarity, so that the equivalence check
# pairs them and the scan swap finds a QN flop for each.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A derivative sets its sizes by defines, such as the buffer depth
foreach define $defines {
    read_rtl -define $define
}
read_rtl -top $top {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

# The estimate of the layout came out about 6 ps optimistic on long
# carry chains after placement, so synthesis keeps 40 ps more setup
# margin than the constraints.
set_clock_uncertainty -setup 72 [all_clocks]

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results                > $out_dir/synth.results.rpt
report_cell_usage -flat       > $out_dir/synth.cells.rpt
report_checks -path_count 20  > $out_dir/synth.paths.rpt
write_netlist $out_dir/synth.v
