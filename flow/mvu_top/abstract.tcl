# Top abstract
#
# Run as flow/common/abstract.tcl is, once for each corner in a session of
# its own (make top-abstract).
#
# write_timing_model's clock tree path arcs on the top's clock ports match
# no sink. It leaves out the tiles' sinks beyond their clock pins, and its
# max can lie below its min (slow view of route_r7_top, core_clk falling:
# 416.3 ps min, 269.9 ps max). Time every sink of each clock port again
# without derate, as the clock-to-output tables are, add each tile's own
# insertion from its view, and write the earliest and latest arrival of
# each edge into the arcs (route_r7_top, slow, rising: 392.1 and 484.1 ps).

source [file join [file dirname [file normalize [info script]]] .. common abstract.tcl]

namespace eval top_abstract {}

# The loaded tile view's clock tree path arcs of core_clk, as a dict
# {min rise} {min fall} {max rise} {max fall} in ps
proc top_abstract::tile_insertion {corner} {
  set found [lsearch -all -inline -glob $::env([string toupper $corner]_LIB_FILES) *mvu_tile_$corner.lib]
  if {[llength $found] != 1} {
    error "top abstract: no single mvu_tile view of corner $corner among the loaded Liberty files"
  }
  set source [open [lindex $found 0]]
  set text [read $source]
  close $source
  set result [dict create]
  foreach side {min max} {
    set start [string first "timing_type : ${side}_clock_tree_path;" $text]
    if {$start < 0} {
      error "top abstract: [lindex $found 0] has no ${side}_clock_tree_path"
    }
    foreach rf {rise fall} {
      set pattern [string map [list RF $rf] {cell_RF\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
      if {![regexp -start $start $pattern $text -> value]} {
        error "top abstract: [lindex $found 0] has no ${side}_clock_tree_path cell_$rf"
      }
      dict set result "$side $rf" [expr {double($value)}]
    }
  }
  return $result
}

# Earliest (min) or latest (max) arrival of clock clk's edge rf at a pin,
# in ps from that edge of the clock's waveform at its source; "" if none
proc top_abstract::arrival {pin rf side clk} {
  set mark [expr {$rf eq "rise" ? "^" : "v"}]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $rf $side]
  set best ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock edge]} {
      continue
    }
    if {$clock ne $clk || $edge ne $mark} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$best eq "" || ($side eq "max" && $time > $best) || ($side eq "min" && $time < $best)} {
      set best $time
    }
  }
  $paths finish
  if {$best eq ""} {
    return ""
  }
  set waveform [[get_clocks $clk] waveform]
  set offset [sta::time_sta_ui [lindex $waveform [expr {$rf eq "rise" ? 0 : 1}]]]
  return [expr {$best - $offset}]
}

proc top_abstract::clock_tree_path_arcs {lib corner} {
  unset_timing_derate
  # Arrivals are searched on demand: search them all, late and early
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set tile [top_abstract::tile_insertion $corner]
  set values [dict create]
  foreach clock [all_clocks] {
    set clk [get_name $clock]
    set pins [all_registers -clock $clk -clock_pins]
    if {[llength $pins] == 0} {
      error "top abstract: clock $clk has no sink"
    }
    set tiles 0
    foreach side {min max} {
      foreach rf {rise fall} {
        set best ""
        set where ""
        foreach pin $pins {
          set time [top_abstract::arrival $pin $rf $side $clk]
          if {$time eq ""} {
            error "top abstract: no $side $rf arrival of $clk at [get_full_name $pin]"
          }
          if {[get_property [get_cells -of_objects $pin] ref_name] eq "mvu_tile"} {
            set time [expr {$time + [dict get $tile "$side $rf"]}]
            if {$side eq "min" && $rf eq "rise"} {
              incr tiles
            }
          }
          if {$best eq "" || ($side eq "max" && $time > $best) || ($side eq "min" && $time < $best)} {
            set best $time
            set where [get_full_name $pin]
          }
        }
        dict set values "$clk $side $rf" $best
        puts [format "top abstract: %s %s_clock_tree_path %s %.1f ps (%s), over %d sinks, %d of them tiles" \
          $clk $side $rf $best $where [llength $pins] $tiles]
      }
    }
  }

  # Write the arrivals into the clock ports' arcs
  set source [open $lib]
  set lines [split [read $source] "\n"]
  close $source
  set result {}
  set pin ""
  set side ""
  set table ""
  set written [dict create]
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
      set side ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set side ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> found]} {
      set side $found
    } elseif {$side ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
      set table $rf
    } elseif {$side ne "" && $table ne "" && [regexp {^(\s*)values\("([^",]*)"\)(.*)$} $line -> indent old tail]} {
      if {![dict exists $values "$pin $side $table"]} {
        error "top abstract: $lib has a $side clock tree path on $pin, which is no clock"
      }
      set line [format {%svalues("%.5f")%s} $indent [dict get $values "$pin $side $table"] $tail]
      dict set written "$pin $side $table" $old
      set table ""
    }
    lappend result $line
  }
  dict for {key value} $values {
    if {![dict exists $written $key]} {
      error "top abstract: $lib has no [lindex $key 1]_clock_tree_path cell_[lindex $key 2] on [lindex $key 0]"
    }
    puts [format "top abstract: %s was %s ps" $key [dict get $written $key]]
  }
  set target [open $lib w]
  puts $target "/* Clock tree path arcs: earliest and latest sink arrivals, tiles' own insertion\n   included, set by flow/mvu_top/abstract.tcl */"
  puts -nonewline $target [join $result "\n"]
  close $target
}

top_abstract::clock_tree_path_arcs $out/${name}_$corner.lib $corner
