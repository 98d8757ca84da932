# ----------------------------------------------------------------------
# scan_swap.tcl    Plain flops to scan flops, by database edit
# ----------------------------------------------------------------------

# The placer's own scan replacement crashes on this kit, and the scan
# flops have a different pin set, so each flop is rebuilt: a scan twin is
# made beside it, takes its nets and its name, and scan_en drives its
# SE. SI stays open until the chains are stitched by location. The
# asynchronous-reset flops of the synchronizers have no twin and stay.

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach flop [$block getInsts] {
    set twin [scan_twin [[$flop getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name    [$flop getName]
    set replica [odb::dbInst_create $block [[ord::get_db] findMaster $twin] scan_swap_$swapped]
    foreach pin {CLK D QN} {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$replica findITerm $pin] connect $net
        }
    }
    [$replica findITerm SE] connect $scan_enable
    odb::dbInst_destroy $flop
    $replica rename $name
    incr swapped
}
puts "scan swap: $swapped flops"
