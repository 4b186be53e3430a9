# Tile boundary slacks, through the views or flat

set kind $::env(VIEWS_KIND)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set side [expr {$corner eq "slow" ? "max" : "min"}]

# Read the libraries of the corner, and the tile's view in the view session
suppress_msg 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
if {$kind eq "view"} {
  read_liberty $::env(VIEWS_TILE_VIEW)
  puts "views: tile view $::env(VIEWS_TILE_VIEW)"
}
puts "views: [llength $::env(VIEWS_LIBS)] Liberty files read"

# Link the top, with the tile's netlist in the flat session
if {$kind eq "flat"} {
  read_verilog $::env(VIEWS_TILE_NETLIST)
}
read_verilog $::env(VIEWS_TOP_NETLIST)
link_design mvu_top
set tiles [get_cells -filter "ref_name == mvu_tile" *]
if {[llength $tiles] != 4} {
  error "found [llength $tiles] tiles, not 4"
}
puts "views: linked mvu_top ($kind) with [llength $tiles] tiles, [sta::network_leaf_instance_count] leaf instances"

# Read the parasitics of the top, and of each tile copy when flat
proc read_parasitics {kind tiles} {
  read_spef $::env(VIEWS_TOP_SPEF)
  if {$kind eq "flat"} {
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $::env(VIEWS_TILE_SPEF)
    }
  }
}
read_parasitics $kind $tiles
puts "views: parasitics read"

# Read the constraints as flat timing does
set ::clock_tree_built 1
puts "views: reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
puts "views: constraints read"
set_propagated_clock [all_clocks]

# Hold scan_en at the scan flops in shift mode, as flat timing does, because
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1.
# The tiles' own flops are seen only in the flat session.
set free_pins {}
if {$mode eq "shift"} {
  set scan_enables {}
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
    lappend scan_enables [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
    dict set free_pins [get_full_name $flop]/D 1
  }
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    dict set free_pins [get_full_name $gate]/SE 1
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  puts "views: scan_en held at 1 on [llength $scan_enables] scan flops"
}

# Read the parasitics again, since a load set after them is timed wrongly
read_parasitics $kind $tiles

# Write the port budgets' reference. It differs between the two timings,
# because the flat mean clock arrival counts the tiles' registers too.
set listing [open $::env(VIEWS_OUT) w]
puts $listing "# direction, endpoint, worst $side slack (ps), path from or to a top port or not"
foreach key [array names ::clock_arrival::chosen core_clk,*] {
  set pin $::clock_arrival::chosen($key)
  puts $listing [format "reference %s %.2f %.2f" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Collect the tile pins
set inputs {}
set outputs {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend outputs $pin
    } elseif {$direction eq "input"} {
      lappend inputs $pin
    }
  }
}

# Record the worst path to each endpoint, and whether it starts or ends at a port
proc worst_ends {ends} {
  set worst [dict create]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $end slack]
    if {[dict exists $worst $name] && $slack >= [lindex [dict get $worst $name] 0]} {
      continue
    }
    set port [expr {[[get_property $end startpoint] is_top_level_port] || [$endpoint is_top_level_port]}]
    dict set worst $name [list $slack [expr {$port ? "port" : "register"}]]
  }
  return $worst
}

# Find the slack at each tile input through the view, where the pin is the endpoint
if {$kind eq "view"} {
  set ends [find_timing_paths -path_delay $side -to $inputs -endpoint_path_count 1 -group_path_count 100000000]
  set into [worst_ends $ends]
}

# Find it flat as the worst slack of the tile's own loads on the pin's net,
# which carry every path through the pin. A clock input is no endpoint in the
# view, so it is skipped. In shift mode the clock gates' SE and the scan flops'
# D are left out, as in flat timing, because they are free only through the
# scan_en workaround.
proc inside_slack {pin side free_pins} {
  set tile [get_full_name [$pin instance]]
  set worst INF
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    set name [get_full_name $other]
    if {![$other is_leaf] || ![$other is_load] || [string first "$tile/" $name] != 0} {
      continue
    }
    if {[sta::is_clock $other]} {
      set worst INF
      break
    }
    if {[dict exists $free_pins $name]} {
      continue
    }
    set slack [get_property $other slack_$side]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  $connected finish
  return $worst
}

if {$kind eq "flat"} {
  set into [dict create]
  foreach pin $inputs {
    set slack [inside_slack $pin $side $free_pins]
    if {$slack ne "INF"} {
      dict set into [get_full_name $pin] [list $slack -]
    }
  }
}
dict for {endpoint value} $into {
  puts $listing [format "in %s %.2f %s" $endpoint {*}$value]
}
puts "views: [llength $inputs] tile inputs, [dict size $into] of them timed"

# Find the worst path to each endpoint out of a tile
set ends [find_timing_paths -path_delay $side -through $outputs -endpoint_path_count 1 \
  -group_path_count 100000000]
set out_of [worst_ends $ends]
dict for {endpoint value} $out_of {
  puts $listing [format "out %s %.2f %s" $endpoint {*}$value]
}
close $listing
puts "views: [llength $outputs] tile outputs, [dict size $out_of] endpoints out of the tiles"
puts "views: session done"
