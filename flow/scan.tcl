# ----------------------------------------------------------------------
# scan.tcl
# Swap flops for scan flops and connect scan enable
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]

# The phase counter makes the shift clocks from the test clock, so its
# flops stay plain and out of every chain.
set test_clock_net {}
if {[$block findBTerm test_clk] ne "NULL"} {
    set test_clock_net [[$block findBTerm test_clk] getNet]
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# SDFH keeps D, CLK and QN of DFFHQN and adds SE and SI. The two masters
# differ in pins, so each flop is rebuilt under its own name and fence.
# Chains are stitched after placement, so until then each SI is tied to
# its own flop's QN, which adds no cell and no long net.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> drive flavor]} continue
    if {$test_clock_net ne "" && [[$inst findITerm CLK] getNet] eq $test_clock_net} {
        incr kept
        continue
    }
    set inst_name [$inst getName]
    set group     [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$drive$flavor] $inst_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH, $kept left plain on the test clock"

global_connect
save_stage scan
