# Flat timing of mvu_top with its tiles

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)

# Read the libraries of the corner, without the kit's warning on output timing groups
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
puts "flat: [llength $::env(FLAT_LIBS)] Liberty files read"

# Link the top with the tile netlist in place of the abstract
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mvu_top
set tiles [get_cells -filter "ref_name == mvu_tile" *]
set names {}
foreach tile $tiles {
  lappend names [get_full_name $tile]
}
puts "flat: linked mvu_top with [llength $tiles] tiles: [lsort $names]"
puts "flat: [sta::network_leaf_instance_count] leaf instances"

# Read the parasitics of the top and of each tile copy
proc read_parasitics {tiles} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
  puts "flat: parasitics read: $::env(FLAT_TOP_SPEF), and $::env(FLAT_TILE_SPEF) for each tile"
}

set parasitics [expr {$::env(FLAT_TOP_SPEF) ne ""}]
if {$parasitics} {
  read_parasitics $tiles
} else {
  puts "flat: NO PARASITICS: wires are not annotated"
}

# Read the mode's constraints as the sign-off timing does, after the tree
set ::clock_tree_built 1
puts "flat: reading $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)
puts "flat: constraints read"
set_propagated_clock [all_clocks]

# Read the parasitics again, because a load set after them is timed wrongly
# until then. The tiles' files follow the top's again, since the top's
# replaces the whole of each net that crosses into a tile.
if {$parasitics} {
  read_parasitics $tiles
}

# Count drivers with loads whose nets lack parasitics in part or whole, such
# as those of a tile copy that a SPEF missed. Drivers of unloaded nets do not count.
set unannotated 0
if {$parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {[string match " *" $line]} {
      dict set drivers [string trim $line] 1
    }
  }
  foreach name [dict keys $drivers] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "can't find the unannotated driver $name"
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr unannotated
        break
      }
    }
    $connected finish
  }
  puts "flat: [dict size $drivers] drivers without full parasitics, $unannotated of them with loads"
}

