# ============================================================================
# metal_change.tcl -- read-clear WB_STALLS in spare gates
# ============================================================================

# The change of release 2.1 on the routed top of release 2.0. Gates and nets
# are found by query, and the script stops where the netlist does not have
# the expected shape. Only pins are rewired: no cell is added, removed,
# moved or resized.

read_db $::env(START_DB)

set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports

set changed_nets {}
set used_spares  {}
set change_log   {}

# ============================================================================
# Queries
# ============================================================================

# Names are matched without the escapes that the database keeps before
# brackets. The tie cells that synthesis named after a register are left out.
proc inst_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match TIE* [master_of $inst]]} {
            continue
        }
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal_change: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_change: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc net_of {inst pin} {
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "metal_change: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "metal_change: net [$net getName] has no driving cell"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [master_of $inst]]} {
        error "metal_change: [$inst getName] is [master_of $inst], expected $pattern"
    }
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [master_of $inst]]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The net at the head of a chain of buffers and delay cells
proc root_of {net} {
    set driver [driver_of $net]
    while {[is_buffer $driver]} {
        set net [net_of $driver A]
        set driver [driver_of $net]
    }
    return $net
}

# Nets of a buffer tree where a new load can join it. A net that feeds a
# delay cell is left out, since a load there would bypass a hold fix.
proc taps_of {root} {
    set taps {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set before_delay 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[string match HB* [master_of $inst]]} {
                set before_delay 1
            }
            if {[is_buffer $inst]} {
                lappend pending [net_of $inst Y]
            }
        }
        if {!$before_delay} {
            lappend taps $net
        }
    }
    return $taps
}

# The highest routing layer of a net's wiring, 0 for an unrouted net
proc top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set level 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            set level [expr {max($level, [[$shape getTechLayer] getRoutingLevel])}]
        }
    }
    return $level
}

proc same_signal {first second} {
    return [expr {[[root_of $first] getName] eq [[root_of $second] getName]}]
}

proc expect_signal {inst pin net what} {
    if {![same_signal [net_of $inst $pin] $net]} {
        error "metal_change: [$inst getName]/$pin is not $what"
    }
}

proc expect_inverse {inst pin net what} {
    set inverter [driver_of [net_of $inst $pin]]
    if {![string match INVx* [master_of $inverter]] || ![same_signal [net_of $inverter A] $net]} {
        error "metal_change: [$inst getName]/$pin is not the inverse of $what"
    }
}

# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------

proc point_of {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# The nearest pin of a net to a point, leaving out spare cells
proc nearest_pin {net point} {
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} {
            continue
        }
        set span [distance [point_of $iterm] $point]
        if {$best eq "" || $span < $best_distance} {
            set best $iterm
            set best_distance $span
        }
    }
    return [list $best $best_distance]
}

# The tap of a buffer tree nearest to a point. A changed net is routed again
# on M2 to M4 alone, so a tap whose wiring rises above M4 comes last: its
# upper wires would be lost. TOP_METAL_LEVEL lowers the limit for the
# stage's reject case.
set top_metal_level [expr {[info exists ::env(TOP_METAL_LEVEL)] ? $::env(TOP_METAL_LEVEL) : 4}]

