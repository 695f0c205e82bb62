# LIBRARIES

proc read_libraries {macro_lefs macro_libs} {
  set platform $::env(PLATFORM)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }

  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                   SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  set_thread_count $::env(THREADS)

  # Repairs keep to the cells that synthesis may use. Scan flops and clock
  # gates come in only by the scan swap and the RTL.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* ICG* SDF*}
}

# Hold repair may use the RVT delay cells, which stay barred for every other repair.
# A delay cell gives a hold buffer's delay for a fraction of its input load and
# area, so fewer cells switch with the data on each repaired path.
proc repair_hold {args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  if {[llength $delay_cells] == 0} {
    error "no delay cells in the libraries"
  }
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc set_layer_parasitics {} {
  source $::env(PLATFORM)/setRC.tcl
}

# EXTRACTION
# Routed layouts are extracted by OpenROAD's own extractor in a session of its
# own, from a DEF, with the platform's rules and via values. The router's
# extractor read the top's fast-corner hold paths up to 8.6 ps better than the
# sign-off. The platform's rules hold a single model, so one SPEF serves every
# scene.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_routed {def spef scenes lefs} {
  set ::env(EXTRACT_DEF) [file normalize $def]
  set ::env(EXTRACT_SPEF) [file normalize $spef]
  set ::env(EXTRACT_LEFS) [lmap lef $lefs {file normalize $lef}]
  set log [file rootname $spef]_extract.log
  file delete $spef
  if {[catch {exec [env_or EXTRACTOR openroad] -no_init -no_splash -threads $::env(THREADS) -exit $::extract_script >& $log}] ||
      ![file exists $spef]} {
    error "extraction of $def failed, see $log"
  }
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
}

# CONSTRAINTS

# An SDC object query that matches nothing is only a warning in the timer, so the
# queries are wrapped while the file is read and every empty one stops the flow.
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    error "constraints $sdc are missing"
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::${query}_unchecked
    proc ::$query {args} [format {
      set found [%1$s_unchecked {*}$args]
      if {$found eq "" && "-quiet" ni $args} {
        lappend ::sdc_misses "%1$s $args"
      }
      return $found
    } $query]
  }
  set ::sdc_misses {}
  try {
    read_sdc $sdc
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::${query}_unchecked ::$query
    }
  }
  if {[llength $::sdc_misses] > 0} {
    foreach miss $::sdc_misses {
      puts "constraint matches nothing: $miss"
    }
    error "[llength $::sdc_misses] constraint queries in $sdc match nothing"
  }
}

# Endpoints that the constraints leave untimed on purpose are matched by
# allowed. The listing is read against its own count, so that a change in
# its form stops the flow instead of passing it. The router's timer also
# lists an endpoint that only an unclocked input reaches, such as a reset pin
# into a synchronizer's data pin, even where a set_max_delay bounds it. Such
# an endpoint counts as constrained when the timer finds a bounded path to it.
proc bounded_endpoint {name} {
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint eq ""} {
    error "unconstrained endpoint $name is neither a pin nor a port"
  }
  foreach path [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
      return 1
    }
  }
  return 0
}

proc check_constrained_endpoints {allowed} {
  with_output_to_variable text {
    check_setup -unconstrained_endpoints -verbose
  }
  set count 0
  regexp {([0-9]+) unconstrained endpoints?} $text -> count
  set listed {}
  foreach line [split $text "\n"] {
    if {[string match "  *" $line] && [string trim $line] ne ""} {
      lappend listed [string trim $line]
    }
  }
  if {[llength $listed] != $count} {
    error "read [llength $listed] of $count unconstrained endpoints"
  }

  set open {}
  set bounded 0
  foreach endpoint $listed {
    set exempt 0
    foreach pattern $allowed {
      if {[string match $pattern $endpoint]} {
        set exempt 1
      }
    }
    if {$exempt} {
      continue
    }
    if {[bounded_endpoint $endpoint]} {
      incr bounded
    } else {
      lappend open $endpoint
    }
  }
  set untimed [expr {$count - $bounded - [llength $open]}]
  puts "unconstrained endpoints: $count, $untimed of them untimed on purpose, $bounded bounded by a maximum delay"
  if {[llength $open] > 0} {
    puts "  [join [lrange $open 0 19] "\n  "]"
    error "[llength $open] endpoints are unconstrained"
  }
}

# STAGES

proc load_stage {odb} {
  if {![file exists $odb]} {
    error "stage database $odb is missing"
  }
  read_db $odb
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb.part
  file rename -force $odb.part $odb
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6)) * $step}]
}
