# ============================================================================
# scan_link_rejects.tcl -- lane chain trace on damaged links
# ============================================================================

source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow lane_chains.tcl]

read_db $::env(LANE_DB)
set block   [ord::get_db_block]
set reports $::env(REJECT_DIR)
file mkdir $reports

# Puts an inverter in front of one scan input, unplaced, since the trace
# reads connectivity alone.
proc invert_scan_input {iterm name} {
    global block
    set master   [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
    set inverter [odb::dbInst_create $block $master $name]
    set old_net  [$iterm getNet]
    set new_net  [odb::dbNet_create $block ${name}_net]
    [$inverter findITerm A] connect $old_net
    [$inverter findITerm Y] connect $new_net
    $iterm disconnect
    $iterm connect $new_net
    return [$inverter findITerm A]
}

proc run_trace {name} {
    global reports
    set failed [catch {check_scan_chains 8 40.0 $reports/$name.order $reports/$name.rpt}]
    set channel [open $reports/$name.rpt]
    set summary [read $channel]
    close $channel
    return [list $failed $summary]
}

# Scan input of the second flop of chain 0
set first  [lindex [lindex [scan_loads [[$block findBTerm "scan_in\[0\]"] getNet]] 0] 0]
set second [lindex [lindex [scan_loads [[[$first getInst] findITerm QN] getNet]] 0] 0]

# ----------------------------------------------------------------------------
# One inverter on a link flips the chain's polarity
# ----------------------------------------------------------------------------

set pair_input [invert_scan_input $second reject_inverter]
lassign [run_trace odd_inverters] failed summary
if {!$failed || ![regexp {fault: chain 0, after position 1: 1 inverters on the link} $summary]} {
    puts "FAIL  odd_inverters: the trace did not report the inverter"
    exit 1
}
puts "PASS  odd_inverters: the trace reports one inverter on chain 0's second link"

# ----------------------------------------------------------------------------
# A second inverter restores it, so the trace passes the pair
# ----------------------------------------------------------------------------

invert_scan_input $pair_input reject_pair
lassign [run_trace inverter_pair] failed summary
if {$failed} {
    puts "FAIL  inverter_pair: the trace did not pass two inverters"
    puts $summary
    exit 1
}
puts "PASS  inverter_pair: the trace passes two inverters on a link"
