# Revision B, functional round 2: an APB reset abandons a context access
#
# The core takes a context access's direction, field and data into the token lanes when it takes
# the request, starts the access in the lane only while it still sees the request, drops one
# whose request falls before that, and leaves unanswered one whose request falls while it is in
# the lane. A lane's claim on its next slot lapses once nothing waits.

source eco/functional_round.tcl

# The flop output that a net carries through buffers and inverters, as {flop Q} or {flop QN},
# or {gate function} where logic drives it
proc source_of {net} {
  set inverted 0
  while 1 {
    set gate [driver $net]
    set master [[$gate getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master] && ![string match HB1* $master]} {
      break
    }
    set net [pin_net $gate A]
  }
  if {[[$gate getMaster] isSequential]} {
    return [list [$gate getName] [expr {$inverted ? "Q" : "QN"}]]
  }
  return [list [$gate getName] [function $gate]]
}

proc expect_source {net flop output} {
  set found [source_of $net]
  if {$found ne [list [[find_cell $flop] getName] $output]} {
    error "[$net getName] carries $found, not $flop $output"
  }
}

# a synthesis gate of the frozen base, checked against its function
proc base_gate {name kind} {
  set gate [find_cell $name]
  if {[function $gate] ne $kind} {
    error "$name is [function $gate], not $kind"
  }
  return $gate
}

# flops of the sequence and the request synchronizer
set state0 {u_regs.state[0]$_DFFE_PP_}
set state1 {u_regs.state[1]$_DFFE_PP_}
set acknowledge {u_regs.acknowledge$_DFFE_PP_}
set not_requested [pin_net [find_cell {u_regs.u_request_sync.second$_DFF_P_}] QN]
set requested [add_cell INVx1_ASAP7_75t_R eco_requested [list A $not_requested] $not_requested]
set not_idle0 [pin_net [find_cell $state0] QN]
set not_idle1 [pin_net [find_cell $state1] QN]
set context0 [need_inverted $not_idle0 eco_state0]
expect_source $context0 $state0 Q

set next0 [pin_net [find_cell $state0] D]
set next1 [pin_net [find_cell $state1] D]
set next_acknowledge [pin_net [find_cell $acknowledge] D]

# WAIT with a lane's context_done: an AND3 of the state and the OR4 over the four lanes
set wait_done_gate [base_gate _069470_ AND3]
expect_source [pin_net $wait_done_gate A] $state0 QN
expect_source [pin_net $wait_done_gate B] $state1 Q
set done_gate [driver [pin_net $wait_done_gate C]]
if {[function $done_gate] ne "OR4"} {
  error "context_done is no OR4"
}
set wait_done [pin_net $wait_done_gate Y]

# Drop and no answer. In CONTEXT without the request the next state is IDLE; in WAIT with
# context_done and without the request it is IDLE with the acknowledge low.
set keep_context [add_cell NAND3xp33_ASAP7_75t_R eco_keep_context \
  [list A $context0 B $not_idle1 C $not_requested]]
set keep_wait [add_cell NAND2xp5_ASAP7_75t_R eco_keep_wait [list A $wait_done B $not_requested]]
reconnect [find_cell $state0] D [add_cell AND3x1_ASAP7_75t_R eco_next0 \
  [list A $next0 B $keep_context C $keep_wait] $next0]
reconnect [find_cell $state1] D [add_cell AND3x1_ASAP7_75t_R eco_next1 \
  [list A $next1 B $keep_context C $keep_wait] $next1]
reconnect [find_cell $acknowledge] D [add_cell AND2x2_ASAP7_75t_R eco_next_acknowledge \
  [list A $next_acknowledge B $keep_wait] $next_acknowledge]

# The response takes a context answer only with the request. WAIT with context_done drives the
# response's load select (an OR2 with the plain answer), the read data's AND2 and the sequence.
set answer [add_cell AND2x2_ASAP7_75t_R eco_answer_context [list A $wait_done B $requested] $wait_done]
foreach {name kind pin} {_083984_ OR2 B _069471_ AND2 B} {
  set gate [base_gate $name $kind]
  if {[pin_net $gate $pin] ne $wait_done} {
    error "$name/$pin does not take WAIT with context_done"
  }
  reconnect $gate $pin $answer
}

