# ============================================================================
# clock_prepare.tcl
# Clock wire estimate and SRAM gates off the tree
# ============================================================================

# The platform's clock wire estimate is a mix of the thin layers. The tree's
# upper levels run on M5, so its resistance is taken for the tree.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Every SRAM clock comes through a clock gate of its own. The tree builder
# would balance the SRAM pins against the flops, and the SRAMs are to be
# clocked earlier than that. The gates leave the tree here and are hung on
# an earlier level of it once it is built.
#
# The SRAM clock pin loads 25 fF, which an ICGx2 takes about 85 ps to drive
# at the SS corner. Those gates are made ICGx5, so that a tree net near the
# SRAM row is early enough for them.
set sram_gate ICGx5_ASAP7_75t_L
set ::sram_clock_gates {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getType] ne "BLOCK"} continue
    set net [[$instance findITerm clk] getNet]
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set gate [$pin getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "clock_prepare: [$instance getName] is clocked by [$gate getName], not by a clock gate"
        }
        [$gate findITerm CLK] disconnect
        $gate swapMaster [[ord::get_db] findMaster $sram_gate]
        lappend ::sram_clock_gates [$gate getName]
    }
}
if {[llength $::sram_clock_gates] != 9} {
    error "clock_prepare: [llength $::sram_clock_gates] SRAM clock gates, not 9"
}
puts "clock_prepare: [llength $::sram_clock_gates] SRAM clock gates taken off the tree"
