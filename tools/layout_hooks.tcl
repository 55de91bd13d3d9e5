# ============================================================================
# layout_hooks.tcl  laypnr commands that the layout scripts call by role
# ============================================================================

# Routing layers for single nets, which OpenROAD sets only for all clock or
# all signal nets at once.
proc hold_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Setup, hold and limits repaired on extracted wires of a routed design,
# each round routed and extracted again, and taken back where it loses.
# Logic keeps its form, as in the repairs before routing, and late nets
# are not lifted to faster layers, which would take them onto met5. Slew
# and load keep the margins, in percent, of the repairs before routing.
proc repair_routed {rules setup_margin hold_margin slew_margin cap_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -skip_layers \
        -setup_margin $setup_margin -hold_margin $hold_margin -repair_args {-skip_pin_swap} \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}
