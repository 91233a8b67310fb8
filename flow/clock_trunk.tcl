# ============================================================================
# clock_trunk.tcl
# Buffers of the core clock's trunk, above the clock gates, in a routed DEF
# ============================================================================

# The trunk runs from the core_clk port through buffers and inverters to the
# first clock gates and to the registers that no gate drives. It toggles in
# every cycle, whatever the load, so it sets most of the idle power. The
# report counts its buffers by level and by cell, the gates that it reaches,
# and the buffers that drive one load alone.

set lef_dir $env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $lef_dir/fakeram_256x64.lef
read_def $env(TRUNK_DEF)
set block [ord::get_db_block]

proc is_buffer {master} { regexp {^(BUF|INV|HB)} $master }

set port [$block findBTerm core_clk]
if {$port eq "NULL"} { error "clock_trunk: no core_clk port" }
set front [list [list [$port getNet] 0]]
set buffers 0
set single  0
set gates   0
set sinks   0
array set by_level {}
array set by_cell  {}
while {[llength $front]} {
    lassign [lindex $front 0] net level
    set front [lrange $front 1 end]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set instance [$pin getInst]
        set master   [[$instance getMaster] getName]
        if {[is_buffer $master]} {
            incr buffers
            incr by_level($level)
            incr by_cell($master)
            foreach out [$instance getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set loads 0
                foreach load [[$out getNet] getITerms] { if {[$load isInputSignal]} { incr loads } }
                if {$loads == 1} { incr single }
                lappend front [list [$out getNet] [expr {$level + 1}]]
            }
        } elseif {[string match ICG* $master]} {
            incr gates
        } else {
            incr sinks
        }
    }
}
if {!$buffers} { error "clock_trunk: no buffer on the core clock's trunk" }

set report [open $env(TRUNK_REPORT) w]
puts $report "trunk buffers              $buffers"
puts $report "buffers with one load      $single"
puts $report "clock gates on the trunk   $gates"
puts $report "other sinks on the trunk   $sinks"
foreach level [lsort -integer [array names by_level]] { puts $report "level $level                    $by_level($level)" }
foreach master [lsort [array names by_cell]] { puts $report [format "%-26s %d" $master $by_cell($master)] }
close $report
exit
