source [file dirname [info script]]/launch.tcl
launch openroad [info script]
set arguments [options "write_netlist.tcl -db DATABASE.odb -out NETLIST.v" {-db - -out -}]

# A netlist of a database before the flow's final stage writes one, with the scan chains
# as stitched. Cells with no signal pin (taps, fillers, decaps) are left out, as the flow does.
read_db [need_file write_netlist [dict get $arguments -db]]

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname [dict get $arguments -out]]
write_verilog -remove_cells $physical [dict get $arguments -out]
puts "write_netlist: [dict get $arguments -out] from [dict get $arguments -db]"
