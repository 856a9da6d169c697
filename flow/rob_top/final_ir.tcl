# DATABASE
# The routed top with every placed cell; this session writes no database
foreach file $::env(SLOW_LIB_FILES) { read_liberty $file }
read_db $::env(FINAL_IR_DB)
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set out $::env(FINAL_IR_DIR)
file mkdir $out

# LAYER RESISTANCE
# The platform leaves M8 and M9 without resistance; sign-off reads 0.01 kohm/um for both
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10

# CELL KINDS
set kinds {}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind [$inst getName]
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    set kind "fill and decap"
  } else {
    set kind "top logic"
    set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
  }
  dict set kinds [$inst getName] $kind
}

# CURRENT MAP
# Virus power at the top of the 100 to 130 mW estimate, as in the grid-only run. Each slice carries
# its 24,000 cells and six SRAMs, and each attribute SRAM draws its 1.5 mW. The top's own 16,000
# cells are shared out over its placed logic cells in proportion to cell area, so large drivers and
# flops draw more than small gates. Taps, fill and decap cells draw nothing.
set cell_mw [expr {(130.0 - 4 * (4 * 1.0 + 2 * 1.5) - 4 * 1.5) / 112000.0}]
set slice_mw [expr {24000 * $cell_mw + 4 * 1.0 + 2 * 1.5}]
set spine_mw [expr {16000 * $cell_mw}]
set sram_mw 1.5

set powers {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq "rob_slice"} {
    lappend powers $name [expr {$slice_mw * 1e-3}]
  } elseif {[$master getName] eq "fakeram_256x64"} {
    lappend powers $name [expr {$sram_mw * 1e-3}]
  } elseif {[dict get $kinds $name] eq "top logic"} {
    lappend powers $name [expr {$spine_mw * 1e-3 * [$master getWidth] * double([$master getHeight]) / $logic_area}]
    incr logic_cells
  } else {
    set_pdnsim_inst_power -inst $name -power 0.0
  }
}
foreach {name power} $powers { set_pdnsim_inst_power -inst $name -power $power }
puts [format "final IR current map: %.1f mW a slice, %.1f mW of top logic over %d cells, %.1f mW an attribute SRAM, %.1f mW in all" \
  $slice_mw $spine_mw $logic_cells $sram_mw [expr {4 * $slice_mw + $spine_mw + 4 * $sram_mw}]]

# DROP
# The analysis runs once with the current map and once with no current. On the routed top the solver
# leaves an offset of up to 0.15 V even with no current, and the solution is linear in the current
# around it, so the drop is taken as the difference of the two solutions at each pin.
set ::sources [file join $out bumps.vsrc]
proc solve {net voltage file} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $::sources -voltage_file $file
  set values {}
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    dict set values [join [lrange $fields 0 1] /] [list [lindex $fields end] [lrange $fields 0 end-1]]
  }
  close $handle
  return $values
}

set report [open [file join $out final_ir.rpt] w]
puts $report [format "Database %s" $::env(FINAL_IR_DB)]
foreach net {VDD VSS} voltage {0.7 0.0} {
  set file [open $::sources w]
  foreach bump [bumps] {
    lassign $bump bump_net x y
    if {$bump_net eq $net} { puts $file [format "%.3f,%.3f,%.1f,%.2f" $x $y $::bump_pad $voltage] }
  }
  close $file

  set loaded [solve $net $voltage [file join $out $net.loaded.csv]]
  foreach {name power} $powers { set_pdnsim_inst_power -inst $name -power 0.0 }
  set idle [solve $net $voltage [file join $out $net.idle.csv]]
  foreach {name power} $powers { set_pdnsim_inst_power -inst $name -power $power }

  # Voltage table without the offset, in the solver's own format
  set table [open [file join $out $net.voltage.csv] w]
  puts $table "Instance,Terminal,Layer,X location,Y location,Voltage"
  set worst 0.0
  set where ""
  set by_kind {}
  dict for {pin value} $loaded {
    lassign $value level fields
    set difference [expr {$level - [lindex [dict get $idle $pin] 0]}]
    puts $table [format "%s,%.6f" [join $fields ,] [expr {$voltage + $difference}]]

    set drop [expr {abs($difference)}]
    set instance [lindex $fields 0]
    set kind [expr {[dict exists $kinds $instance] ? [dict get $kinds $instance] : "other"}]
    if {![dict exists $by_kind $kind] || $drop > [dict get $by_kind $kind]} { dict set by_kind $kind $drop }
    if {$drop > $worst} { set worst $drop; set where "$pin [lrange $fields 2 4]" }
  }
  close $table

  set line [format "%s worst drop %.2f mV (%.2f%% of 0.7 V) at %s" $net [expr {$worst * 1e3}] [expr {$worst / 0.7 * 100}] $where]
  puts $line
  puts $report $line
  foreach kind [lsort [dict keys $by_kind]] {
    puts $report [format "  %-36s %.2f mV" $kind [expr {[dict get $by_kind $kind] * 1e3}]]
  }
}
puts $report [format "Current map %.1f mW a slice, %.1f mW of top logic over %d cells by area, %.1f mW an attribute SRAM" \
  $slice_mw $spine_mw $logic_cells $sram_mw]
puts $report [format "M7 %.3f um every %.2f um, M8 and M9 %.2f um every %.2f and %.2f um, bumps %.0f um apart with %.0f um pads" \
  $::m7_strap_width $::m7_strap_pitch $::mesh_strap_width $::m8_strap_pitch $::m9_strap_pitch $::bump_pitch $::bump_pad]
close $report
