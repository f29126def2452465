# Revision B, functional round 1: the link disable, the IDLE field and ID on the routed base

source eco/functional_round.tcl

# Link disable. Each link's enable flop takes NOR(reset, off), with off = !enabled & !load, and
# the credit masks take off too. Revision B's off is !enable_next = load ? disable : !enabled,
# one AO21 on the AND that forms off, or an AO22 where synthesis merged that AND into its loads.
set disable_flop [find_cell {u_apb.request_data[30]$_DFF_P_}]
set disable [add_cell INVx1_ASAP7_75t_R eco_link_disable [list A [pin_net $disable_flop QN]] [pin_net $disable_flop QN]]

for {set link 0} {$link < 4} {incr link} {
  set flop [find_cell "u_credit.enabled\[$link\]\$_DFF_P_"]
  set disabled [pin_net $flop QN]
  set next [driver [pin_net $flop D]]

  # the gate pair that forms off: QN of the enable and the link's inverted load
  set off NULL
  set not_load NULL
  foreach net [input_nets $next] {
    set gate [driver $net]
    if {[function $gate] eq "AND2" && $disabled in [input_nets $gate]} {
      set off $net
      set not_load [lsearch -inline -not [input_nets $gate] $disabled]
    }
  }
  if {$off eq "NULL"} {
    foreach net [input_nets $next] {
      if {$net ne $disabled && [function [driver $net]] eq "OR2"} {
        set not_load $net
      }
    }
  }
  if {$not_load eq "NULL"} {
    error "link $link: no off term or inverted load at the enable's next state"
  }
  set load [need_inverted $not_load eco_link_load_$link]
  lappend not_loads $not_load

  if {$off ne "NULL"} {
    set loads [load_pins $off]
    set new_off [add_cell AO21x2_ASAP7_75t_R eco_link_off_$link [list A1 $disable A2 $load B $off] $off]
    foreach pair $loads {
      reconnect {*}$pair $new_off
    }
  } else {
    set new_off [add_cell AO22x2_ASAP7_75t_R eco_link_off_$link \
      [list A1 $disabled A2 $not_load B1 $disable B2 $load] $disabled]
    set pairs 0
    foreach pair [load_pins $disabled] {
      set gate [lindex $pair 0]
      set pins [input_pins $gate]
      if {[$gate getName] eq "eco_link_off_$link" || $not_load ni $pins} {
        continue
      }
      # both must sit in one AND term, such as A1 and A2
      set terms {}
      foreach {pin net} $pins {
        if {$net eq $disabled || $net eq $not_load} {
          dict lappend terms [string index $pin 0] $pin
        }
      }
      if {[dict size $terms] != 1} {
        error "link $link: [$gate getName] takes the enable and the load in different terms"
      }
      foreach pin [lindex $terms 1] {
        reconnect $gate $pin $new_off
      }
      incr pairs
    }
    puts $report "link $link: off merged into $pairs gates"
  }
}

# Reads. A plain read that succeeds is the inverse of the net on A1, B1 and C1 of the OA332
# that gives response bit 31.
set bit31_logic [driver [lindex [input_nets [driver [pin_net [find_cell {u_regs.response_data[31]$_DFFE_PP_}] D]]] 0]]
set read_pins [input_pins $bit31_logic]
if {[function $bit31_logic] ne "OA332" || [dict get $read_pins A1] ne [dict get $read_pins B1]} {
  error "response bit 31: no read qualifier on [$bit31_logic getName]"
}
set read_ok [need_inverted [dict get $read_pins A1] eco_read_ok]

# ID decode, request_address[11:2] == 0: an AND tree over the inverted outputs of the address
# flops, found among the gates that those flops drive
proc zero_bits {net depth} {
  set gate [driver $net]
  if {[regexp {^u_apb\.request_address\\?\[(\d+)\\?\]} [$gate getName] -> bit]} {
    return [expr {$net eq [[$gate findITerm QN] getNet] ? [list $bit] : "NULL"}]
  }
  if {$depth == 0 || ![regexp {^AND[2-5]$} [function $gate]]} {
    return NULL
  }
  set bits {}
  foreach input [input_nets $gate] {
    set more [zero_bits $input [expr {$depth - 1}]]
    if {$more eq "NULL"} {
      return NULL
    }
    lappend bits {*}$more
  }
  return [lsort -integer -unique $bits]
}
set address_id NULL
for {set bit 2} {$bit < 12} {incr bit} {
  set nets [list [pin_net [find_cell "u_apb.request_address\[$bit\]\$_DFF_P_"] QN]]
  for {set level 0} {$level < 3 && $address_id eq "NULL"} {incr level} {
    set next {}
    foreach net $nets {
      if {[zero_bits $net 3] eq {2 3 4 5 6 7 8 9 10 11}} {
        set address_id $net
        break
      }
      foreach load [load_pins $net] {
        set inst [lindex $load 0]
        if {[regexp {^AND[2-5]$} [function $inst]]} {
          lappend next [pin_net $inst Y]
        }
      }
    }
    set nets [lsort -unique $next]
  }
}
if {$address_id eq "NULL"} {
  error "no decode of request_address\[11:2\] == 0"
}