# Take: IDLE with a request that is no plain access. The start's next-state logic has both terms,
# ahead of the context_go terms that its other states add. State bit 0 takes the AO21 of IDLE and
# begin_access, and state bit 1 takes an OA331 whose B2 is the plain access (an OA21 on
# begin_access).
set next_gate0 [driver $next0]
set begins [driver [pin_net $next_gate0 A2]]
if {[function $next_gate0] ne "AO32" || [function $begins] ne "OR3"} {
  error "state bit 0: no AO32 on an OR3 of its next-state terms"
}
set begin_access NULL
foreach net [input_nets $begins] {
  set gate [driver $net]
  if {[function $gate] eq "AO21"} {
    set idle [pin_net $gate A1]
    set begin_access [pin_net $gate A2]
  }
}
if {$begin_access eq "NULL"} {
  error "state bit 0: no AO21 of IDLE and begin_access"
}
set idle_gate [driver $idle]
if {[function $idle_gate] ne "AND2"
    || [lsort [lmap net [input_nets $idle_gate] {lindex [source_of $net] 1}]] ne {QN QN}} {
  error "[$idle getName] is no IDLE decode"
}
set next_gate1 [driver $next1]
set plain_terms [driver [pin_net $next_gate1 A2]]
if {[function $next_gate1] ne "AO32" || [function $plain_terms] ne "OA331"} {
  error "state bit 1: no AO32 on an OA331"
}
set plain [pin_net $plain_terms B2]
if {[function [driver $plain]] ne "OA21" || [pin_net [driver $plain] B] ne $begin_access} {
  error "state bit 1: [$plain getName] is no plain access on begin_access"
}
set not_plain [add_cell INVx1_ASAP7_75t_R eco_not_plain [list A $plain] $plain]
set take_inputs [list A $idle B $begin_access C $not_plain]
set take [add_cell AND3x2_ASAP7_75t_R eco_take $take_inputs $begin_access]
set not_take [add_cell NAND3x1_ASAP7_75t_R eco_not_take $take_inputs $take]

# Each lane's access registers load through a mux whose select tree starts at one gate, which
# takes the lane's context_go and its reset: an OR2 gives the load, an AND2 its inverse.
proc buffer_master {inst} {
  return [regexp {^(BUF|INV|HB1)} [[$inst getMaster] getName]]
}

foreach {lane name pin} {0 _090570_ A 1 _087136_ A 2 _091511_ B 3 _090882_ A} {
  set gate [find_cell $name]
  set kind [function $gate]
  if {$kind ni {OR2 AND2}} {
    error "lane $lane: $name is $kind"
  }
  set go [pin_net $gate $pin]
  set reset [pin_net $gate [expr {$pin eq "A" ? "B" : "A"}]]
  if {[buffer_master [driver $go]] || ![buffer_master [driver $reset]]} {
    error "lane $lane: $name does not take context_go on $pin and the reset on the other pin"
  }

  # every register behind the select tree must be one of the lane's 27 access registers
  set registers {}
  set nets [list [pin_net $gate Y]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [load_pins $net] {
      set inst [lindex $load 0]
      if {[buffer_master $inst]} {
        lappend nets [pin_net $inst Y]
        continue
      }
      foreach next [load_pins [pin_net $inst Y]] {
        set register [[lindex $next 0] getName]
        if {![regexp [format {^g_lane\\?\[%d\\?\]\.u_token\.access_} $lane] $register]} {
          error "lane $lane: $name reaches $register"
        }
        dict set registers $register 1
      }
    }
  }
  if {[dict size $registers] != 27} {
    error "lane $lane: $name selects [dict size $registers] access registers, not 27"
  }
  reconnect $gate $pin [expr {$kind eq "OR2" ? $take : $not_take}]

  # A register's mux may also take context_go, or its inverse, past the select tree.
  set go_inverted [expr {$kind eq "AND2"}]
  foreach register [dict keys $registers] {
    set mux [driver [pin_net [find_cell $register] D]]
    foreach {input net} [input_pins $mux] {
      set inverted $go_inverted
      while {$net ne $go && [buffer_master [driver $net]]} {
        if {[string match INV* [[[driver $net] getMaster] getName]]} {
          set inverted [expr {!$inverted}]
        }
        set net [pin_net [driver $net] A]
      }
      if {$net eq $go} {
        reconnect $mux $input [expr {$inverted ? $not_take : $take}]
        puts $report "lane $lane: $register takes context_go on [$mux getName]/$input"
      }
    }
  }
}

