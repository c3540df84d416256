# ============================================================================
# flat_timing.tcl  Flat timing and clock tree across both levels
# ============================================================================

set repo_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source [file join $repo_root flow lib kit.tcl]

set corner      $::env(CORNER)
set part        $::env(PART)
set mode        $::env(MODE)
set report_path $::env(REPORT)
set partitions  {u_partition0 u_partition1 u_partition2 u_partition3}
set macros      {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist}
set sdc         [file join $repo_root flow constraints rtx_top_$mode.sdc]

file mkdir [file dirname $report_path]
set report   [open $report_path w]
set failures 0
if { $part ni {timing clocks} || $mode ni {func shift} || ($part eq "clocks" && $mode ne "func") } {
  puts $report "FAIL PART and MODE must be timing with func or shift, or clocks with func, not $part $mode"
  close $report
  exit 1
}

proc say { text } {
  puts $::report $text
  puts $text
}

proc fail { text } {
  say "FAIL $text"
  incr ::failures
}

proc ns { seconds } {
  return [expr {$seconds * 1e9}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# A SPEF given as "none" makes a development run on netlists without
# parasitics. It prints its tables and never passes.
set netlists [list $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)]
set spefs {}
foreach level {TOP PARTITION} {
  set path [string map [list "{corner}" $cell_corner($corner)] $::env(${level}_SPEF)]
  dict set spefs $level $path
}
set development [expr {"none" in [dict values $spefs]}]

foreach path [concat $netlists [dict values $spefs]] {
  if { $path ne "none" && ![file readable $path] } {
    fail "missing input $path"
  }
}
if { $failures } {
  close $report
  exit 1
}

say "Flat rtx_top, $mode mode, $corner corner ($cell_corner($corner))"
say "netlists:  [join $netlists {, }]"
say "liberty:   $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib"
if { $development } {
  say "parasitics: no SPEF, development run on netlists alone"
} else {
  say "parasitics: [dict get $spefs TOP], [dict get $spefs PARTITION] at $partitions"
}
say ""

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if { [info exists ::env(THREADS)] } {
  sta::set_thread_count $::env(THREADS)
}
# The kit's own Liberty, as the flow reads it. The sign-off command reads the
# flow platform's older copy, whose input capacitance ranges are single
# values, so it loads every net less in setup and more in hold than the
# kit's ranges do (run 021).
read_kit_libs $corner $macros
foreach netlist $netlists {
  read_verilog $netlist
}
link_design rtx_top

foreach instance $partitions {
  if { [llength [get_cells -quiet $instance/*]] == 0 } {
    fail "$instance is not linked to the partition's netlist"
  }
}
if { $failures } {
  close $report
  exit 1
}

# Sign-off writes a flat layout's SPEF with '|' as its divider, since '/' is
# then part of the names, so the reader takes the divider from each file.
proc read_parasitics { spef args } {
  set stream [open $spef r]
  set divider /
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*D_NET*" $line] } {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

proc read_all_parasitics {} {
  if { $::development } {
    return
  }
  read_parasitics [dict get $::spefs TOP]
  foreach instance $::partitions {
    read_parasitics [dict get $::spefs PARTITION] -path $instance
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Parasitics come before the SDC, whose port delays refer to the mean clock
# arrival of the built tree, and again after it, because a load set after a
# SPEF is not seen until the SPEF is read again.
read_all_parasitics
set ::clock_tree_built 1
cd $repo_root
source $sdc
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
read_all_parasitics

if { [info exists ::env(CASE)] && $::env(CASE) ne "" } {
  say "case: $::env(CASE)"
  source $::env(CASE)
  say ""
}

# A driver whose net has no load has no wire, so no parasitics, and is left
# out (unused bits of the APB write data, for example). So is an output
# with no net at all: the clock trees' dummy loads (clkload*) leave theirs
# unconnected, and the first run on final layouts counted their 1782
# outputs as loaded drivers without parasitics.
if { !$development } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} \
           $annotation -> unannotated listed partial] } {
    fail "annotation report not understood: [string trim $annotation]"
  } else {
    set floating {}
    set missing  {}
    foreach name $listed {
      if { [get_ports -quiet $name] ne "" } {
        set net [get_nets -quiet $name]
      } else {
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? "" : [$pin net]}]
      }
      if { $net in {"" NULL} } {
        lappend floating $name
      } elseif { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1 } {
        lappend floating $name
      } else {
        lappend missing $name
      }
    }
    say "parasitics: [llength $missing] loaded drivers unannotated, $partial partially,\
         [llength $floating] drivers without loads left out"
    if { [llength $missing] || $partial } {
      fail "drivers without parasitics: [lrange $missing 0 9]"
    }
  }
  say ""
}

# ----------------------------------------------------------------------------
# Endpoints without a check
# ----------------------------------------------------------------------------
# Every register input and output port has a check in both modes but the
# forwarded clock ports, which are clock outputs, and the data inputs of
# synchronizer first stages, which take asynchronous inputs and crossings
# (sign-off's crossings check judges those). A clock that
# the timer takes as a constant leaves every register behind it untimed, as
# the divider gates did in scan shift before their enables were set there
# (record 030: 2,799 endpoints on run 030's routed layout).
set clock_outputs {ptm_clk lane_clk}
if { $part eq "timing" } {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set text [sta::redirect_string_end]
  set stated 0
  set unconstrained {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    if { [regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> stated] } {
      continue
    }
    if { [regexp {\s} $line] } {
      fail "unconstrained endpoint report not understood: $line"
      continue
    }
    lappend unconstrained $line
  }
  if { $stated != [llength $unconstrained] } {
    fail "unconstrained endpoint report states $stated and lists [llength $unconstrained]"
  }
  set others {}
  set synchronizers 0
  foreach endpoint $unconstrained {
    if { $endpoint in $clock_outputs } {
      continue
    }
    if { [string match {*_sync.stage1*/D} $endpoint] } {
      incr synchronizers
      continue
    }
    lappend others $endpoint
  }
  say "unconstrained endpoints: [llength $unconstrained], of them $synchronizers synchronizer first stages,\
       [llength $others] others besides the forwarded clock ports"
  if { [llength $others] } {
    fail "[llength $others] endpoints have no check in $mode mode: [lrange $others 0 9]"
  }
  say ""
}

