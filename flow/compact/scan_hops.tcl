# Scan chains stitched again along the clock tree's leaves, before hold repair

set ::scan_hop_cap 20.0
set ::scan_hop_corner fast
set ::scan_hop_skew_limit 8.0
set ::scan_hop_link 6.0
set ::scan_hop_setup_floor 50.0
set ::scan_hop_delay_per_um 2.5

# pin centre in microns
proc scan_hop_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc scan_hop_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# box around points, and the Manhattan gap between two boxes
proc scan_hop_box {points} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc scan_hop_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, $bx0 - $ax1, $ax0 - $bx1) + max(0.0, $by0 - $ay1, $ay0 - $by1)}]
}

# SI pins and scan output buffer inputs that a net reaches through buffers and inverters
proc scan_hop_stops {net} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "SI"} {
        lappend stops $iterm
      }
    } elseif {[info exists ::scan_hop_out_buffer([$inst getName])]} {
      lappend stops $iterm
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend stops {*}[scan_hop_stops $output]
      }
    }
  }
  return $stops
}

# Placement's repair put some SI pins behind a buffer or inverter of their own. Such a pin
# keeps its net, and so its flop keeps its predecessor, because that cell would drive nothing
# once the pin left it.
proc scan_hop_sole_load {iterm} {
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && ![string match SDFH* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# chain from scan_in to the scan output buffer
proc scan_hop_trace {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set kept {}
  while {1} {
    set stops [scan_hop_stops $net]
    if {[llength $stops] != 1} {
      set after [expr {[llength $flops] ? [lindex $flops end] : "scan_in\[$index\]"}]
      utl::error FLW 952 "scan chain $index has [llength $stops] scan inputs after $after"
    }
    set stop [lindex $stops 0]
    set name [[$stop getInst] getName]
    if {[llength $flops] == 0} {
      set in_net [$stop getNet]
    } else {
      set ::scan_hop_branch([lindex $flops end]) [$stop getNet]
      if {[scan_hop_sole_load $stop]} {
        lappend kept $name
      }
    }
    if {[info exists ::scan_hop_out_buffer($name)]} {
      if {$::scan_hop_out_buffer($name) != $index} {
        utl::error FLW 953 "scan chain $index ends at scan_out\[$::scan_hop_out_buffer($name)\]"
      }
      return [dict create flops $flops in_net $in_net out_pin $stop kept $kept]
    }
    if {[dict exists $::scan_hop_seen $name]} {
      utl::error FLW 954 "scan chain $index meets $name a second time"
    }
    dict set ::scan_hop_seen $name $index
    lappend flops $name
    set net [[[$stop getInst] findITerm QN] getNet]
  }
}

# Pins, leaf, early arrival and setup slack of a flop. The earliest arrival over the corners is
# the fast corner's early one, and the worst setup slack the slow corner's.
proc scan_hop_flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  set ::scan_hop_inst($name) $inst
  set ::scan_hop_si($name) [scan_hop_point [$inst findITerm SI]]
  set ::scan_hop_qn($name) [scan_hop_point [$inst findITerm QN]]
  set clock [$inst findITerm CLK]
  set ::scan_hop_leaf($name) [[$clock getNet] getName]
  set ::scan_hop_early($name) [get_property [sta::db_to_sta_pin $clock] arrival_min_rise]
  set ::scan_hop_slack($name) [expr {min(1000.0, [get_property [sta::db_to_sta_pin [$inst findITerm QN]] slack_max])}]
}

# late capture arrivals at the fast corner, from the hold checks of the SI pins
proc scan_hop_late_arrivals {names} {
  set pins [lmap name $names {sta::db_to_sta_pin [$::scan_hop_inst($name) findITerm SI]}]
  set ends [find_timing_paths -path_delay min -corner $::scan_hop_corner -to $pins \
    -group_path_count [llength $pins] -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    utl::error FLW 955 "no hold checks at the SI pins"
  }
  set ratios {}
  foreach end $ends {
    set name [[sta::sta_to_db_inst [sta::Pin_instance [$end pin]]] getName]
    set ::scan_hop_late($name) [expr {[$end target_clk_arrival] * 1e12}]
    lappend ratios [expr {$::scan_hop_late($name) / $::scan_hop_early($name)}]
  }
  set ratios [lsort -real $ratios]
  set ::scan_hop_excess [expr {[lindex $ratios [expr {[llength $ratios] / 2}]] - 1.0}]
  foreach name $names {
    if {![info exists ::scan_hop_late($name)]} {
      set ::scan_hop_late($name) [expr {(1.0 + $::scan_hop_excess) * $::scan_hop_early($name)}]
    }
  }
}

# clock nets from a leaf up to the port, each with the early arrival at its driver
proc scan_hop_tree {net_name} {
  if {[info exists ::scan_hop_tree($net_name)]} {
    return $::scan_hop_tree($net_name)
  }
  set path {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set path [list $net_name [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]]
    set inst [$iterm getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend path {*}[scan_hop_tree [[$input getNet] getName]]
    }
  }
  set ::scan_hop_tree($net_name) $path
  return $path
}

# The hold check of a hop takes the late capture arrival against the early launch arrival,
# less the pessimism of their common path. At the fast corner late over early is close to one
# ratio all along the tree (1.15 here, with 5% OCV and the slower slews), so that pessimism is
# the ratio's excess times the early arrival at the last common driver.
proc scan_hop_common {launch capture} {
  if {[info exists ::scan_hop_common($launch,$capture)]} {
    return $::scan_hop_common($launch,$capture)
  }
  set above [dict create {*}[scan_hop_tree $capture]]
  set common 0.0
  foreach {net early} [scan_hop_tree $launch] {
    if {[dict exists $above $net]} {
      set common $early
      break
    }
  }
  set ::scan_hop_common($launch,$capture) $common
  set ::scan_hop_common($capture,$launch) $common
  return $common
}

proc scan_hop_skew {launch capture} {
  set common [scan_hop_common $::scan_hop_leaf($launch) $::scan_hop_leaf($capture)]
  return [expr {$::scan_hop_late($capture) - $::scan_hop_early($launch) - $::scan_hop_excess * $common}]
}

# units: synchronizer pairs and flops held to their predecessor travel together
proc scan_hop_units {chain} {
  set kept [dict get $chain kept]
  set units {}
  set unit {}
  set previous ""
  foreach name [dict get $chain flops] {
    set second [regexp {^(.*sync\.)second(.*)$} $name -> head tail]
    if {$second && $previous ne "${head}first$tail"} {
      utl::error FLW 956 "synchronizer stage $name does not follow its first stage"
    }
    if {[llength $unit] && !$second && $name ni $kept} {
      lappend units $unit
      set unit {}
    }
    lappend unit $name
    set previous $name
  }
  if {[regexp {sync\.first} $previous]} {
    utl::error FLW 957 "scan chain ends on synchronizer stage $previous"
  }
  lappend units $unit
  return $units
}

# Groups of units that hops within the cap join. Every group but the first needs a long hop
# into it, so their count less one is the fewest long hops that any order can have.
proc scan_hop_groups {units} {
  set cell $::scan_hop_cap
  set count 0
  foreach unit $units {
    lassign $::scan_hop_si([lindex $unit 0]) x y
    lappend by_entry([expr {int($x / $cell)}],[expr {int($y / $cell)}]) $count
    lassign $::scan_hop_qn([lindex $unit end]) x y
    lappend by_exit([expr {int($x / $cell)}],[expr {int($y / $cell)}]) $count
    set free($count) 1
    incr count
  }
  set groups 0
  for {set seed 0} {$seed < $count} {incr seed} {
    if {![info exists free($seed)]} {
      continue
    }
    incr groups
    unset free($seed)
    set queue [list $seed]
    while {[llength $queue]} {
      set unit [lindex $units [lindex $queue end]]
      set queue [lrange $queue 0 end-1]
      set exit $::scan_hop_qn([lindex $unit end])
      set entry $::scan_hop_si([lindex $unit 0])
      foreach {point table side} [list $exit by_entry 0 $entry by_exit end] {
        lassign $point x y
        set column [expr {int($x / $cell)}]
        set row [expr {int($y / $cell)}]
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![info exists ${table}($key)]} {
              continue
            }
            foreach other [set ${table}($key)] {
              if {![info exists free($other)]} {
                continue
              }
              set name [lindex $units $other $side]
              set pin [expr {$side eq "0" ? $::scan_hop_si($name) : $::scan_hop_qn($name)}]
              if {[scan_hop_distance $point $pin] <= $::scan_hop_cap} {
                unset free($other)
                lappend queue $other
              }
            }
          }
        }
      }
    }
  }
  return $groups
}