# context_request of each lane, CONTEXT with clear_done and the lane of CTX_PORT, now with the
# request too: the AND5 of lanes 0 and 1 take clear_done, the OR5 of lanes 2 and 3 its inverse.
set not_clear_done NULL
set clear_done NULL
set not_requests {}
foreach {lane name pin} {0 _061388_ A 1 _061386_ B 2 _053682_ D 3 _053680_ D} {
  set gate [base_gate $name [expr {$lane < 2 ? "AND5" : "OR5"}]]
  set port_bits {}
  foreach {input net} [input_pins $gate] {
    lassign [source_of $net] flop output
    if {[regexp {^u_regs\.context_port\\?\[(\d)\\?\]} $flop -> bit]} {
      dict set port_bits $bit [expr {($output eq "Q") == ($lane < 2)}]
    }
  }
  if {[dict size $port_bits] != 2 || [dict get $port_bits 0] != ($lane & 1)
      || [dict get $port_bits 1] != ($lane >> 1)} {
    error "lane $lane: $name decodes context_port $port_bits"
  }
  set net [pin_net $gate $pin]
  if {$lane < 2} {
    set clear_done $net
  } else {
    set not_clear_done $net
  }
  lappend not_requests [expr {$lane < 2 ? [need_inverted [pin_net $gate Y] eco_not_request_$lane] : [pin_net $gate Y]}]
}
if {[pin_net [driver $clear_done] A] ne $not_clear_done} {
  error "clear_done of lanes 0 and 1 is not the inverse of that of lanes 2 and 3"
}
set seen [add_cell NOR2xp33_ASAP7_75t_R eco_clear_done_seen [list A $not_clear_done B $not_requested]]
set not_seen [add_cell OR2x2_ASAP7_75t_R eco_clear_done_unseen [list A $not_clear_done B $not_requested]]
foreach {name pin net} [list _061388_ A $seen _061386_ B $seen _053682_ D $not_seen _053680_ D $not_seen] {
  reconnect [find_cell $name] $pin $net
}

# A lane's claim on its next slot lapses once neither an event nor a context access waits. The
# event queue is empty where its three count bits are 0.
foreach {lane name} {0 _015206_ 1 _015203_ 2 _012172_ 3 _015200_} {
  set no_event [$block findNet $name]
  if {$no_event eq "NULL"} {
    error "lane $lane: no net $name"
  }
  set bits {}
  set nets [list $no_event]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set gate [driver $net]
    if {[[$gate getMaster] isSequential]} {
      if {![regexp [format {^u_ratectl\.queue_count\\?\[%d\\?\]\\?\[(\d)\\?\]} $lane] [$gate getName] -> bit]
          || [pin_net $gate QN] ne $net} {
        error "lane $lane: $name takes [$gate getName]"
      }
      lappend bits $bit
    } elseif {[regexp {^AND[23]$} [function $gate]]} {
      lappend nets {*}[input_nets $gate]
    } else {
      error "lane $lane: $name is no AND of the queue count"
    }
  }
  if {[lsort $bits] ne {0 1 2}} {
    error "lane $lane: $name takes count bits $bits"
  }
  set waits [add_cell NAND2xp5_ASAP7_75t_R eco_waits_$lane [list A $no_event B [lindex $not_requests $lane]]]
  set missed [find_cell "g_lane\[$lane\].u_token.missed\$_DFFE_PP_"]
  set next [pin_net $missed D]
  reconnect $missed D [add_cell AND2x2_ASAP7_75t_R eco_missed_$lane [list A $next B $waits] $next]
}

finish_functional_round $report $start_cells $out_dir