# Count unconstrained endpoints. In shift mode the scan flops' D pins are
# left out: with scan_en at 1 a scan flop captures SI, so nothing on D is
# captured while the chains shift. So is an endpoint that only the reset
# pins reach, such as the register port's reset gate latch with scan_mode at
# 1, because both pins stay high while the chains shift. (A D pin fed only
# from a reset pin has an arrival but no check there.)
set free_pins {}
set reset_pins {}
if {$mode eq "shift"} {
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
    dict set free_pins [get_full_name $flop]/D 1
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
set listed 0
set pins 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> listed
foreach line [split $text "\n"] {
  if {[string match "  *" $line]} {
    incr pins
    set name [string trim $line]
    if {[dict exists $free_pins $name]} {
      continue
    }
    if {$mode eq "shift"} {
      set sources {}
      foreach path [find_timing_paths -to [get_pins $name] -unconstrained -path_delay max \
                      -group_path_count 100 -endpoint_path_count 100] {
        lappend sources [get_full_name [get_property $path startpoint]]
      }
      set sources [lsort -unique $sources]
      if {[llength $sources] > 0 && [llength [lsearch -all -inline -not -regexp $sources {^(core_rst_n|reg_rst_n)$}]] == 0} {
        lappend reset_pins $name
        continue
      }
    }
    incr unconstrained
  }
}
if {$pins != $listed} {
  error "check_setup counted $listed unconstrained endpoints but listed $pins"
}
puts "flat: $listed unconstrained endpoints listed, $unconstrained of them counted"
foreach name $reset_pins {
  puts "flat: left out as reached by the reset pins alone: $name"
}
set listing [open $out/unconstrained_${mode}_$corner.txt w]
puts -nonewline $listing $text
close $listing

# Write the worst setup and hold paths
set setup [worst_slack -max]
set hold [worst_slack -min]
sta::redirect_file_begin $out/paths_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1
sta::redirect_file_end
# Report the reset pins' worst paths through their synchronizers, which the
# integration notes turn into the time a pin may fall after its clock edge
if {$mode eq "func"} {
  set reset_groups [list \
    core_rst_n "core_clk endpoints" [get_clocks core_clk] \
    core_rst_n "in_ready and out_*" [get_ports {in_ready out_valid out_data[*] out_last}] \
    core_rst_n "reg_clk endpoints" [get_clocks reg_clk] \
    reg_rst_n "reg_clk endpoints" [get_clocks reg_clk] \
    reg_rst_n "reg_ack and reg_rdata" [get_ports {reg_ack reg_rdata[*]}]]
  sta::redirect_file_begin $out/reset_paths_$corner.txt
  foreach {pin label ends} $reset_groups {
    report_checks -from [get_ports $pin] -to $ends -path_delay max -format full -fields {slew cap} -digits 1
  }
  sta::redirect_file_end
  foreach {pin label ends} $reset_groups {
    set paths [find_timing_paths -from [get_ports $pin] -to $ends -path_delay max]
    if {[llength $paths] == 0} {
      error "no timed path from $pin to $label"
    }
    set path [lindex $paths 0]
    puts [format "flat: reset %s to %s: slack %.1f ps at %s" $pin $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }

  # Count paths on which a reset pin reaches a functional output of the other
  # clock outside a reset gate latch. Such a path forces the output at any
  # phase of its clock, so a register that captures it can see part of the
  # change. The latches' D to Q arcs are cut for the count.
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ DHLx*"]
  foreach gate $gates {
    set_disable_timing -from D -to Q $gate
  }
  set crossings [list \
    core_rst_n reg_clk {reg_ack reg_rdata[*]} \
    reg_rst_n core_clk {in_ready out_valid out_data[*] out_last}]
  foreach {pin clock ports} $crossings {
    set paths [find_timing_paths -from [get_ports $pin] -to [get_ports $ports] -path_delay max -unconstrained \
      -group_path_count 1000 -endpoint_path_count 1]
    set first none
    if {[llength $paths] > 0} {
      set first [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
    puts "flat: reset bypass $pin to $clock outputs: [llength $paths] paths, first at $first"
  }
  foreach gate $gates {
    unset_disable_timing -from D -to Q $gate
  }

  # Time each reset gate latch for a reset that reaches D as the latch
  # closes, the latest that it passes on within the cycle: the worst path
  # through Q falling is moved from its own D arrival to the closing edge.
  # The D arrival is read from the path's report, which shows it.
  puts "flat: [llength $gates] reset gate latches"
  foreach gate $gates {
    set name [get_full_name $gate]
    set closing [get_property [get_pins $name/CLK] arrival_max_fall]
    # Time the path through D again, which the constraints drop for setup
    unset_path_exceptions -setup -from [get_clocks reg_clk] -to [get_pins $name/D]
    sta::redirect_string_begin
    report_checks -fall_through [get_pins $name/Q] -path_delay max -digits 3
    set text [sta::redirect_string_end]
    set listing [open $out/reset_gate_$corner.txt w]
    puts -nonewline $listing $text
    close $listing
    if {[string match "*No paths found*" $text]} {
      puts "flat: reset gate $name: no timed path"
      continue
    }
    set pattern "^\\s+\\S+\\s+(\\S+) v [string map {. \\. [ \\[ ] \\]} $name]/D "
    if {![regexp -line {^Endpoint: (\S+)} $text -> endpoint]
        || ![regexp -line $pattern $text -> d_arrival]
        || ![regexp -line {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "no readable path through the falling Q of $name (listing in $out/reset_gate_$corner.txt)"
    }
    set worst [expr {$slack + $d_arrival - $closing}]
    puts [format "flat: reset gate %s: slack %.1f ps at %s for a reset at the closing edge (%.1f ps)" \
      $name $worst $endpoint $closing]
  }
}

puts [format "flat: result mode %s corner %s setup_ps %.1f hold_ps %.1f unconstrained %d unannotated %d" \
  $mode $corner $setup $hold $unconstrained $unannotated]

# Collect the clock sinks: register and memory clock pins, clock gates aside
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
    dict set sinks [get_full_name $pin] $pin
  }
}

# Take every clock pin of a memory, because a write clock launches nothing and
# so is not a register clock to the timer
foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# Write the late and early clock arrival at every sink
set listing [open $out/latency_${mode}_$corner.txt w]
puts $listing "# clock, late and early latency (ps) of the rising edge, sink pin"
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "flat: sink $name is reached by [llength $clocks] clocks"
    set clock none
  } else {
    set clock [get_name [lindex $clocks 0]]
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $listing [format "%s %.1f %.1f %s" $clock $late $early $name]
}
close $listing
puts "flat: [dict size $sinks] clock sinks written to $out/latency_${mode}_$corner.txt"
puts "flat: session done"