# Figures of a chain. A hop inside a unit is fixed. A leaf crossing is captured later where the
# capture clock's early arrival is the later one, and the hold skew is that of scan_hop_skew.
proc scan_hop_figures {index chain when} {
  set flops [dict get $chain flops]
  set units [scan_hop_units $chain]
  set fixed {}
  foreach unit $units {
    foreach name [lrange $unit 1 end] {
      dict set fixed $name 1
    }
  }
  set leaves {}
  set over 0
  set held 0
  set long_hops {}
  set total 0.0
  set longest 0.0
  set crossings 0
  set later 0
  set latest 0.0
  set worst -1e9
  set previous ""
  foreach name $flops {
    dict set leaves $::scan_hop_leaf($name) 1
    if {$previous ne ""} {
      set length [scan_hop_distance $::scan_hop_qn($previous) $::scan_hop_si($name)]
      set total [expr {$total + $length}]
      set longest [expr {max($longest, $length)}]
      if {$length > $::scan_hop_cap} {
        incr over
        if {[dict exists $fixed $name]} {
          incr held
        } else {
          lappend long_hops [format "%.1f um from %s to %s" $length $previous $name]
        }
      }
      if {$::scan_hop_leaf($name) ne $::scan_hop_leaf($previous)} {
        incr crossings
        set skew [expr {$::scan_hop_early($name) - $::scan_hop_early($previous)}]
        if {$skew > 0} {
          incr later
          set latest [expr {max($latest, $skew)}]
        }
      }
      set worst [expr {max($worst, [scan_hop_skew $previous $name])}]
    }
    set previous $name
  }
  utl::info FLW 958 [format "scan chain %d %s: %d flops, %d leaves, %d hops over %.0f um (%d fixed,\
    %d others, of which any order has %d), SI wire %.0f um, longest %.1f um, %d of %d leaf crossings\
    captured later (by up to %.1f ps), worst hold skew %.1f ps" $index $when [llength $flops] \
    [dict size $leaves] $over $::scan_hop_cap $held [llength $long_hops] [expr {[scan_hop_groups $units] - 1}] \
    $total $longest $later $crossings $latest $worst]
  return $long_hops
}

