# ============================================================================
# pre_route.tcl  Tie, clock fanout and load repairs before routing
# ============================================================================

# ----------------------------------------------------------------------------
# Tie cells next to their loads
# ----------------------------------------------------------------------------
# Every kit flop has a reset pin, and those the RTL leaves without a reset
# are tied high. Synthesis gives one tie cell for all of them, which drove
# 3221 RESET_B pins in the partition (52 ns of slew at sign-off).
# repair_tie_fanout gives each load a tie of its own, even with -max_fanout,
# which took 23,000 um2 in the partition (run 012). The ties are then merged:
# loads in one 40 um square share a tie, at most 8 of them, the kit's
# fanout limit.
proc repair_ties {} {
  foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
    merge_ties $cell $port 40.0 8
  }
}

proc merge_ties { cell port square limit } {
  set block [ord::get_db_block]
  set step  [ord::microns_to_dbu $square]
  set bins  [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $cell } {
      continue
    }
    # A tie that drives a port keeps its net: removing the net would remove
    # the port with it (the top's constant outputs).
    if { [[[$inst findITerm $port] getNet] getBTermCount] > 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $step}],[expr {$y / $step}]" $inst
  }
  set before 0
  set after 0
  dict for {bin ties} $bins {
    incr before [llength $ties]
    for { set first 0 } { $first < [llength $ties] } { incr first $limit } {
      set group [lrange $ties $first [expr {$first + $limit - 1}]]
      set keeper [lindex $group 0]
      set net [[$keeper findITerm $port] getNet]
      incr after
      foreach tie [lrange $group 1 end] {
        set old [[$tie findITerm $port] getNet]
        foreach iterm [$old getITerms] {
          if { [$iterm getInst] ne $tie } {
            $iterm disconnect
            $iterm connect $net
          }
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  puts "$cell: $before ties merged into $after"
}

# ----------------------------------------------------------------------------
# Net names apart from instance names
# ----------------------------------------------------------------------------
# The netlist writer gives a net and an instance of the same name one
# identifier, which no netlist reader takes. The top's clock root buffer and
# its net had one name (run 011), and so had the split clock nets (run 012).
proc separate_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] ne "NULL" } {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "nets renamed apart from instances: $renamed"
}

# ----------------------------------------------------------------------------
# A buffer behind every data input port
# ----------------------------------------------------------------------------
# Scan insertion connected scan_in[3] straight to a flop's scan input after
# the ports had been buffered (run 012). An input whose net reaches anything
# but a buffer, a delay cell or a diode gets an sg13g2_buf_1 at the port.
proc buffer_bare_inputs { clock_ports } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set core   [$block getCoreArea]
  set added  0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if { ![regexp {^sg13g2_(buf_|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]] } {
        set bare 1
      }
    }
    if { !$bare } {
      continue
    }
    set name "port_buffer_[string map {[ _ ] _} [$bterm getName]]"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffer on [$bterm getName]"
    incr added
  }
  puts "input ports buffered: $added"
}

# ----------------------------------------------------------------------------
# Clock leaf buffers of a needless size
# ----------------------------------------------------------------------------
# The partition's tree builder left up to 467 sg13g2_buf_16 driving at most
# eight sinks each (run 012's tree), each 21.8 um2 larger than the
# sg13g2_buf_8 that drives eight registers well within the slew limit. Such leaves are resized; hold is repaired afterwards.
proc downsize_clock_leaves { limit } {
  set block  [ord::get_db_block]
  set small  [[ord::get_db] findMaster sg13g2_buf_8]
  set resized 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "sg13g2_buf_16" } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    set loads 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      if { ![regexp {^sg13g2_s?dfrbp} [[[$iterm getInst] getMaster] getName]] } {
        set leaf 0
      }
    }
    if { $leaf && $loads > 0 && $loads <= $limit } {
      $inst swapMaster $small
      incr resized
    }
  }
  puts "clock leaf buffers resized to sg13g2_buf_8: $resized"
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

proc clock_source_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      # A generated clock's source is an instance pin, named inst/pin.
      set name [get_full_name $source]
      if { [string first / $name] < 0 } {
        lappend ports $name
      }
    }
  }
  return $ports
}

# downsize: resize clock leaf buffers (the partition, whose own hold repair
# follows on the same routing estimate)
proc repair_before_routing { {downsize 0} } {
  repair_ties
  split_clock_fanout 8
  buffer_bare_inputs [clock_source_ports]
  if { $downsize } {
    downsize_clock_leaves 8
  }
  separate_net_names
  detailed_placement
  global_connect
}
