# Start of a functional ECO round on a routed database, its netlist queries and edits, and the
# placement of its new cells

source eco/round_start.tcl
set out_dir $::env(ECO_OUT)
set db [ord::get_db]

set report [open $out_dir/round.txt w]
puts $report [format "clk period %.1f ps" [get_property [get_clocks clk] period]]
record_slack $report before
record_link_mask $report before

set start_cells [start_state $block]

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc function {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "" name
  regsub {x[0-9p]+$} $name "" name
  return $name
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $pins
}

proc input_nets {inst} {
  set nets {}
  foreach {pin net} [input_pins $inst] {
    lappend nets $net
  }
  return $nets
}

# load pins of a net, as cell and pin pairs
proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# an inverter or a buffer on the net, if it has one
proc inverted {net {kind INV}} {
  foreach load [load_pins $net] {
    set inst [lindex $load 0]
    if {[function $inst] eq $kind} {
      return [pin_net $inst Y]
    }
  }
  return NULL
}

# edits

set added {}
set beside {}
set touched {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# A new cell may be placed beside the driver of one of its inputs, which keeps a weak or late
# net short; otherwise it goes to the middle of its pins.
proc add_cell {master name inputs {beside NULL}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict set ::beside $name $beside
  set output [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $output
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  touch $output
  lappend ::added $name
  return $output
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc need_inverted {net name} {
  set result [inverted $net]
  if {$result eq "NULL"} {
    set result [add_cell INVx1_ASAP7_75t_R $name [list A $net]]
  }
  return $result
}

# New cells start beside their chosen driver or at the middle of their pins, and go to the
# nearest site clear of other nets' M2 wires and V1 and V2 vias, which the router holds.
proc place_added {} {
  foreach name $::added {
    set inst [find_cell $name]
    set net [dict get $::beside $name]
    if {$net ne "NULL"} {
      $inst setLocation {*}[[driver $net] getLocation]
      $inst setPlacementStatus PLACED
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] ni $::added} {
          lassign [[$other getInst] getLocation] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
    }
    if {$count == 0} {
      error "$name has no placed neighbour"
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  remove_fillers
  place_clear $::block $::added
  fill_rows
}

# The edits keep every start cell, the new cells go to free sites, and no start cell moves;
# only fill gives way. The touched nets lose their wires, and the round's netlist and DEF are
# written with its record.
proc finish_functional_round {report start_cells out_dir} {
  list_edits $::block $start_cells any
  place_added
  dict for {name state} $start_cells {
    if {[string match FILLER* $name]} {
      continue
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne [lindex $state 1]} {
      error "start cell $name moved or removed"
    }
  }

  unroute $::touched $out_dir/touched.txt
  puts $report "edits: [llength $::added] cells added, [dict size $::touched] nets to route"
  foreach name $::added {
    puts $report "added $name [[[find_cell $name] getMaster] getName]"
  }
  close $report
  write_round $::block $::physical $out_dir
}
