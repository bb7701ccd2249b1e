# ============================================================================
# route_repair.tcl -- laypnr repair on extracted wires, as a hook
# ============================================================================

# The route stage sets repair_rounds, repair_setup_margin, repair_hold_margin,
# repair_hold_args, repair_rc_rules and repair_top_layer, then sources this
# file. laypnr extracts, repairs and reroutes the touched nets in each round.
repair_routed_timing \
    -rounds       $repair_rounds \
    -setup_margin $repair_setup_margin \
    -hold_margin  $repair_hold_margin \
    -hold_args    $repair_hold_args \
    -extract_args [list -ext_model_file $repair_rc_rules] \
    -route_args   [list -bottom_routing_layer M2 -top_routing_layer $repair_top_layer]
