set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# LIBRARIES, DATABASE AND CONSTRAINTS
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SDC's get_* commands warn and return nothing for a name that matches nothing
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|matches no} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# OpenSTA passes no clock edge through an integrated clock gate whose enable or test enable is
# held at 1, so in scan shift every gated register reads as unclocked although sign-off times
# it. CHECK_UNCONSTRAINED=0 leaves this test out for such a mode.
if {[info exists ::env(CHECK_UNCONSTRAINED)] && $::env(CHECK_UNCONSTRAINED) eq "0"} {
  puts "check_stage: unconstrained endpoints not judged under [file tail $::env(CHECK_SDC)]"
} else {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set unconstrained [sta::redirect_string_end]
  if {[regexp {unconstrained endpoint} $unconstrained]} {
    puts -nonewline $unconstrained
    fail "unconstrained endpoints under [file tail $::env(CHECK_SDC)]"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name reaches outside the core"
  }
  lassign [$macro getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set o [$other getBBox]
    if {$other ne $macro && [$o xMax] > [$box xMin] && [$o xMin] < [$box xMax] && [$o yMax] > [$box yMin] && [$o yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supply > 5} {
  fail "[expr {$open_supply - 5}] more supply pins are not connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message] || !$message} {
      fail "supply net [$net getName] fails check_power_grid"
    }
  }
}

if {$failures} {
  puts "check_stage: $failures failures in [file tail $::env(CHECK_DB)] under [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "check_stage: [file tail $::env(CHECK_DB)] under [file tail $::env(CHECK_SDC)] passed"