# Clusters of a chain: the units of one leaf that lie within the link distance of one
# another, and on its own each unit that leaves from another leaf or far from where it
# enters. A gated leaf can spread over a whole register bank between other leaves' flops.
proc scan_hop_centre {unit} {
  lassign $::scan_hop_si([lindex $unit 0]) x0 y0
  lassign $::scan_hop_qn([lindex $unit end]) x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc scan_hop_split {units} {
  set centres [lmap unit $units {scan_hop_centre $unit}]
  set left {}
  for {set k 0} {$k < [llength $units]} {incr k} {
    lappend left $k
  }
  set clusters {}
  while {[llength $left]} {
    set members [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set k 0} {$k < [llength $members]} {incr k} {
      set centre [lindex $centres [lindex $members $k]]
      set far {}
      foreach other $left {
        if {[scan_hop_distance $centre [lindex $centres $other]] <= $::scan_hop_link} {
          lappend members $other
        } else {
          lappend far $other
        }
      }
      set left $far
    }
    lappend clusters [lmap member $members {lindex $units $member}]
  }
  return $clusters
}

proc scan_hop_cluster {id units} {
  set entries {}
  set exits {}
  set points {}
  set rank 0.0
  foreach unit $units {
    lappend entries [lindex $unit 0]
    lappend exits [lindex $unit end]
    foreach name $unit {
      lappend points $::scan_hop_si($name) $::scan_hop_qn($name)
      set rank [expr {$rank + $::scan_hop_rank($name)}]
    }
  }
  set ::scan_hop_members($id) $units
  set ::scan_hop_place($id) [expr {2 * $rank / [llength $points]}]
  if {[llength $units] == 1 && [llength [lindex $units 0]] > 1} {
    set ::scan_hop_box_in($id) [scan_hop_box [list $::scan_hop_si([lindex $entries 0])]]
    set ::scan_hop_box_out($id) [scan_hop_box [list $::scan_hop_qn([lindex $exits 0])]]
  } else {
    set ::scan_hop_box_in($id) [scan_hop_box $points]
    set ::scan_hop_box_out($id) $::scan_hop_box_in($id)
  }
  set ::scan_hop_leaf_in($id) $::scan_hop_leaf([lindex $entries 0])
  set ::scan_hop_leaf_out($id) $::scan_hop_leaf([lindex $exits 0])
  set late 0.0
  foreach name $entries {
    set late [expr {$late + $::scan_hop_late($name)}]
  }
  set early 0.0
  set slack -1e9
  foreach name $exits {
    set early [expr {$early + $::scan_hop_early($name)}]
    set slack [expr {max($slack, $::scan_hop_slack($name))}]
  }
  set ::scan_hop_slack_out($id) $slack
  set ::scan_hop_late_in($id) [expr {$late / [llength $entries]}]
  set ::scan_hop_early_out($id) [expr {$early / [llength $exits]}]
}

# A hop's length, charged steeply past the cap and past what the launching flop's setup slack
# leaves above the floor. Each micron of SI wire is taken at 2.5 ps on the QN net's paths: one
# 48 um hop from an SDFHx1 cost its paths 107 ps at SS, most of it in the slower slew.
proc scan_hop_length_cost {length launch} {
  set room [expr {$launch eq "" ? 1e9 : $::scan_hop_slack($launch) - $::scan_hop_setup_floor}]
  return [expr {$length + 20.0 * max(0.0, $length - $::scan_hop_cap) \
    + 10.0 * max(0.0, $::scan_hop_delay_per_um * $length - $room)}]
}

# Cost from one cluster to the next: the gap as for a hop, from the cluster's best exit, and the
# hold skew, charged steeply past its limit. The gap between boxes under-reads the hop, so its
# charge starts at 3/4 of the cap.
proc scan_hop_cost {from to} {
  set gap [scan_hop_gap $::scan_hop_box_out($from) $::scan_hop_box_in($to)]
  set cost [expr {$gap + 20.0 * max(0.0, $gap - 0.75 * $::scan_hop_cap)}]
  if {$from eq "start"} {
    return $cost
  }
  set room [expr {$::scan_hop_slack_out($from) - $::scan_hop_setup_floor}]
  set cost [expr {$cost + 10.0 * max(0.0, $::scan_hop_delay_per_um * $gap - $room)}]
  if {$to eq "end"} {
    return $cost
  }
  set common [scan_hop_common $::scan_hop_leaf_out($from) $::scan_hop_leaf_in($to)]
  set skew [expr {$::scan_hop_late_in($to) - $::scan_hop_early_out($from) - $::scan_hop_excess * $common}]
  return [expr {$cost + max(0.0, $skew) + 5.0 * max(0.0, $skew - $::scan_hop_skew_limit)}]
}

# running costs along a sequence, forward and backward, and the position of each node
proc scan_hop_prefix {sequence cost_name position_name} {
  upvar 1 $cost_name cost $position_name position
  set forward [list 0.0 0.0]
  set backward [list 0.0 0.0]
  set last [expr {[llength $sequence] - 2}]
  for {set k 1} {$k < $last} {incr k} {
    set a [lindex $sequence $k]
    set b [lindex $sequence [expr {$k + 1}]]
    lappend forward [expr {[lindex $forward end] + $cost($a,$b)}]
    lappend backward [expr {[lindex $backward end] + $cost($b,$a)}]
  }
  set k 0
  foreach id $sequence {
    set position($id) $k
    incr k
  }
  return [list $forward $backward]
}

# nearest first, forwards from the first node or backwards from the last
proc scan_hop_nearest {from ids cost_name forward} {
  upvar 1 $cost_name cost
  set sequence [list $from]
  set left $ids
  while {[llength $left]} {
    set current [lindex $sequence end]
    set best ""
    foreach id $left {
      set value [expr {$forward ? $cost($current,$id) : $cost($id,$current)}]
      if {$best eq "" || $value < $best_value} {
        set best $id
        set best_value $value
      }
    }
    lappend sequence $best
    set left [lsearch -all -inline -not -exact $left $best]
  }
  return [expr {$forward ? $sequence : [lreverse $sequence]}]
}

# Reversals, and moves of one to eight nodes, that join a node to one of its 16 nearest, for as
# long as they lower the total cost. The first and last nodes stay in place.
proc scan_hop_improve {sequence cost_name} {
  upvar 1 $cost_name cost
  set head [lindex $sequence 0]
  set tail [lindex $sequence end]
  set ids [lrange $sequence 1 end-1]
  foreach id $ids {
    set cost($id,$head) 0.0
    set cost($tail,$id) 0.0
  }
  set cost($head,$tail) 0.0
  foreach a [list $head {*}$ids $tail] {
    set ranked [lsort -real -index 1 [lmap b $ids {
      if {$a eq $b} {
        continue
      }
      list $b [expr {min($cost($a,$b), $cost($b,$a))}]
    }]]
    set near($a) [lmap entry [lrange $ranked 0 15] {lindex $entry 0}]
  }

  set last [llength $ids]
  set improved 1
  while {$improved} {
    set improved 0
    lassign [scan_hop_prefix $sequence cost position] forward backward

    # reversals
    for {set i 1} {$i <= $last} {incr i} {
      foreach side {before after} {
        set anchor [lindex $sequence [expr {$side eq "before" ? $i - 1 : $i + 1}]]
        foreach other $near($anchor) {
          set k $position($other)
          lassign [expr {$side eq "before" ? [list $i $k] : [list $k $i]}] from to
          if {$from < 1 || $to > $last || $to <= $from} {
            continue
          }
          set before [lindex $sequence [expr {$from - 1}]]
          set first [lindex $sequence $from]
          set end [lindex $sequence $to]
          set after [lindex $sequence [expr {$to + 1}]]
          set delta [expr {$cost($before,$end) + $cost($first,$after) - $cost($before,$first) - $cost($end,$after) \
            + [lindex $backward $to] - [lindex $backward $from] - [lindex $forward $to] + [lindex $forward $from]}]
          if {$delta < -1e-6} {
            set sequence [lreplace $sequence $from $to {*}[lreverse [lrange $sequence $from $to]]]
            lassign [scan_hop_prefix $sequence cost position] forward backward
            set improved 1
            break
          }
        }
      }
    }

    # moves, either way round
    for {set length 1} {$length <= 8} {incr length} {
      for {set i 1} {$i + $length - 1 <= $last} {incr i} {
        set j [expr {$i + $length - 1}]
        set first [lindex $sequence $i]
        set end [lindex $sequence $j]
        set before [lindex $sequence [expr {$i - 1}]]
        set after [lindex $sequence [expr {$j + 1}]]
        set removed [expr {$cost($before,$after) - $cost($before,$first) - $cost($end,$after)}]
        set turned [expr {[lindex $backward $j] - [lindex $backward $i] - [lindex $forward $j] + [lindex $forward $i]}]
        set places {}
        foreach other [concat $near($first) $near($end)] {
          lappend places $position($other) [expr {$position($other) - 1}]
        }
        foreach p [lsort -integer -unique $places] {
          if {$p < 0 || $p > $last || ($p >= $i - 1 && $p <= $j)} {
            continue
          }
          set a [lindex $sequence $p]
          set b [lindex $sequence [expr {$p + 1}]]
          set straight [expr {$removed + $cost($a,$first) + $cost($end,$b) - $cost($a,$b)}]
          set reversed [expr {$removed + $cost($a,$end) + $cost($first,$b) - $cost($a,$b) + $turned}]
          if {min($straight, $reversed) < -1e-6} {
            set segment [lrange $sequence $i $j]
            if {$reversed < $straight} {
              set segment [lreverse $segment]
            }
            set rest [lreplace $sequence $i $j]
            set sequence [linsert $rest [expr {$p < $i ? $p + 1 : $p + 1 - $length}] {*}$segment]
            lassign [scan_hop_prefix $sequence cost position] forward backward
            set improved 1
            break
          }
        }
      }
    }
  }
  return $sequence
}

# units of one cluster, from where the chain arrives to the unit that leaves nearest the next
# cluster, nearest first and then improved
proc scan_hop_path {units previous next_box} {
  set count [llength $units]
  if {$count < 2} {
    return $units
  }
  set point [expr {$previous eq "" ? [lrange $::scan_hop_box_out(start) 0 1] : $::scan_hop_qn($previous)}]
  for {set a 0} {$a < $count} {incr a} {
    set exit $::scan_hop_qn([lindex $units $a end])
    set launch [lindex $units $a end]
    set cost(start,$a) [scan_hop_length_cost [scan_hop_distance $point $::scan_hop_si([lindex $units $a 0])] $previous]
    set cost($a,end) [scan_hop_length_cost [scan_hop_gap [scan_hop_box [list $exit]] $next_box] $launch]
    for {set b 0} {$b < $count} {incr b} {
      if {$a != $b} {
        set cost($a,$b) [scan_hop_length_cost [scan_hop_distance $exit $::scan_hop_si([lindex $units $b 0])] $launch]
      }
    }
  }

  set ids {}
  for {set a 0} {$a < $count} {incr a} {
    lappend ids $a
  }
  set sequence [scan_hop_improve [list {*}[scan_hop_nearest start $ids cost 1] end] cost]
  return [lmap a [lrange $sequence 1 end-1] {lindex $units $a}]
}

# New unit order of a chain. The cluster order is improved from three starts, and the cheapest
# kept: the old chain's order, which runs in bands from its scan input to its scan output
# buffer, and nearest first from either end.
proc scan_hop_order {chain} {
  set units [scan_hop_units $chain]
  set position 0
  foreach name [dict get $chain flops] {
    set ::scan_hop_rank($name) [incr position]
  }
  foreach name {members place box_in box_out leaf_in leaf_out late_in early_out slack_out} {
    array unset ::scan_hop_$name
  }

  # ends
  set in_net [dict get $chain in_net]
  set driver ""
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [scan_hop_point $iterm]
    }
  }
  if {$driver eq ""} {
    set box [[lindex [$in_net getBTerms] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set driver [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set ::scan_hop_box_out(start) [scan_hop_box [list $driver]]
  set out_pin [dict get $chain out_pin]
  set ::scan_hop_box_in(end) [scan_hop_box [list [scan_hop_point $out_pin]]]
  set tail end
  if {[scan_hop_sole_load $out_pin]} {
    scan_hop_cluster tail [list [lindex $units end]]
    set ::scan_hop_box_in(end) $::scan_hop_box_out(tail)
    set units [lrange $units 0 end-1]
    set tail tail
  }

  # clusters
  set by_leaf {}
  set ids {}
  set count 0
  foreach unit $units {
    set first [lindex $unit 0]
    set last [lindex $unit end]
    if {$::scan_hop_leaf($first) eq $::scan_hop_leaf($last) \
        && [scan_hop_distance $::scan_hop_si($first) $::scan_hop_qn($last)] <= $::scan_hop_link} {
      dict lappend by_leaf $::scan_hop_leaf($first) $unit
    } else {
      scan_hop_cluster unit[incr count] [list $unit]
      lappend ids unit$count
    }
  }
  dict for {leaf members} $by_leaf {
    foreach cluster [scan_hop_split $members] {
      scan_hop_cluster leaf[incr count] $cluster
      lappend ids leaf$count
    }
  }

  # cluster order
  foreach from [list start {*}$ids] {
    foreach to [list {*}$ids $tail] {
      if {$from ne $to} {
        set cost($from,$to) [scan_hop_cost $from $to]
      }
    }
  }
  set ranked [lmap entry [lsort -real -index 1 [lmap id $ids {list $id $::scan_hop_place($id)}]] {lindex $entry 0}]
  set starts [list [list start {*}$ranked $tail]]
  lappend starts [list {*}[scan_hop_nearest start $ids cost 1] $tail]
  lappend starts [list start {*}[scan_hop_nearest $tail $ids cost 0]]
  set best ""
  foreach candidate $starts {
    set candidate [scan_hop_improve $candidate cost]
    set total 0.0
    foreach a [lrange $candidate 0 end-1] b [lrange $candidate 1 end] {
      set total [expr {$total + $cost($a,$b)}]
    }
    if {$best eq "" || $total < $best} {
      set best $total
      set sequence [lrange $candidate 1 end]
    }
  }
  if {$tail eq "end"} {
    set sequence [lrange $sequence 0 end-1]
  }

  # units of each cluster
  set previous ""
  set order {}
  foreach id $sequence next [lrange $sequence 1 end] {
    set next_box [expr {$next eq "" ? $::scan_hop_box_in(end) : $::scan_hop_box_in($next)}]
    set path [scan_hop_path $::scan_hop_members($id) $previous $next_box]
    lappend order {*}$path
    set previous [lindex $path end end]
  }
  return $order
}

# Repair moved the SI load of some flops onto a buffer or inverter of the flop's own, away from
# a critical QN net. The flop's new successor takes that net where its driver is no farther
# than the flop's QN pin, give or take 3 um, and the QN net otherwise.
proc scan_hop_net {launch pin} {
  set own [[$::scan_hop_inst($launch) findITerm QN] getNet]
  set branch $::scan_hop_branch($launch)
  if {[$branch getId] == [$own getId]} {
    return $own
  }
  set target [scan_hop_point $pin]
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [scan_hop_point $iterm]
    }
  }
  if {[scan_hop_distance $driver $target] <= [scan_hop_distance $::scan_hop_qn($launch) $target] + 3.0} {
    return $branch
  }
  return $own
}

# SI pins, and the scan output buffer's input, onto their new predecessors
proc scan_hop_stitch {chain order} {
  set launch ""
  foreach unit $order {
    set si [$::scan_hop_inst([lindex $unit 0]) findITerm SI]
    set net [expr {$launch eq "" ? [dict get $chain in_net] : [scan_hop_net $launch $si]}]
    if {[[$si getNet] getId] != [$net getId]} {
      $si disconnect
      $si connect $net
    }
    set launch [lindex $unit end]
  }
  set out_pin [dict get $chain out_pin]
  if {![scan_hop_sole_load $out_pin]} {
    set net [scan_hop_net $launch $out_pin]
    if {[[$out_pin getNet] getId] != [$net getId]} {
      $out_pin disconnect
      $out_pin connect $net
    }
  }
}

# Each chain keeps its flops, clock, scan ports and synchronizer pairs. Its flops run leaf by
# leaf, in an order that keeps hops short and crosses from a later leaf to an earlier one, so
# that the SI hops need few hold buffers.
proc scan_hop_repair {} {
  set block [ord::get_db_block]
  foreach name {scan_hop_out_buffer scan_hop_late scan_hop_tree scan_hop_common} {
    array unset ::$name
  }
  for {set index 0} {$index < 8} {incr index} {
    foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set ::scan_hop_out_buffer([[$iterm getInst] getName]) $index
      }
    }
  }

  set ::scan_hop_seen {}
  set chains {}
  for {set index 0} {$index < 8} {incr index} {
    set chain [scan_hop_trace $index]
    set previous ""
    foreach name [dict get $chain flops] {
      scan_hop_flop $name
      # setup slack as if the flop had no SI wire
      if {$previous ne ""} {
        set length [scan_hop_distance $::scan_hop_qn($previous) $::scan_hop_si($name)]
        set ::scan_hop_slack($previous) [expr {$::scan_hop_slack($previous) + $::scan_hop_delay_per_um * $length}]
      }
      set previous $name
    }
    lappend chains $chain
  }
  scan_hop_late_arrivals [dict keys $::scan_hop_seen]

  set index 0
  foreach chain $chains {
    scan_hop_figures $index $chain before
    scan_hop_stitch $chain [scan_hop_order $chain]
    incr index
  }

  # the new chains, traced again
  set ::scan_hop_seen {}
  for {set index 0} {$index < 8} {incr index} {
    set chain [scan_hop_trace $index]
    if {[lsort [dict get $chain flops]] ne [lsort [dict get [lindex $chains $index] flops]]} {
      utl::error FLW 959 "scan chain $index lost or gained flops in the new order"
    }
    foreach hop [scan_hop_figures $index $chain after] {
      utl::info FLW 960 "scan chain $index keeps a long hop, $hop"
    }
  }
}
