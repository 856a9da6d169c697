# ROUTED DATABASE WITH ITS EXTRACTED PARASITICS
proc eco_load_routed {pre_eco {base ""}} {
  # A base other than the fresh route (the threshold ECO's result) has the same wires, so the
  # fresh route's parasitics stand for it
  if {$base eq ""} {
    set base $pre_eco
  }
  load_design [file tail $base].odb [file tail $pre_eco].sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $pre_eco.spef
  }
  # The port budgets refer to the register nearest the mean clock arrival, which is picked when
  # the constraints are read. Read before the parasitics, every wire counted zero and the pick
  # was a register 17 ps early at SS, so that the ECO saw +1.7 ps where sign-off saw -15.1 ps.
  set ::clock_tree_built 1
  source $::env(ROB_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# SLEW MISSES AT SS AND FF
# Sign-off judges slew at every corner. On the long wires the fast corner's slew is nearly the
# slow one's, so a pin can miss at FF alone.
proc eco_slew_pins {} {
  set pins {}
  foreach scene {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $scene
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] && $pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Each cell that drives a pin over its slew limit, once, with the first such pin. An output port
# over its limit counts as a pin of its net.
proc eco_slew_drivers {} {
  set drivers {}
  foreach pin [eco_slew_pins] {
    set bterm [[ord::get_db_block] findBTerm $pin]
    if {$bterm ne "NULL"} {
      set net [get_nets [[$bterm getNet] getName]]
    } else {
      set net [get_nets -of_objects [get_pins $pin]]
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $drivers $cell]} {
      dict set drivers $cell $pin
    }
  }
  return $drivers
}

# DETAILED ROUTE ARGUMENTS
# The platform's and the flow's settings for the detailed route, as the flow's own route stage
# passes them; each caller adds its passes and verbosity
proc eco_route_args {} {
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  return $route_args
}

# JUDGEMENT OF THE RESULT
# The ECO fails on a router marker, on more slew misses, and on a slack figure worse than before
# (worst and total, setup at SS and hold at FF). After a whole route (route_all), every path has new
# wires, so a worst slack may move on paths that the ECO never touched: one that fell then fails
# only below the margin that the repairs keep. Returns the failures and the falls so kept.
proc eco_judge {before after route_all setup_margin hold_margin} {
  set failures {}
  set kept {}
  if {[dict get $after markers] > 0} {
    lappend failures "[dict get $after markers] router markers"
  }
  foreach {key margin} [list setup_wns $setup_margin setup_tns "" hold_wns $hold_margin hold_tns ""] {
    set was [dict get $before $key]
    set now [dict get $after $key]
    if {$now >= $was} {
      continue
    }
    if {$route_all && $margin ne "" && $now >= $margin} {
      lappend kept "$key fell from $was to $now ps after the whole route, above its margin of $margin ps"
    } else {
      lappend failures "$key fell from $was to $now ps"
    }
  }
  if {[dict get $after slew_pins] > [dict get $before slew_pins]} {
    lappend failures "slew misses rose from [dict get $before slew_pins] to [dict get $after slew_pins]"
  }
  return [list $failures $kept]
}
