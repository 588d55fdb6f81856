# =============================================================================
# hierarchy_skew_detour.sdc : one partition array clocked late
# =============================================================================

# Deliberate fault: the clock net into the even target array of u_way2 gets
# the load of a long detour, which replaces its parasitics. Read after the
# func constraints, it must fail the redirect loop's skew and the
# launch-to-capture skew.
set_load 120 [get_nets -of_objects [get_pins u_way2/u_even_target.u_macro/clk]]
