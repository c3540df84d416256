# ============================================================================
# pre_route.tcl  Tie, clock fanout and load repairs before routing
# ============================================================================

# ----------------------------------------------------------------------------
# Tie cells next to their loads
# ----------------------------------------------------------------------------
# Every kit flop has a reset pin, and those the RTL leaves without a reset
# are tied high. Synthesis gives one tie cell for all of them, which drove
# 3221 RESET_B pins in the partition (52 ns of slew at sign-off).
proc repair_ties {} {
  foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
  }
}

# ----------------------------------------------------------------------------
# Clock nets over the fanout limit
# ----------------------------------------------------------------------------
# The tree builder leaves a small gated net's first buffer driving up to 16
# sinks, against the kit's limit of 8. Such a net is split by location into
# groups of at most 8, each behind an sg13g2_buf_8 at its centre.
proc split_clock_fanout { limit } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set split  0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set iterm
    }]
    if { [llength $loads] <= $limit } {
      continue
    }
    set loads [lsort -command compare_x $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      # Instance and net need names of their own: the netlist writer gives
      # both the same identifier otherwise, which no netlist reader takes.
      set name "[string map {\\ {} [ _ ] _ . _ / _} [$net getName]]_split$group"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      set x 0
      set y 0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
    }
    incr split
  }
  puts "clock nets split: $split"
}

proc compare_x { left right } {
  set a [lindex [$left getAvgXY] 1]
  set b [lindex [$right getAvgXY] 1]
  return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

proc repair_before_routing {} {
  repair_ties
  split_clock_fanout 8
  detailed_placement
  global_connect
}
