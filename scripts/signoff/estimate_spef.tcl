source [file dirname [info script]]/launch.tcl
launch openroad [info script]
set arguments [options "estimate_spef.tcl -db PLACED.odb -out ESTIMATE.spef" {-db - -out -}]

# Parasitics estimated from placement, in place of extraction, for flat timing before the
# levels are routed. The wire values are the flow's, with its clock wires on M5.
suppress_message STA 1212
read_db [need_file estimate_spef [dict get $arguments -db]]
foreach path [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*] {
  read_liberty $path
}
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/../../flow/common/parasitics.tcl

file mkdir [file dirname [dict get $arguments -out]]
estimate_parasitics -placement -spef_file [dict get $arguments -out]
puts "estimate_spef: [dict get $arguments -out] from [dict get $arguments -db]"
