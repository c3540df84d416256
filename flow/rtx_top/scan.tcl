# ============================================================================
# scan.tcl  Top scan chains stitched by placed location
# ============================================================================

set scan_block  [ord::get_db_block]
set scan_dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set scan_tie    [[ord::get_db] findMaster sg13g2_tielo]

proc scan_fail { message } {
  error "scan: $message"
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_port { net } {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    return NULL
  }
  return [$iterm getNet]
}

proc is_scan_flop { inst } {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_center { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    return [inst_center [$iterm getInst]]
  }
  return [list $x $y]
}

proc bterm_center { bterm } {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# source of a net through buffers: {flop inst}, {cell iterm}, {port name}
proc trace_source { net } {
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      set port [net_port $net]
      if { $port ne "" } {
        return [list port $port]
      }
      return [list none ""]
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] } {
      return [list flop $inst]
    }
    if { ![is_buffer $inst] } {
      return [list cell $driver]
    }
    set net [pin_net $inst A]
  }
  return [list none ""]
}

# ----------------------------------------------------------------------------
# Partition chain lengths
# ----------------------------------------------------------------------------
# The partition is read here as an abstract, so its chains are traced in its
# own placed database, loaded beside the top's.
set partition_db_file [file join $build_root rtx_partition place rtx_partition.odb]
if { ![file exists $partition_db_file] } {
  scan_fail "partition database $partition_db_file is missing"
}
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $partition_db_file
set partition_block [[$partition_db getChip] getBlock]

set partition_length {}
set partition_first  {}
set partition_last   {}
foreach chain {0 1 2 3} {
  set net [[$partition_block findBTerm "scan_out\[$chain\]"] getNet]
  set count 0
  set first ""
  set last ""
  while 1 {
    lassign [trace_source $net] kind object
    if { $kind eq "port" } {
      if { $object ne "scan_in\[$chain\]" } {
        scan_fail "partition chain $chain starts at $object"
      }
      break
    }
    if { $kind ne "flop" } {
      scan_fail "partition chain $chain is broken after $count flops"
    }
    incr count
    if { $last eq "" } {
      set last [$object getName]
    }
    set first [$object getName]
    set net [pin_net $object SCD]
  }
  lappend partition_length $count
  lappend partition_first $first
  lappend partition_last $last
}
odb::dbDatabase_destroy $partition_db
puts "scan: partition chain lengths $partition_length"

# ----------------------------------------------------------------------------
# Scan enable, ports and partition pins
# ----------------------------------------------------------------------------
# Every scan flop's enable joins the net behind the scan_en port buffer,
# which already feeds the clock gates' test enables.
set scan_enable_net [[$scan_block findBTerm scan_en] getNet]
set scan_enable_sinks [$scan_enable_net getITerms]
if { [llength $scan_enable_sinks] == 1 && [is_buffer [[lindex $scan_enable_sinks 0] getInst]] } {
  set scan_enable_net [pin_net [[lindex $scan_enable_sinks 0] getInst] X]
}

set partitions {}
foreach inst [$scan_block getInsts] {
  if { [[$inst getMaster] getName] eq "rtx_partition" } {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
if { [llength $partitions] != 4 } {
  scan_fail "found [llength $partitions] partitions"
}

# ----------------------------------------------------------------------------
# Scan flops by clock root
# ----------------------------------------------------------------------------
# Gated and divided clocks are traced back through the clock gates to the
# port that feeds them. In shift every one of them passes its root clock.
proc clock_root { net } {
  set start [$net getName]
  if { [info exists ::clock_roots($start)] } {
    return $::clock_roots($start)
  }
  set root ""
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      set root [net_port $net]
      break
    }
    set inst [$driver getInst]
    if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
      set net [pin_net $inst CLK]
    } elseif { [is_buffer $inst] } {
      set net [pin_net $inst A]
    } else {
      break
    }
  }
  set ::clock_roots($start) $root
  return $root
}

