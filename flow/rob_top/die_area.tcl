source [file join [file dirname [info script]] geometry.tcl]

# DIE AND CORE
# The slices reach every edge of the die, so the core is the whole die
set ::env(DIE_AREA) [list 0 0 $::die_width $::die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts "rob_top die [format %.3f $::die_width] x [format %.3f $::die_height] um, spine [format %.3f $::spine_height] um from y [format %.3f $::spine_bottom]"
