# ============================================================================
# clock_finish.tcl
# SRAM clocks on the tree, port budgets and repair
# ============================================================================

set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_finish: no core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# The SRAM clock pin behind a gate
proc sram_pin {gate} {
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$pin getInst] getMaster] getType] eq "BLOCK"} {
            return [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
        }
    }
    error "clock_finish: [$gate getName] clocks no SRAM"
}

# Mean arrival at the flops of core_clk, from every 20th clock pin
proc flop_arrival {scene} {
    set total 0.0
    set count 0
    set index 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {[incr index] % 20} continue
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set total [expr {$total + [clock_arrival $pin $scene]}]
        incr count
    }
    return [expr {$total / $count}]
}

# ----------------------------------------------------------------------------
# SRAM clock gates on an earlier level of the tree
# ----------------------------------------------------------------------------

# Each SRAM is to be clocked 50 ps before the flops at the SS corner, so that
# the hold of its inputs closes without buffers and its read path gains the
# same. Its gate goes on the tree net whose arrival, plus the gate's own
# delay, comes nearest that time, with 0.2 ps charged for each micron of wire
# to the net's driver.
set sram_lead  50.0
set wire_price 0.2

estimate_parasitics -placement
set flops_slow [flop_arrival slow]
set target     [expr {$flops_slow - $sram_lead}]

# Tree nets behind the tree's buffers, up to the flops and clock gates. The
# trunk from the port to the first buffers is left out, since a load on it
# moves every arrival of the tree.
set tree_nets {}
set front [list [[$block findBTerm core_clk] getNet]]
set level 0
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {$level >= 2} { lappend tree_nets $net }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set instance [$pin getInst]
            if {![string match BUF* [[$instance getMaster] getName]]} continue
            foreach out [$instance getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
        }
    }
    set front $next
    incr level
}

# Driver place and arrival of each tree net
set drivers {}
set driver_time {}
foreach net $tree_nets {
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        lassign [$pin getAvgXY] found x y
        set time [clock_arrival [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slow]
        lappend drivers [list $net [microns $x] [microns $y] $time]
        dict set driver_time $net $time
    }
}
puts [format "clock_finish: %d tree nets, flops at %.1f ps, SRAM target %.1f ps" \
    [llength $drivers] $flops_slow $target]

# The cheapest tree net for a gate at (x, y) that needs the clock at wanted
proc cheapest_net {drivers x y wanted price} {
    set best {}
    set best_cost inf
    foreach entry $drivers {
        lassign $entry net driver_x driver_y time
        set cost [expr {abs($time - $wanted) + $price * (abs($driver_x - $x) + abs($driver_y - $y))}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# The first choice takes 35 ps for the gate and its wires, a second one the
# delay that the first showed. The better of the two stays.
foreach name $::sram_clock_gates {
    set gate  [$block findInst $name]
    set clock [$gate findITerm CLK]
    set sram  [sram_pin $gate]
    lassign [$clock getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set delay 35.0
    set best  {}
    foreach round {1 2} {
        set net [cheapest_net $drivers $x $y [expr {$target - $delay}] $wire_price]
        if {[llength $best] && $net eq [lindex $best 1]} break
        if {[$clock getNet] ne "NULL"} { $clock disconnect }
        $clock connect $net
        estimate_parasitics -placement
        set at_sram [clock_arrival $sram slow]
        set delay [expr {$at_sram - [dict get $driver_time $net]}]
        set miss  [expr {abs($at_sram - $target)}]
        if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $net $at_sram] }
    }
    lassign $best miss net at_sram
    if {[$clock getNet] ne $net} {
        $clock disconnect
        $clock connect $net
    }
    puts [format "clock_finish: %s on %s, SRAM clock at %.1f ps, %.1f ps before the flops" \
        $name [$net getName] $at_sram [expr {$flops_slow - $at_sram}]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Stream input registers ahead of the mean arrival
# ----------------------------------------------------------------------------

# Stream inputs are timed from the mean clock arrival at the flops, with a
# minimum input delay of 0. A register behind a late branch of the tree then
# needs a chain of hold buffers on each input. Each clock gate of which at
# least nine registers in ten capture a stream input is hung where those
# registers come 20 ps before the mean at the SS corner.
set input_lead 20.0
set stream_inputs {s_pixel_tdata* s_pixel_tvalid s_pixel_tlast s_pixel_tuser m_spot_tready m_dense_tready}

# Registers that capture a stream input directly or through buffers
set capturing {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} continue
    set wanted 0
    foreach pattern $stream_inputs {
        if {[string match $pattern [$port getName]]} { set wanted 1 }
    }
    if {!$wanted} continue
    set front [list [$port getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set instance [$pin getInst]
                if {[regexp {^(BUF|HB|INV)} [[$instance getMaster] getName]]} {
                    lappend next [[$instance findITerm Y] getNet]
                } elseif {[$instance findITerm CLK] ne "NULL"} {
                    dict set capturing [$instance getName] 1
                }
            }
        }
        set front $next
    }
}

# Registers below a gate, through the tree's buffers and inverters
proc gate_registers {gate} {
    set registers {}
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set instance [$pin getInst]
                if {[regexp {^(BUF|INV)} [[$instance getMaster] getName]]} {
                    lappend next [[$instance findITerm Y] getNet]
                } else {
                    lappend registers $instance
                }
            }
        }
        set front $next
    }
    return $registers
}

