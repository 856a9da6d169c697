# DATABASE
# The floorplan with its grid, before any cell is placed
foreach file $::env(SLOW_LIB_FILES) { read_liberty $file }
read_db $::env(GRID_IR_DB)
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set out $::env(GRID_IR_DIR)
file mkdir $out

# The netlist's cells are not placed yet and leave this session, which writes no database; the
# macros, taps and end caps stay
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { odb::dbInst_destroy $inst }
}

# LAYER RESISTANCE
# The platform leaves M8 and M9 without resistance; sign-off reads 0.01 kohm/um for both
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10

# CURRENT MAP
# Virus power at the top of the 100 to 130 mW estimate. Each slice carries its 24,000 cells and six SRAMs,
# the top's own 16,000 cells are spread evenly over its rows, and each attribute SRAM draws its 1.5 mW.
set cell_mw [expr {(130.0 - 4 * (4 * 1.0 + 2 * 1.5) - 4 * 1.5) / 112000.0}]
set slice_mw [expr {24000 * $cell_mw + 4 * 1.0 + 2 * 1.5}]
set spine_mw [expr {16000 * $cell_mw}]
set sram_mw 1.5

set powers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rob_slice"} {
    lappend powers [$inst getName] [expr {$slice_mw * 1e-3}]
  } elseif {$master eq "fakeram_256x64"} {
    lappend powers [$inst getName] [expr {$sram_mw * 1e-3}]
  } else {
    lappend powers [$inst getName] 0.0
  }
}

# One load cell every 2.7 um of every row stands for the top's logic
set load_master [[ord::get_db] findMaster DECAPx1_ASAP7_75t_R]
set loads {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [expr {[$box xMin] + 1350}]} {$x < [$box xMax] - 500} {incr x 2700} {
    set inst [odb::dbInst_create $block $load_master "grid_ir_load_[llength $loads]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    lappend loads $inst
  }
}
global_connect
set load_w [expr {$spine_mw * 1e-3 / [llength $loads]}]
foreach inst $loads { lappend powers [$inst getName] $load_w }
foreach {name power} $powers { set_pdnsim_inst_power -inst $name -power $power }
puts [format "grid IR current map: %.1f mW a slice, %.1f mW of top logic over %d loads, %.1f mW an attribute SRAM, %.1f mW in all" \
  $slice_mw $spine_mw [llength $loads] $sram_mw [expr {4 * $slice_mw + $spine_mw + 4 * $sram_mw}]]

# DROP
# The analysis runs once with the current map and once with no current. With the attribute SRAMs' M4 pins in
# the grid the solver leaves an offset of up to 0.2 V even with no current, so the drop is taken as the
# difference of the two solutions at each pin.
set ::sources [file join $out bumps.vsrc]
proc solve {net voltage file} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $::sources -voltage_file $file
  set values {}
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    dict set values [join [lrange $fields 0 1] /] [list [lindex $fields end] [lrange $fields 2 4]]
  }
  close $handle
  return $values
}

set report [open [file join $out grid_ir.rpt] w]
foreach net {VDD VSS} voltage {0.7 0.0} {
  set file [open $::sources w]
  foreach bump [bumps] {
    lassign $bump bump_net x y
    if {$bump_net eq $net} { puts $file [format "%.3f,%.3f,%.1f,%.2f" $x $y $::bump_pad $voltage] }
  }
  close $file

  set loaded [solve $net $voltage [file join $out $net.voltage.csv]]
  foreach {name power} $powers { set_pdnsim_inst_power -inst $name -power 0.0 }
  set idle [solve $net $voltage [file join $out $net.idle.csv]]
  foreach {name power} $powers { set_pdnsim_inst_power -inst $name -power $power }

  set worst 0.0
  set where ""
  set by_kind {}
  dict for {pin value} $loaded {
    set drop [expr {abs([lindex $value 0] - [lindex [dict get $idle $pin] 0])}]
    set kind [lindex [split $pin /] 0]
    regsub {^grid_ir_load_.*} $kind {top logic} kind
    regsub {^(PHY_EDGE|TAP).*} $kind {taps} kind
    if {![dict exists $by_kind $kind] || $drop > [dict get $by_kind $kind]} { dict set by_kind $kind $drop }
    if {$drop > $worst} { set worst $drop; set where "$pin [lindex $value 1]" }
  }
  set line [format "%s worst drop %.2f mV (%.2f%% of 0.7 V) at %s" $net [expr {$worst * 1e3}] [expr {$worst / 0.7 * 100}] $where]
  puts $line
  puts $report $line
  foreach kind [lsort [dict keys $by_kind]] {
    puts $report [format "  %-28s %.2f mV" $kind [expr {[dict get $by_kind $kind] * 1e3}]]
  }
}
puts $report [format "M7 %.3f um every %.2f um, M8 and M9 %.2f um every %.2f and %.2f um, bumps %.0f um apart with %.0f um pads" \
  $::m7_strap_width $::m7_strap_pitch $::mesh_strap_width $::m8_strap_pitch $::m9_strap_pitch $::bump_pitch $::bump_pad]
close $report
