# Hand-off SDC session

# Read one corner's views and the routed block
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's SDC with the clock tree built, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_RAW)

# Find each reference pin of a port delay in the written SDC
set source [open $::env(HANDOFF_RAW)]
set text [read $source]
close $source
set pattern {-clock \[get_clocks \{([^\}]*)\}\][^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]}
set references {}
foreach {match clock pin} [regexp -all -inline -- $pattern $text] {
  dict set references "$clock $pin" [list $clock $pin]
}

# Write the early and late rise arrival of its clock at each reference pin
sta::find_timing 1
set arrivals [open $::env(HANDOFF_ARRIVALS) w]
foreach {key reference} $references {
  lassign $reference clock pin
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set edge [[sta::find_clock $clock] time rise]
  set line [list $clock $pin]
  foreach side {min max} {
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
        lappend times [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
      }
    }
    $paths finish
    if {![llength $times]} {
      error "no $side arrival of $clock at $pin"
    }
    lappend line [format %.4f [tcl::mathfunc::$side {*}$times]]
  }
  puts $arrivals [join $line \t]
}
close $arrivals
puts "handoff: [dict size $references] reference pins in $::env(HANDOFF_SDC)"
