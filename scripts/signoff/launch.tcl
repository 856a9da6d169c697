# Neither openroad nor sta passes arguments to its script. Started from tclsh, a script runs
# itself again inside the tool and hands its arguments over in the environment.
proc launch {tool script} {
  if {[llength [info commands report_checks]]} {
    set ::argv $::env(SIGNOFF_SCRIPT_ARGV)
    return
  }
  set ::env(SIGNOFF_SCRIPT_ARGV) $::argv
  set threads [expr {[info exists ::env(SIGNOFF_THREADS)] ? $::env(SIGNOFF_THREADS) : 1}]
  set options [list -no_init -no_splash -exit]
  if {$tool eq "openroad"} {
    lappend options -threads $threads
  }
  if {[catch {exec $tool {*}$options $script >@ stdout 2>@ stderr} message details]} {
    set code [dict get $details -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      exit [lindex $code 2]
    }
    puts "[file tail $script]: FAIL cannot run: $message"
    exit 2
  }
  exit 0
}

# Options as {name value ...}. Each known name has a default, '-' when it must be given or
# 'list' when it may be given several times.
proc options {usage known} {
  set values {}
  foreach {name default} $known {
    if {$default eq "list"} {
      dict set values $name {}
    } elseif {$default ne "-"} {
      dict set values $name $default
    }
  }
  foreach {name value} $::argv {
    if {![dict exists $known $name] || $value eq ""} {
      puts "usage: $usage"
      exit 2
    }
    if {[dict get $known $name] eq "list"} {
      dict lappend values $name $value
    } else {
      dict set values $name $value
    }
  }
  foreach {name default} $known {
    if {$default eq "-" && ![dict exists $values $name]} {
      puts "usage: $usage"
      exit 2
    }
  }
  return $values
}

proc need_file {label path} {
  if {![file isfile $path]} {
    puts "$label: FAIL cannot run: no file $path"
    exit 2
  }
  return $path
}

# The kit's cells of every threshold at one corner, then the SRAMs' run-time views
proc read_corner_libraries {label corner macro_libs} {
  # The kit's Liberty files time some pins from an output port, which OpenSTA warns about each time
  suppress_msg 1212
  foreach threshold {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_2*.lib*]]
      if {![llength $found]} {
        puts "$label: FAIL cannot run: no $group $threshold Liberty at $corner"
        exit 2
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach path $macro_libs {
    read_liberty [need_file $label $path]
  }
}
