# Block abstract
#
# Run once for each corner, each in an OpenROAD session of its own, through
# ORFS's "make run" with ABSTRACT_CORNER (slow, typical or fast),
# ABSTRACT_DB, ABSTRACT_DIR, ABSTRACT_SDC and, for a routed database,
# ABSTRACT_SPEF set. With several corners loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the level above.

# write_timing_model fills each clock-to-output table with the latest
# arrival at the output, and from its driver's own load table rather than
# the net it drives, so the fast view read hold at the level above about
# 15 ps better than flat timing. clocked_output_arcs times each output again
# at every load of its table (set_load on the port, no derate: the level
# above derates the arc), and writes the earliest arrival into the fast
# view, which the level above reads for hold, and the latest into the slow
# and typical views, which it reads for setup. Only paths that a clock
# launches count, since a reset pin's clear arcs reach some outputs too. An
# output with an arc and no timed path stops the run.
proc clocked_output_arcs {lib side} {
  set source [open $lib]
  set lines [split [read $source] "\n"]
  close $source

  # First pass: each output's rising_edge tables and their loads
  set pin ""
  set edge 0
  set table ""
  set loads {}
  set wanted [dict create]
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set edge 0
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set edge 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
      set table $rf
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$edge && $table != "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
      foreach load [split [string map {" " ""} $values] ,] {
        dict lappend wanted $load [list $pin $table]
      }
      set table ""
    }
  }
  if {[dict size $wanted] == 0} {
    error "abstract: $lib has no clock-to-output table"
  }

  # Time each output at each load, with no derate
  unset_timing_derate
  set arrival [dict create]
  dict for {load entries} $wanted {
    set_load $load [all_outputs]

    # Read the wires again: the timer keeps the reduced wire models of the
    # load that the SDC set, so every load below it would read that load's
    # arrival (route_r7_top: the fast view's 1.44 and 2.88 fF points held
    # the 5 fF arrival, 5.1 ps late, and hold out of a tile read 4.7 ps
    # better than flat timing).
    if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) != ""} {
      read_spef $::env(ABSTRACT_SPEF)
    } else {
      estimate_parasitics -placement
    }
    foreach entry [lsort -unique $entries] {
      lassign $entry pin rf
      set ends [find_timing_paths -path_delay $side -from [all_clocks] -${rf}_to [get_ports $pin]]
      if {[llength $ends] != 1} {
        error "abstract: no $side $rf path to output $pin at $load fF"
      }
      set last [lindex [get_property [lindex $ends 0] points] end]
      dict set arrival "$pin $rf $load" [get_property $last arrival]
    }
  }

  # Second pass: write the timed arrivals into the tables
  set result {}
  set pin ""
  set edge 0
  set table ""
  set index {}
  set changed 0
  set largest 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set edge 0
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set edge 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
      set table $rf
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$edge && $table != "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
    } elseif {$edge && $table != "" && [regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent values tail]} {
      set old [split [string map {" " ""} $values] ,]
      if {[llength $old] != [llength $index]} {
        error "abstract: table of $pin ($table) has [llength $old] values for [llength $index] loads"
      }
      set new {}
      foreach load $index value $old {
        set timed [dict get $arrival "$pin $table $load"]
        lappend new [format %.5f $timed]
        set largest [expr {max($largest, abs($timed - $value))}]
      }
      set line "${indent}values(\"[join $new {,}]\")$tail"
      incr changed
      set table ""
    }
    lappend result $line
  }
  set target [open $lib w]
  puts $target "/* Clock-to-output tables: $side arrivals at each load, timed by\n   flow/common/abstract.tcl after write_timing_model */"
  puts -nonewline $target [join $result "\n"]
  close $target
  puts [format "abstract: %d clock-to-output tables set to %s arrivals, largest change %.1f ps" \
          $changed $side $largest]
}

set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)
set name $::env(DESIGN_NAME)
file mkdir $out

# Read this corner's views only
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# Drop the port driving cell, which write_timing_model would count into
# every arc of the model
set source [open $::env(ABSTRACT_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc $out/${name}_$corner.sdc
set target [open $sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $target

# Time a routed block with its tree and extracted wires, a placed one with
# ideal clocks and estimated wires
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) != ""} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
report_clock_latency -clock core_clk

# Write the Liberty view, and the LEF once
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
clocked_output_arcs $out/${name}_$corner.lib [expr {$corner == "fast" ? "min" : "max"}]
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
puts "abstract: wrote $out/${name}_$corner.lib"
