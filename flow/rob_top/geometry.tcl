# OUTLINES
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set slice_master [$db findMaster rob_slice]
set sram_master [$db findMaster fakeram_256x64]
set row_height 0.270
set site_width 0.054

set ::slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set ::slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set ::sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set ::sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# SPINE
# Five micrometres above and below the attribute SRAMs hold the register rows that meet the slice ports
set ::spine_margin 5.0
set ::channel 10.0
set spine_rows [expr {int(ceil(($::sram_height + 2 * $::spine_margin) / $row_height))}]
set ::spine_height [expr {$spine_rows * $row_height}]

# PIN ACCESS MARGIN
# Three rows between the die's north and south edges and the slices. The M7 pins there reach
# their tracks clear of the slices' edge shapes and the vias that drop onto the slices' M6 supply
# pins. The outline goal allows up to 2 um along each of these edges.
set ::edge_margin [expr {3 * $row_height}]
set ::spine_bottom [expr {int(ceil(($::edge_margin + $::slice_height) / $row_height - 1e-6)) * $row_height}]
set ::spine_top [expr {$::spine_bottom + $::spine_height}]

# DIE
# The east slices sit on the M5 track grid, which place_macro keeps for their pins, at most one
# channel from the west slices
set ::east_x [expr {floor(($::slice_width + $::channel) / 0.048 + 1e-6) * 0.048}]
set ::die_width [expr {int(ceil(($::east_x + $::slice_width) / $site_width - 1e-6)) * $site_width}]
set ::die_height [expr {$::spine_top + $::spine_bottom}]
set ::middle_x [expr {($::slice_width + $::east_x) / 2.0}]
set ::middle_y [expr {($::spine_bottom + $::spine_top) / 2.0}]

# M6 STRAPS
# A VSS and a VDD strap in each pitch, the first centred on the offset, over the spine and out to
# the side edges, where the side pins keep clear of them
set ::m6_strap_width 0.288
set ::m6_strap_spacing 0.096
set ::m6_strap_pitch 5.4
set ::m6_strap_offset 0.513

# M7 STRAPS
# One VDD and one VSS strap in each pitch, over the whole die. The pin runs on the north and south
# edges use the M7 tracks between them.
set ::m7_strap_width 0.544
set ::m7_strap_spacing 0.352
set ::m7_strap_pitch 8.64
set ::m7_strap_offset 2.0

# M8 AND M9 MESH
# Sized by the grid-only drop analysis at the floorplan. The deck wants 1 um between M8 or M9 shapes
# with an edge over 1 um long, so the straps are packed as tightly as that allows.
set ::mesh_strap_width 1.6
set ::mesh_strap_spacing 1.0
set ::m8_strap_pitch 5.2
set ::m9_strap_pitch 5.2

# BUMPS
# VDD and VSS alternate on a 48 um grid centred on the die, each pad 16 um across, as many
# columns and rows as keep every pad on the die
set ::bump_pitch 48.0
set ::bump_pad 16.0
proc bumps {} {
  set columns [expr {int(($::die_width - $::bump_pad) / $::bump_pitch) + 1}]
  set rows [expr {int(($::die_height - $::bump_pad) / $::bump_pitch) + 1}]
  set found {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$::die_width / 2.0 + ($i - ($columns - 1) / 2.0) * $::bump_pitch}]
      set y [expr {$::die_height / 2.0 + ($j - ($rows - 1) / 2.0) * $::bump_pitch}]
      lappend found [list [expr {($i + $j) % 2 ? "VSS" : "VDD"}] $x $y]
    }
  }
  return $found
}