proc nearest_tap {net point} {
    set best ""
    set best_cost 0
    foreach tap [taps_of [root_of $net]] {
        set cost [lindex [nearest_pin $tap $point] 1]
        if {[top_level $tap] > $::top_metal_level} {
            set cost [expr {$cost + 1e9}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

proc um {value} {
    return [expr {$value / double($::units)}]
}

# ============================================================================
# Spares
# ============================================================================

# A spare gate is free while its output drives nothing.
proc free_spares {kind} {
    set free {}
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_\\d+_${kind}(_\\d+)?\$" [$inst getName]]} {
            continue
        }
        if {[lsearch -exact $::used_spares [$inst getName]] >= 0} {
            continue
        }
        set output [pin_of $inst Y]
        if {[$output getNet] ne "NULL" && [llength [loads_of [$output getNet]]] > 0} {
            continue
        }
        lappend free $inst
    }
    return $free
}

# The free spare of a kind with the least summed distance to the pins it
# will connect: the loads it drives, and the nearest pin of each input net
proc nearest_spare {kind input_nets load_pins} {
    set best ""
    set best_cost 0
    foreach inst [free_spares $kind] {
        set point [inst_point $inst]
        set cost 0
        foreach net $input_nets {
            set cost [expr {$cost + [lindex [nearest_pin $net $point] 1]}]
        }
        foreach iterm $load_pins {
            set cost [expr {$cost + [distance [point_of $iterm] $point]}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "metal_change: no free spare $kind"
    }
    return $best
}

proc note_net {net} {
    if {[lsearch -exact $::changed_nets [$net getName]] < 0} {
        lappend ::changed_nets [$net getName]
    }
}

# Spare gates, tie cells and tie nets are dont_touch, so that repair leaves
# them alone. The mark is lifted for the edit and then set again.
proc rewire {inst pin net} {
    set iterm [pin_of $inst $pin]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        note_net $old
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    lappend ::change_log [format "%-34s %-4s %-28s -> %s" [$inst getName] $pin \
        [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# Takes the nearest free spare of a kind, connects its inputs, and drives a
# new net from its output to the given load pins. Inputs left out of the
# list stay on the module's tie net.
proc use_spare {kind inputs net_name load_pins} {
    set input_nets {}
    foreach {pin net} $inputs {
        lappend input_nets $net
    }
    set spare [nearest_spare $kind $input_nets $load_pins]
    lappend ::used_spares [$spare getName]

    foreach {pin net} $inputs {
        rewire $spare $pin $net
    }
    set output [odb::dbNet_create $::block $net_name]
    rewire $spare Y $output
    foreach iterm $load_pins {
        rewire [$iterm getInst] [[$iterm getMTerm] getName] $output
    }
    return $spare
}

# ============================================================================
# WB_STALLS: a read clears it, and the clearing cycle's stall counts
# ============================================================================

# Bit 0 of the counter has next = keep ? (stall ? ~count : count) : 0, where
# keep = ~rst & ~(write & address 7). keep is the OA21 (A1 | A2) & B with
# A1 = ~write = ~serve | ~we, A2 = ~(address 7) and B = ~rst.
set count_0     [inst_named {u_regs_core.stall_count\[0\]*}]
set count_gate  [driver_of [net_of $count_0 D]]
expect_master $count_gate AO32x1_*
set count_d     [net_of $count_0 D]

set keep        [root_of [net_of $count_gate A2]]
set keep_gate   [driver_of $keep]
expect_master $keep_gate OA21x*

set write_gate  [driver_of [net_of $keep_gate A1]]
expect_master $write_gate OR2x*
set not_we      [net_of [inst_named {u_regs_port.req_we*}] QN]
if {[same_signal [net_of $write_gate A] $not_we]} {
    set not_serve [net_of $write_gate B]
} elseif {[same_signal [net_of $write_gate B] $not_we]} {
    set not_serve [net_of $write_gate A]
} else {
    error "metal_change: [$write_gate getName] does not take ~req_we"
}

set not_rst     [net_of $keep_gate B]
set rst_inverter [driver_of $not_rst]
expect_master $rst_inverter INVx*
if {![same_signal [net_of $rst_inverter A] [net_of [inst_named {u_core_reset.u_sync.stable*}] QN]]} {
    error "metal_change: [$keep_gate getName]/B is not the core reset's inverse"
}

set hold_gate   [driver_of [net_of $count_gate B2]]
expect_master $hold_gate AND2x*
set not_stall   [net_of [inst_named {u_wb_buffer.wb_stall*}] QN]
expect_signal $hold_gate A $not_stall "~wb_stall"
expect_signal $hold_gate B $keep "keep"

# A read clears as a write does: keep loses ~we and becomes ~rst & ~(serve &
# address 7).
rewire $keep_gate A1 [nearest_tap $not_serve [point_of [pin_of $keep_gate A1]]]

# In the clearing cycle, bit 0 takes the stall: next |= stall & ~keep & ~rst.
set count_load [pin_of $count_0 D]
set first_or   [use_spare ao22 [list A1 $count_d B2 [nearest_tap $not_rst [point_of $count_load]]] \
                    metal_stall_count_0 [list $count_load]]
set first_pin  [pin_of $first_or B1]
use_spare nor2 [list A [nearest_tap $not_stall [point_of $first_pin]] B [nearest_tap $keep [point_of $first_pin]]] \
    metal_stall_first [list $first_pin]

# ============================================================================
# ID: revision 3
# ============================================================================

# Bit 16 of the read data register has next = serve ? read : held. Revision
# 3 sets it on a read of address 0: next |= serve & ~we & address 0. The
# term joins at the register's D, so that the read term's net, which rises to
# M5, keeps its wiring.
set data_16     [inst_named {u_regs_core.ack_rdata\[16\]*}]
set data_gate   [driver_of [net_of $data_16 D]]
expect_master $data_gate AO32x1_*
expect_inverse $data_gate B1 [net_of $data_16 QN] "ack_rdata\[16\]"


# The address decode is found by its function over the five address flops.
proc address_nets {} {
    set values {}
    for {set bit 0} {$bit < 5} {incr bit} {
        set flop [inst_named "u_regs_port.req_addr\\\[$bit\\\]*"]
        lappend values [[net_of $flop QN] getName] $bit
    }
    return $values
}

proc decode_value {net address} {
    global address_bits
    set name [$net getName]
    if {[info exists address_bits($name)]} {
        return [expr {(($address >> $address_bits($name)) & 1) ^ 1}]
    }
    if {[catch {driver_of $net} driver]} {
        return ""
    }
    set master [master_of $driver]
    if {![regexp {^(INV|BUF|HB|AND|NAND|OR|NOR)(\d?)x} $master -> function width]} {
        return ""
    }
    set values {}
    foreach pin {A B C D} {
        set iterm [$driver findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set value [decode_value [$iterm getNet] $address]
        if {$value eq ""} {
            return ""
        }
        lappend values $value
    }
    switch $function {
        INV  { return [expr {1 - [lindex $values 0]}] }
        BUF  - HB { return [lindex $values 0] }
        AND  { return [expr {[lsearch $values 0] < 0}] }
        NAND { return [expr {[lsearch $values 0] >= 0}] }
        OR   { return [expr {[lsearch $values 1] >= 0}] }
        NOR  { return [expr {[lsearch $values 1] < 0}] }
    }
}

array set address_bits [address_nets]

# Candidates are the gates up to four levels after the address flops.
set candidates {}
set level [array names address_bits]
for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach name $level {
        foreach iterm [loads_of [$block findNet $name]] {
            set gate [$iterm getInst]
            if {![regexp {^(INV|BUF|HB|AND|NAND|OR|NOR)\d?x} [master_of $gate]]} {
                continue
            }
            set output [[pin_of $gate Y] getNet]
            if {$output ne "NULL" && [lsearch -exact $candidates [$output getName]] < 0} {
                lappend candidates [$output getName]
                lappend next [$output getName]
            }
        }
    }
    set level $next
}

set address_0 ""
foreach name $candidates {
    set net [$block findNet $name]
    set match 1
    for {set address 0} {$address < 32 && $match} {incr address} {
        set value [decode_value $net $address]
        if {$value eq "" || $value != ($address == 0)} {
            set match 0
        }
    }
    if {$match} {
        set address_0 $net
        break
    }
}
if {$address_0 eq ""} {
    error "metal_change: no net decodes register address 0"
}

set data_load [pin_of $data_16 D]
set id_or     [use_spare ao22 [list A1 [net_of $data_16 D]] metal_read_data_16 [list $data_load]]
set id_pin    [pin_of $id_or B1]
set id_read   [use_spare nor2 [list B [nearest_tap $not_serve [point_of $id_pin]]] metal_read_id [list $id_pin]]
set read_pin  [pin_of $id_read A]
use_spare nand2 [list A $address_0 B [nearest_tap $not_we [point_of $read_pin]]] metal_read_id_n [list $read_pin]

# ============================================================================
# IDCODE: version 3
# ============================================================================

# dr_shift[29] loads 1 on Capture-DR under IDCODE through an AO32 of
# (capture | shift), IDCODE and (dr_shift[30] | ~shift). Bit 28 loaded 0 and
# takes the same form with dr_shift[29], so that it loads 1.
set shift_28    [inst_named {u_tap.dr_shift\[28\]*}]
set shift_29    [inst_named {u_tap.dr_shift\[29\]*}]
set shift_30    [inst_named {u_tap.dr_shift\[30\]*}]
set gate_28     [driver_of [net_of $shift_28 D]]
set gate_29     [driver_of [net_of $shift_29 D]]
expect_master $gate_28 AO32x1_*
expect_master $gate_29 AO32x1_*
expect_signal $gate_28 A1 [net_of $gate_29 A2] "the IDCODE select"
expect_inverse $gate_28 A3 [net_of $shift_29 QN] "dr_shift\[29\]"

set select_29   [driver_of [net_of $gate_29 A3]]
expect_master $select_29 OR2x*
expect_inverse $select_29 A [net_of $shift_30 QN] "dr_shift\[30\]"
set shift_state [driver_of [net_of $select_29 B]]
expect_master $shift_state INVx*

rewire $gate_28 A2 [net_of $gate_29 A1]
set select_pin [pin_of $gate_28 A3]
use_spare nand2 [list A [net_of $shift_29 QN] B [net_of $shift_state A]] metal_idcode_28 [list $select_pin]

# ============================================================================
# Gates left without loads
# ============================================================================

# A gate whose output the change leaves unloaded stays in place, with its
# inputs on the tie net of the nearest spare module.
proc nearest_tie {inst value} {
    set point [inst_point $inst]
    set best ""
    set best_distance 0
    foreach tie [$::block getInsts] {
        if {![regexp "^spare_\\d+_tie[string range $value 0 1]\$" [$tie getName]]} {
            continue
        }
        set span [distance [inst_point $tie] $point]
        if {$best eq "" || $span < $best_distance} {
            set best $tie
            set best_distance $span
        }
    }
    return [[pin_of $best [expr {$value eq "high" ? "H" : "L"}]] getNet]
}

set disconnected {}
set pending $changed_nets
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {[llength [loads_of $net]] > 0 || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    if {[catch {driver_of $net} gate] || [string match spare_* [$gate getName]] || [$gate isBlock]} {
        continue
    }
    if {[regexp {DFF|SDF|DLL} [master_of $gate]]} {
        continue
    }
    lappend disconnected [$gate getName]
    set value [expr {[regexp {^(NAND|AOI|AO|AND)} [master_of $gate]] ? "high" : "low"}]
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set old [$iterm getNet]
        rewire $gate [[$iterm getMTerm] getName] [nearest_tie $gate $value]
        lappend pending [$old getName]
    }
}

# ============================================================================
# Wires of the changed nets
# ============================================================================

# Every changed net loses its wiring, which reached pins it no longer has or
# missed the new ones. The route stage routes them again.
set too_high {}
foreach name $changed_nets {
    set net [$block findNet $name]
    set old_level($name) [top_level $net]
    if {$old_level($name) > $top_metal_level} {
        lappend too_high "$name (M$old_level($name))"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Routed again on M2 to M4, such a net would lose its upper wires and change
# a mask that the change keeps.
if {[llength $too_high] > 0} {
    error "metal_change: changed nets whose wiring rises above M$top_metal_level: [join $too_high {, }]"
}

# ============================================================================
# Report
# ============================================================================

set report [open $reports/7_1_change.rpt w]
puts $report "Spare gates used"
puts $report [format "  %-18s %-6s %-10s %16s %12s" instance kind module location "farthest pin"]
foreach name $used_spares {
    set spare [$block findInst $name]
    regexp {^(spare_\d+)_([a-z0-9]+?)(_\d+)?$} $name -> module kind
    set point [inst_point $spare]
    set farthest 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [string match spare_* [$net getName]]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [loads_of $net] {
                set farthest [expr {max($farthest, [distance [point_of $load] $point])}]
            }
        } else {
            set farthest [expr {max($farthest, [lindex [nearest_pin $net $point] 1])}]
        }
    }
    puts $report [format "  %-18s %-6s %-10s (%6.2f, %6.2f) %9.2f um" $name $kind $module \
        [um [lindex $point 0]] [um [lindex $point 1]] [um $farthest]]
}
puts $report ""
puts $report "Pins rewired"
foreach line $change_log {
    puts $report "  $line"
}
puts $report ""
puts $report "Gates left without loads: [expr {[llength $disconnected] ? [join $disconnected {, }] : {none}}]"
puts $report ""
puts $report "Changed nets: [llength $changed_nets] (the highest layer of each one's old wiring)"
foreach name [lsort $changed_nets] {
    puts $report [format "  %-28s %s" $name [expr {$old_level($name) ? "M$old_level($name)" : "new"}]]
}
close $report

set list [open $reports/7_1_changed_nets.txt w]
puts $list [join [lsort $changed_nets] "\n"]
close $list

set list [open $reports/7_1_spares_used.txt w]
puts $list [join $used_spares "\n"]
close $list

puts "metal_change: [llength $used_spares] spare gates, [llength $change_log] pins, [llength $changed_nets] nets changed"

write_db  $::env(BUILD_DIR)/7_1_change.odb
write_def $::env(BUILD_DIR)/7_1_change.def
