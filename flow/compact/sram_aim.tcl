# The SRAMs' clock aim of the compact derivative
#
# The base's hookup times six tree nets for each SRAM's clock buffer and keeps the one whose
# arrival lies closest to the median flop's. Here the aim lies COMPACT_SRAM_AIM_PS earlier, so
# that data launched at the registers reaches the SRAMs' 50 ps input hold with less padding, and
# the same timed candidates are chosen again, one SRAM to a net. The SRAMs arrive before every
# register already, so the aim moves the tree's skew by as much: it stays within the skew limit
# and the setup slack into the SRAMs.

proc sram_clock_aim {timed target} {
  set offset $::env(COMPACT_SRAM_AIM_PS)
  if {$offset == 0} {
    return
  }
  set aim [expr {$target - $offset}]
  set block [ord::get_db_block]
  set pairs {}
  dict for {sram results} $timed {
    foreach result $results {
      lassign $result off net arrival
      lappend pairs [list [expr {abs($arrival - $aim)}] $sram $net $arrival]
    }
  }
  set chosen {}
  set used {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair off sram net arrival
    if {![dict exists $chosen $sram] && $net ni $used} {
      dict set chosen $sram $net
      lappend used $net
    }
  }
  dict for {sram net} $chosen {
    set clock_net [[[$block findInst $sram] findITerm clk] getNet]
    set buffer ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match sram_clock_buffer_* [$buffer getName]]} {
      utl::error FLW 976 "no clock buffer of its own drives $sram"
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [$block findNet $net]
  }
  estimate_parasitics -placement
  dict for {sram net} $chosen {
    utl::info FLW 977 [format "%s clocked from %s, at %.1f ps against the aim of %.1f" \
      $sram $net [get_property [get_pins $sram/clk] arrival_max_rise] $aim]
  }
}