set divider_flops {}
set domain_flops(clk_il) {}
set domain_flops(pclk)   {}
foreach inst [$scan_block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  if { [string match {u_clock_reset.count*} [$inst getName]]
       || [string match {u_clock_reset.u_run_sync.stage*} [$inst getName]] } {
    lappend divider_flops $inst
    continue
  }
  set root [clock_root [pin_net $inst CLK]]
  if { ![info exists domain_flops($root)] } {
    scan_fail "[$inst getName] is clocked from '$root'"
  }
  lappend domain_flops($root) $inst
}
# The counter's two flops and the run flag's synchronizer, whose value must
# survive a shift so that the divided clocks restart in phase after a scan
# exit (specification, section 2.2).
if { [llength $divider_flops] != 4 } {
  scan_fail "found [llength $divider_flops] divider flops"
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A first stage is always followed on its chain by its own second stage, so
# its output feeds that flop alone and no chain ends on it.
array set pair_of {}
foreach root {clk_il pclk} {
  foreach inst $domain_flops($root) {
    if { ![string match {*.stage1*} [$inst getName]] } {
      continue
    }
    set second ""
    foreach iterm [[pin_net $inst Q] getITerms] {
      set sink [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "D" && [string match {*.stage2*} [$sink getName]] } {
        set second $sink
      }
    }
    if { $second eq "" } {
      scan_fail "no second stage behind [$inst getName]"
    }
    set pair_of([$inst getName]) $second
  }
}
puts "scan: [array size pair_of] synchronizer first stages"

# single flops, or first and second stage together
proc scan_units { flops } {
  set seconds {}
  foreach name [array names ::pair_of] {
    lappend seconds [$::pair_of($name) getName]
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if { $name in $seconds } {
      continue
    }
    set members [list $inst]
    if { [info exists ::pair_of($name)] } {
      lappend members $::pair_of($name)
    }
    lassign [inst_center $inst] x y
    lappend units [list $x $y $members]
  }
  return $units
}

proc unit_count { units } {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# head of a sorted unit list, up to a quota of flops
proc take_units { list_name quota } {
  upvar $list_name units
  set taken {}
  set count 0
  while { $count < $quota && [llength $units] > 0 } {
    set unit [lindex $units 0]
    set units [lrange $units 1 end]
    lappend taken $unit
    incr count [llength [lindex $unit 2]]
  }
  return $taken
}

# nearest neighbour order from a start point
proc order_units { units x y } {
  set order {}
  while { [llength $units] > 0 } {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit x y
  }
  set flops {}
  foreach unit $order {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# Chains 0 to 15 share the partitions' flops and the top's clk_il family, so
# each gets the top flops that bring it to the common length.
set top_units   [scan_units $domain_flops(clk_il)]
set top_count   [unit_count $top_units]
set total_count [expr {$top_count + 4 * [tcl::mathop::+ {*}$partition_length]}]
set quota {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set share [expr {($total_count * ($chain + 1)) / 16 - ($total_count * $chain) / 16}]
  set share [expr {$share - [lindex $partition_length [expr {$chain % 4}]]}]
  if { $share < 1 } {
    scan_fail "a partition chain is longer than the balanced length"
  }
  lappend quota $share
}
puts "scan: $top_count top flops on clk_il, [llength $domain_flops(pclk)] on pclk, target length [expr {$total_count / 16}]"

# ----------------------------------------------------------------------------
# Regions by location
# ----------------------------------------------------------------------------
# Top flops are cut into four columns west to east, one under each
# partition, and each column into four rows from north to south, one for
# each of that partition's chains.
set top_units [lsort -integer -index 0 $top_units]
set chain_flops {}
foreach partition $partitions p {0 1 2 3} {
  set column_quota [tcl::mathop::+ {*}[lrange $quota [expr {4 * $p}] [expr {4 * $p + 3}]]]
  if { $p == 3 } {
    set column $top_units
  } else {
    set column [take_units top_units $column_quota]
  }
  set column [lsort -integer -decreasing -index 1 $column]
  foreach chain {0 1 2 3} {
    set index [expr {4 * $p + $chain}]
    if { $chain == 3 } {
      set region $column
    } else {
      set region [take_units column [lindex $quota $index]]
    }
    set pin [$partition findITerm "scan_out\[$chain\]"]
    lassign [iterm_center $pin] x y
    lappend chain_flops [order_units $region $x $y]
  }
}

set pclk_units [scan_units $domain_flops(pclk)]
lassign [bterm_center [$scan_block findBTerm "scan_in\[16\]"]] x y
lappend chain_flops [order_units $pclk_units $x $y]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every scan port keeps a buffer beside its pin. The scan outputs leave the
# tie net that they share with the macros' BIST pins.
proc place_near { inst x y } {
  set core [$::scan_block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_buffer { port name } {
  set bterm [$::scan_block findBTerm $port]
  set inst [odb::dbInst_create $::scan_block $::scan_buffer $name]
  lassign [bterm_center $bterm] x y
  place_near $inst $x $y
  set net [odb::dbNet_create $::scan_block ${name}_net]
  if { [$bterm getIoType] eq "INPUT" } {
    if { [$bterm getNet] eq "NULL" } {
      $bterm connect [odb::dbNet_create $::scan_block $port]
    }
    [$inst findITerm A] connect [$bterm getNet]
    [$inst findITerm X] connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
    [$inst findITerm X] connect $net
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net { inst } {
  set net [pin_net $inst Q]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::scan_block "[$inst getName]_scan"]
    [$inst findITerm Q] connect $net
  }
  return $net
}

# Wire is the Manhattan length of the scan path from the chain's first top
# pin to its output buffer.
set input_buffer [port_buffer "scan_in\[16\]" scan_in16_buffer]
set chain_wire {}
for { set chain 0 } { $chain < 17 } { incr chain } {
  if { $chain < 16 } {
    set partition [lindex $partitions [expr {$chain / 4}]]
    set pin [$partition findITerm "scan_out\[[expr {$chain % 4}]\]"]
    set net [$pin getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $scan_block "[$partition getName]_scan_out$chain"]
      $pin connect $net
    }
    lassign [iterm_center $pin] x y
  } else {
    set net [pin_net $input_buffer X]
    lassign [inst_center $input_buffer] x y
  }
  set wire 0
  foreach inst [lindex $chain_flops $chain] {
    connect_pin $inst SCD $net
    connect_pin $inst SCE $scan_enable_net
    set net [output_net $inst]
    lassign [inst_center $inst] next_x next_y
    incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  set output_buffer [port_buffer "scan_out\[$chain\]" scan_out${chain}_buffer]
  [$output_buffer findITerm A] connect $net
  lassign [inst_center $output_buffer] next_x next_y
  incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
  lappend chain_wire $wire
}

# ----------------------------------------------------------------------------
# Divider
# ----------------------------------------------------------------------------
# The divider counter and run flag stay off every chain, so their scan
# enables and scan inputs are tied low by a cell of their own beside them.
set divider_tie [odb::dbInst_create $scan_block $scan_tie divider_scan_tie]
lassign [inst_center [lindex $divider_flops 0]] x y
place_near $divider_tie $x $y
set divider_tie_net [odb::dbNet_create $scan_block divider_scan_tie_net]
[$divider_tie findITerm L_LO] connect $divider_tie_net
foreach inst $divider_flops {
  connect_pin $inst SCE $divider_tie_net
  connect_pin $inst SCD $divider_tie_net
}

# ----------------------------------------------------------------------------
# Chain check and report
# ----------------------------------------------------------------------------
# Each chain is traced back from its scan output through the netlist as
# built, into the partition and out to the scan input it must start at.
set report [open [file join [stage_dir place] scan_chains.rpt] w]
puts $report [format "%-5s %6s %6s %6s %8s  %-40s %s" \
  chain part top length wire_mm "first flop" "last flop"]
set longest 0
set on_chain 0
for { set chain 0 } { $chain < 17 } { incr chain } {
  set net [[$scan_block findBTerm "scan_out\[$chain\]"] getNet]
  set count 0
  set last ""
  set first ""
  set start ""
  while 1 {
    lassign [trace_source $net] kind object
    if { $kind eq "flop" } {
      if { [string match {*.stage1*} [$object getName]] && $count == 0 } {
        scan_fail "chain $chain ends on [$object getName]"
      }
      incr count
      if { $last eq "" } {
        set last [$object getName]
      }
      set first [$object getName]
      set net [pin_net $object SCD]
      continue
    }
    if { $kind eq "cell" && [[$object getInst] getMaster] eq [[lindex $partitions 0] getMaster] } {
      set partition [$object getInst]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> local
      lassign [trace_source [pin_net $partition "scan_in\[$local\]"]] kind start
      set expected "u_partition[expr {$chain / 4}] scan_out\[[expr {$chain % 4}]\]"
      if { "[$partition getName] [[$object getMTerm] getName]" ne $expected } {
        scan_fail "chain $chain runs through [$partition getName] [[$object getMTerm] getName]"
      }
      set first "[$partition getName]/[lindex $partition_first $local]"
      if { $last eq "" } {
        set last "[$partition getName]/[lindex $partition_last $local]"
      }
      set part_count [lindex $partition_length $local]
      break
    }
    set start $object
    set part_count 0
    break
  }
  if { $start ne "scan_in\[$chain\]" } {
    scan_fail "chain $chain starts at '$start'"
  }
  set length [expr {$count + $part_count}]
  set longest [expr {max($longest, $length)}]
  incr on_chain $count
  set wire [expr {[lindex $chain_wire $chain] / 1000.0 / $scan_dbu}]
  puts $report [format "%-5d %6d %6d %6d %8.1f  %-40s %s" $chain $part_count $count $length \
    $wire [string map {\\ ""} $first] [string map {\\ ""} $last]]
}

# every top scan flop but the divider is on a chain and on scan_en
set off_enable 0
foreach inst [$scan_block getInsts] {
  if { [is_scan_flop $inst] && [lsearch -exact $divider_flops $inst] < 0 } {
    if { [pin_net $inst SCE] ne $scan_enable_net } {
      incr off_enable
    }
  }
}
set flop_count [expr {[llength $domain_flops(clk_il)] + [llength $domain_flops(pclk)]}]
puts $report ""
puts $report [format "%-28s %d" "top scan flops on chains" $on_chain]
puts $report [format "%-28s %d" "top scan flops" $flop_count]
puts $report [format "%-28s %d" "divider flops off chains" [llength $divider_flops]]
puts $report [format "%-28s %d" "scan flops off scan_en" $off_enable]
puts $report [format "%-28s %d" "longest chain" $longest]
close $report
if { $on_chain != $flop_count || $off_enable != 0 } {
  scan_fail "$on_chain of $flop_count flops on chains, $off_enable off scan_en"
}
puts "scan: 17 chains, longest $longest"