proc mean_arrival {registers scene} {
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [clock_arrival [get_pins "[$register getName]/CLK"] $scene]}]
    }
    return [expr {$total / [llength $registers]}]
}

# The gate above a register, through the tree's buffers and inverters
proc register_gate {register} {
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![regexp {^(BUF|INV)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set input_gates {}
foreach name [lsort [dict keys $capturing]] {
    set gate [register_gate [$block findInst $name]]
    if {$gate ne "" && $gate ni $input_gates} { lappend input_gates $gate }
}

set input_target [expr {$flops_slow - $input_lead}]
foreach gate $input_gates {
    set registers [gate_registers $gate]
    set others 0
    foreach register $registers {
        if {![dict exists $capturing [$register getName]]} { incr others }
    }
    if {$others * 10 > [llength $registers]} continue
    set clock [$gate findITerm CLK]
    lassign [$clock getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set start [mean_arrival $registers slow]
    set delay [expr {$start - [clock_arrival [get_pins "[$gate getName]/CLK"] slow]}]
    set best  [list [expr {abs($start - $input_target)}] [$clock getNet] $start]
    foreach round {1 2} {
        set net [cheapest_net $drivers $x $y [expr {$input_target - $delay}] $wire_price]
        if {$net eq [lindex $best 1]} break
        $clock disconnect
        $clock connect $net
        estimate_parasitics -placement
        set at_registers [mean_arrival $registers slow]
        set delay [expr {$at_registers - [dict get $driver_time $net]}]
        set miss  [expr {abs($at_registers - $input_target)}]
        if {$miss < [lindex $best 0]} { set best [list $miss $net $at_registers] }
    }
    lassign $best miss net at_registers
    if {[$clock getNet] ne $net} {
        $clock disconnect
        $clock connect $net
    }
    puts [format "clock_finish: %s with %d stream input registers on %s, at %.1f ps (%.1f ps before)" \
        [$gate getName] [llength $registers] [$net getName] $at_registers $start]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gate-feeding buffers below their gates
# ----------------------------------------------------------------------------

# The tree builder balances each gate's subtree against the rest by buffers
# on the gate's own branch above the gate, where they toggle in every cycle
# although only the gate's registers need them. A chain of buffers that feeds
# one gate and nothing else is moved below the gate: the gate takes the
# chain's input net, and the chain drives the gate's registers from the
# gate's output. The arrival at the registers stays about the same, the
# gate's enable is captured earlier by the chain's delay, which the repair
# below takes up, and an idle gate stops the chain. The SRAM gates and the
# stream input gates keep the places found for them above.
set placed_gates $::sram_clock_gates
foreach gate $input_gates { lappend placed_gates [$gate getName] }
proc single_load {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { lappend loads $pin }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return {} }
    return [lindex $loads 0]
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return {}
}

set moved_gates   0
set moved_buffers 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] in $placed_gates} continue
    set clock [$gate findITerm CLK]
    set net   [$clock getNet]
    if {$net eq "NULL" || [single_load $net] eq ""} continue
    # Chain from the gate upwards while each buffer drives only the next
    set chain {}
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} break
        if {[single_load $net] eq ""} break
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    if {![llength $chain]} continue
    set top    [lindex $chain 0]
    set bottom [lindex $chain end]
    set feed   [[$top findITerm A] getNet]
    set fed    [$clock getNet]
    set gated  [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set middle [odb::dbNet_create $block "[$gate getName]_gated_feed"]
    $middle setSigType CLOCK
    $clock disconnect
    $clock connect $feed
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $middle
    [$top findITerm A] disconnect
    [$top findITerm A] connect $middle
    [$bottom findITerm Y] disconnect
    [$bottom findITerm Y] connect $gated
    odb::dbNet_destroy $fed
    incr moved_gates
    incr moved_buffers [llength $chain]
}
puts "clock_finish: $moved_buffers buffers of $moved_gates gates moved below their gates"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan order along the tree
# ----------------------------------------------------------------------------

# A shift link between two leaves of the tree loses the pessimism credit of
# their unshared clock path and mostly needs hold buffers. The chains are
# reordered along the tree now that it is built.
source [file join [file dirname [info script]] scan_reorder.tcl]

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

# The repair rebuilt the logic behind one input port into a gate on the port
# itself, leaving it without the buffer that sign-off asks for. The cells on
# every port net other than the clocks are kept as they are.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} continue
    foreach pin [$net getITerms] { [$pin getInst] setDoNotTouch 1 }
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock lead after repair
# ----------------------------------------------------------------------------

foreach scene {slow fast} {
    set flops [flop_arrival $scene]
    foreach name $::sram_clock_gates {
        set at_sram [clock_arrival [sram_pin [$block findInst $name]] $scene]
        puts [format "clock_finish: %s %s SRAM clock %.1f ps before the flops" \
            $scene $name [expr {$flops - $at_sram}]]
    }
}