set clock_names [lmap clock [all_clocks] { get_name $clock }]

# ============================================================================
# Slack by clock pair
# ============================================================================
proc worst_end { launch capture delay } {
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
              -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

if { $part eq "timing" } {
  say "Worst slack by clock pair (ns)"
  say [format "%-10s %-10s %9s %9s" Launch Capture Setup Hold]
  set offenders {}
  foreach launch $clock_names {
    foreach capture $clock_names {
      set cells {}
      foreach {delay check} {max setup min hold} {
        set worst [worst_end $launch $capture $delay]
        if { $worst eq "" } {
          lappend cells "-"
          continue
        }
        lassign $worst slack endpoint
        lappend cells [format "%.3f" $slack]
        if { $slack < 0.0 } {
          lappend offenders "$check $launch -> $capture [format %.3f $slack] at $endpoint"
        }
      }
      if { $cells ne {- -} } {
        say [format "%-10s %-10s %9s %9s" $launch $capture {*}$cells]
      }
    }
  }

  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  say [format "%-21s %9.3f %9.3f" "all paths" $setup $hold]
  say ""
  foreach offender $offenders {
    fail $offender
  }
  if { $setup < 0.0 || $hold < 0.0 } {
    fail [format "worst slack %.3f setup, %.3f hold" $setup $hold]
  }
}

# ============================================================================
# Clock tree
# ============================================================================
if { $part eq "clocks" } {
  set insertion_limit 6.0
  set skew_limit      0.6
  set register_clocks {clk_il clk_port clk_sym pclk}
  set exchanging      {{clk_il clk_port} {clk_il clk_sym}}
  # Scan data and enable pins carry no functional data in this mode.
  set scan_pins       {SCD SCE}

  # --------------------------------------------------------------------------
  # Latency of every sink
  # --------------------------------------------------------------------------
  # A sink is a register or macro clock pin with a clock-to-output arc. Its
  # latency is the arrival of the active edge less the clock's edge time,
  # so a divided clock includes the tree above its gate. Early and late
  # arrivals differ by the derates, and their midpoint is the nominal figure
  # used for skew.
  proc active_edge { vertex } {
    set active ""
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      if { [$edge role] eq "Reg Clk to Q" } {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
    return $active
  }

  # The arrival search runs only on demand, and the path iterators below do
  # not start it.
  worst_slack -max
  set sinks {}
  set sink_of {}
  set unclocked {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if { $edge eq "" } {
      continue
    }
    set name [get_full_name $pin]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> clock] } {
          continue
        }
        set latency [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        if { [dict exists $times $clock $side] } {
          set latency [tcl::mathfunc::$side $latency [dict get $times $clock $side]]
        }
        dict set times $clock $side $latency
      }
      $paths finish
    }
    if { [dict size $times] == 0 } {
      lappend unclocked $name
    }
    dict for {clock pair} $times {
      if { ![dict exists $pair min] || ![dict exists $pair max] } {
        fail "$name has no early or no late arrival of $clock"
        continue
      }
      set early [dict get $pair min]
      set late  [dict get $pair max]
      dict set sinks $clock $name [list $early $late [expr {($early + $late) / 2.0}]]
      dict set sink_of $clock [get_full_name [$pin instance]] $name
    }
  }

  if { [llength $unclocked] } {
    fail "[llength $unclocked] sinks reached by no clock: [lrange $unclocked 0 4]"
  }

  # --------------------------------------------------------------------------
  # Insertion delay and spread by clock
  # --------------------------------------------------------------------------
  say "Clock latency by clock (ns; spread of nominal latencies)"
  say [format "%-10s %7s %8s %8s %8s  %s" Clock Sinks Latest Spread Limit "Latest sink"]
  set latest_overall {0.0 ""}
  foreach clock $clock_names {
    if { ![dict exists $sinks $clock] } {
      if { $clock in $register_clocks } {
        fail "$clock reaches no register"
      } else {
        say [format "%-10s %7s    forwarded, no register sinks" $clock 0]
      }
      continue
    }
    set latest {-1e9 ""}
    set low  1e9
    set high -1e9
    dict for {name times} [dict get $sinks $clock] {
      lassign $times early late middle
      if { $late > [lindex $latest 0] } {
        set latest [list $late $name]
      }
      set low  [expr {min($low, $middle)}]
      set high [expr {max($high, $middle)}]
    }
    set spread [expr {$high - $low}]
    say [format "%-10s %7d %8.3f %8.3f %8.3f  %s" $clock [dict size [dict get $sinks $clock]] \
           [lindex $latest 0] $spread $skew_limit [lindex $latest 1]]
    if { [lindex $latest 0] > [lindex $latest_overall 0] } {
      set latest_overall $latest
    }
    if { [lindex $latest 0] > $insertion_limit } {
      fail [format "%s insertion delay %.3f ns at %s, limit %.1f" $clock {*}$latest $insertion_limit]
    }
    if { $spread > $skew_limit } {
      fail [format "%s spread %.3f ns, limit %.1f" $clock $spread $skew_limit]
    }
  }
  say [format "worst sink %.3f ns at %s" {*}$latest_overall]
  say ""

  # --------------------------------------------------------------------------
  # Skew between clk_il and the divided clocks
  # --------------------------------------------------------------------------
  # Every register pair with a functional setup check between the two clocks
  # is compared: each capture pin against every register in its fan-in.
  say "Skew between registers that exchange data (ns, launch less capture)"
  say [format "%-10s %-10s %7s %8s %8s  %s" Launch Capture Pairs Worst Limit "Worst pair"]
  foreach pair $exchanging {
    foreach {launch capture} [list {*}$pair {*}[lreverse $pair]] {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                  -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
      set count 0
      set worst {0.0 ""}
      foreach end $ends {
        if { [$end check_role] ne "setup" } {
          continue
        }
        set endpoint [get_property $end endpoint]
        if { [$endpoint is_top_level_port] || [get_property $endpoint lib_pin_name] in $scan_pins } {
          continue
        }
        set capture_instance [get_full_name [$endpoint instance]]
        if { ![dict exists $sink_of $capture $capture_instance] } {
          continue
        }
        set capture_pin [dict get $sink_of $capture $capture_instance]
        set capture_time [lindex [dict get $sinks $capture $capture_pin] 2]
        foreach start [get_fanin -to $endpoint -flat -startpoints_only -only_cells] {
          set launch_instance [get_full_name $start]
          if { ![dict exists $sink_of $launch $launch_instance] } {
            continue
          }
          set launch_pin [dict get $sink_of $launch $launch_instance]
          set skew [expr {[lindex [dict get $sinks $launch $launch_pin] 2] - $capture_time}]
          incr count
          if { abs($skew) > abs([lindex $worst 0]) || [lindex $worst 1] eq "" } {
            set worst [list $skew "$launch_pin -> $capture_pin"]
          }
        }
      }
      if { $count == 0 } {
        fail "no register pair from $launch to $capture"
        continue
      }
      say [format "%-10s %-10s %7d %8.3f %8.3f  %s" $launch $capture $count [lindex $worst 0] \
             $skew_limit [lindex $worst 1]]
      if { abs([lindex $worst 0]) > $skew_limit } {
        fail [format "%s -> %s skew %.3f ns at %s, limit %.1f" $launch $capture {*}$worst $skew_limit]
      }
    }
  }
  say ""
}

# ============================================================================
# Verdict
# ============================================================================
if { $development } {
  fail "development run without SPEF"
}
set plural [expr {$failures == 1 ? "" : "s"}]
say [expr {$failures ? "RESULT FAIL $part $mode $corner, $failures failure$plural" : "RESULT PASS $part $mode $corner"}]
close $report
exit [expr {$failures ? 1 : 0}]
