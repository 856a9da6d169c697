# LAYER ADJUSTMENTS
# Pin access of the dense flop arrays takes most of M2 and much of M3, which the global
# router does not see, so it is given less of those layers and more of M4 to M6
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.20

# HOLD AT THE SRAM INPUTS
# Routing took up to 7.8 ps of hold from the SRAM inputs' paths after the repair on the global
# routes (flow at 24238fe: +15 ps there, +7.19 ps at FF routed, against the specification's 10 ps).
# ROB_SLICE_SRAM_HOLD_UNCERTAINTY_PS, where set, is the hold uncertainty at the SRAMs' clock pins
# for that repair, in place of the clock's, so that the repair aims higher at their inputs alone.
# Unset, the flow is as before. Set, the uncertainty stays in the constraints that the stage writes,
# so the threshold ECO reads the SRAM inputs with it too (on the trial of 6456706 it read setup
# +5.7 ps where sign-off read -6.6 ps).
if {[info exists ::env(ROB_SLICE_SRAM_HOLD_UNCERTAINTY_PS)] && $::env(ROB_SLICE_SRAM_HOLD_UNCERTAINTY_PS) ne ""} {
  set sram_clock_pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet *u_macro]] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend sram_clock_pins $pin
    }
  }
  if {[llength $sram_clock_pins] == 0} {
    utl::error FLW 930 "global route: no SRAM clock pins (clk of *u_macro) found"
  }
  set_clock_uncertainty -hold $::env(ROB_SLICE_SRAM_HOLD_UNCERTAINTY_PS) $sram_clock_pins
  utl::info FLW 931 "global route: hold uncertainty $::env(ROB_SLICE_SRAM_HOLD_UNCERTAINTY_PS) ps at [llength $sram_clock_pins] SRAM clock pins"
}