# ID 0x5458_0002. Each response bit's flop takes OAI21(QN, update, not_value), so bit 0 drops
# the ID's 1 by an AO21 on not_value and bit 1 takes it by an AND with NAND(read_ok, id).
set bit0 [driver [pin_net [find_cell {u_regs.response_data[0]$_DFFE_PP_}] D]]
set bit1 [driver [pin_net [find_cell {u_regs.response_data[1]$_DFFE_PP_}] D]]
foreach gate [list $bit0 $bit1] {
  if {[function $gate] ne "OAI21"} {
    error "response bit: [$gate getName] is no OAI21"
  }
}
reconnect $bit0 B [add_cell AO21x1_ASAP7_75t_R eco_id_bit0 \
  [list A1 $read_ok A2 $address_id B [pin_net $bit0 B]]]
set not_id [add_cell NAND2x1_ASAP7_75t_R eco_id_read [list A $read_ok B $address_id]]
reconnect $bit1 B [add_cell AND2x2_ASAP7_75t_R eco_id_bit1 [list A [pin_net $bit1 B] B $not_id]]

# IDLE, bit 29: disabled and the output register empty, on a credit read of the link. A link's
# inverted credit address is the OR input of its inverted load that the four links do not share.
# The enable's and the output register's outputs start late paths, so each is tapped by a gate
# beside its driver, the output register's behind the buffer or inverter that already drives it.
# A new inverter there drives the wire across to the enable, some 70 um, so it is an x3.
set busy {}
set not_credit {}
for {set link 0} {$link < 4} {incr link} {
  set disabled [pin_net [find_cell "u_credit.enabled\[$link\]\$_DFF_P_"] QN]
  set output [pin_net [find_cell "u_grant.g_link\[$link\].out_valid\$_DFFE_PP_"] QN]
  set empty [inverted $output BUF]
  if {$empty eq "NULL"} {
    set valid [inverted $output]
    if {$valid eq "NULL"} {
      error "link $link: the output register drives neither buffer nor inverter"
    }
    set empty [add_cell INVx3_ASAP7_75t_R eco_idle_valid_$link [list A $valid] $valid]
  }
  lappend busy [add_cell NAND2x1_ASAP7_75t_R eco_idle_$link [list A $disabled B $empty] $disabled]
}
set load_terms [lmap net $not_loads {input_nets [driver $net]}]
set shared [lindex $load_terms 0]
foreach terms [lrange $load_terms 1 end] {
  set shared [lmap net $shared {expr {$net in $terms ? $net : [continue]}}]
}
if {[llength $shared] != 1} {
  error "no shared write term among the links' inverted loads"
}
foreach terms $load_terms {
  set own [lsearch -all -inline -not $terms [lindex $shared 0]]
  if {[llength $own] != 1} {
    error "no credit address term in $terms"
  }
  lappend not_credit [lindex $own 0]
}
set idle_01 [add_cell OAI22x1_ASAP7_75t_R eco_idle_01 \
  [list A1 [lindex $not_credit 0] A2 [lindex $busy 0] B1 [lindex $not_credit 1] B2 [lindex $busy 1]]]
set idle_23 [add_cell OAI22x1_ASAP7_75t_R eco_idle_23 \
  [list A1 [lindex $not_credit 2] A2 [lindex $busy 2] B1 [lindex $not_credit 3] B2 [lindex $busy 3]]]
set bit29 [find_cell {u_regs.response_data[29]$_DFFE_PP_}]
reconnect $bit29 D [add_cell AO221x1_ASAP7_75t_R eco_idle_bit29 \
  [list A1 $read_ok A2 $idle_01 B1 $read_ok B2 $idle_23 C [pin_net $bit29 D]]]

finish_functional_round $report $start_cells $out_dir
