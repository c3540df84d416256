# ============================================================================
# constraints.tcl  Stand-alone and model constraints of one level
# ============================================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]
source [file join [file dirname [file normalize [info script]]] model_sdc.tcl]

# ----------------------------------------------------------------------------
# Level constraints as sign-off reads them
# ----------------------------------------------------------------------------
flat_level $sdc_mode

set written [file join $work_dir ${design}_${mode}_$corner.written.sdc]
write_sdc -no_timestamp $written

# Stand-alone constraints of the level, from the slow corner's references
if { $corner eq "slow" } {
  set out [open [file join $handoff_dir ${design}_$mode.sdc] w]
  puts $out [header_line flow/handoff/constraints.tcl]
  puts $out "# Restated from [file tail $sdc_mode], with the port delays counted from the registers\
    that were nearest the mean clock arrival at this corner."
  set in [open $written]
  puts -nonewline $out [read $in]
  close $in
  close $out
}

# ----------------------------------------------------------------------------
# Variation in the model's input margins
# ----------------------------------------------------------------------------
# write_timing_model sets the derates aside, so its setup and hold margins
# are nominal, and derates around the model reach only its delay arcs. Each
# input's margins to each clock pin are therefore raised by what the
# derates take from the worst slack from that input to that clock's
# registers here, net of the credit for a clock path shared with the
# reference. A latency-free bound (set_max_delay -ignore_clock_latency) is
# timed without the clock latency that the model subtracts in its margin,
# so that latency is added back. The slew that the driving cell gives each
# input is kept too, for the model session, which has no driving cells.

# {clock {slack latency}}: worst slack in ns from the input to each capturing
# clock, with the capture latency where the bound ignores it
proc input_ends { port rf delay } {
  set worst {}
  foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if { [$end is_output_delay] || [$end is_unconstrained] || [$end target_clk] eq "NULL" } {
      continue
    }
    set clock [get_name [$end target_clk]]
    set slack [ns [$end slack]]
    set latency [expr {[$end is_path_delay] ? [ns [$end target_clk_delay]] : 0.0}]
    if { ![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0] } {
      dict set worst $clock [list $slack $latency]
    }
  }
  return $worst
}

proc all_input_ends {} {
  set ends {}
  foreach port [all_inputs -no_clocks] {
    foreach {check delay} {setup max hold min} {
      foreach rf {rise fall} {
        dict set ends [get_full_name $port],$check,$rf [input_ends $port $rf $delay]
      }
    }
  }
  return $ends
}

set slews {}
foreach port [all_inputs] {
  foreach {property kind rf} {slew_max_rise slew_max rise slew_max_fall slew_max fall
                              slew_min_rise slew_min rise slew_min_fall slew_min fall} {
    lappend slews [list [get_full_name $port] $kind $rf [get_property $port $property]]
  }
}

set derated [all_input_ends]
foreach type {-cell_delay -net_delay} {
  set_timing_derate $type -early 1.0
  set_timing_derate $type -late  1.0
}
set nominal [all_input_ends]

# ----------------------------------------------------------------------------
# Constraints of the timing model
# ----------------------------------------------------------------------------
# Written after the derates are set aside, so that each reference latency
# is the nominal one that the model's arcs count from.
set restated [write_model_sdc $written $model_sdc [list \
  [header_line flow/handoff/constraints.tcl] \
  "# Constraints of ${design}_${mode}_$corner.lib in a netlist with one instance of it."]]

# Figures for the model session: slews, and margin raises by input, clock
# pin, check and edge of the data. Clocks that share a clock pin take the
# largest raise. The model times a divided clock's registers on its root
# clock, whose uncertainty the integrator applies, so the difference to
# the divided clock's own uncertainty is added too.
set roots       [dict get $restated roots]
set virtual     [dict get $restated virtual]
set uncertainty [dict get $restated uncertainty]
proc uncertainty_of { clock check } {
  if { ![dict exists $::uncertainty $clock,$check] } {
    return 0.0
  }
  return [dict get $::uncertainty $clock,$check]
}
set raises {}
dict for {key clocks} $derated {
  lassign [split $key ,] port check rf
  dict for {clock figures} $clocks {
    if { ![dict exists $nominal $key $clock] } {
      continue
    }
    lassign $figures with
    lassign [dict get $nominal $key $clock] without latency
    set raise [expr {$without - $with + ($check eq "setup" ? $latency : 0.0)}]
    set root [lindex [dict get $roots $clock] 0]
    if { [dict exists $virtual $clock] } {
      set raise [expr {$raise + [uncertainty_of $clock $check] - [uncertainty_of $root $check]}]
    }
    set pin [lindex [dict get $roots $clock] 1]
    set entry $port,$pin,$check,$rf
    if { ![dict exists $raises $entry] || $raise > [dict get $raises $entry] } {
      dict set raises $entry $raise
    }
  }
}

# A forwarded clock's latency reaches the model as a clock-to-output arc,
# which holds one delay, the late one. The model session adds an arc with
# the early one, by the difference between the two here.
set early {}
dict for {clock port} [dict get $restated forwarded] {
  set pin [sta::find_pin $port]
  foreach rf {rise fall} {
    set low  [get_property $pin arrival_min_$rf]
    set high [get_property $pin arrival_max_$rf]
    if { ![string is double -strict $low] || ![string is double -strict $high] } {
      error "no arrival of $clock at $port"
    }
    lappend early [list $port early $rf [expr {$low - $high}]]
  }
}

# Each forwarded clock at its pin against the port registers' reference of
# the clock that it forwards, whose latency the port budgets count from
# (doc/integration.rst, section 2.2): rising edges, without derates. The
# file lies beside the margins and goes to no view.
set forwarded_file [file join $work_dir ${design}_${mode}_$corner.forwarded]
set out [open $forwarded_file.tmp w]
puts $out [header_line flow/handoff/constraints.tcl]
puts $out "# clock port source reference_pin pin_early pin_late reference_early reference_late\
  early_less_reference late_less_reference (ns)"
set skews 0
dict for {clock port} [dict get $restated forwarded] {
  set master [dict get $restated forwarded_master $clock]
  set pin [sta::find_pin $port]
  # A port that its master clock does not reach reads arrivals of 0.0 here
  # (scan shift before the divider gate enables were set, record 030), so
  # the master must reach the port's driver.
  set reached 0
  set port_net [get_nets -quiet $port]
  if { $port_net eq "" } {
    error "no net named as the forwarded clock's port $port"
  }
  foreach driver [get_pins -quiet -of_objects $port_net] {
    if { [get_property $driver direction] ne "output" } {
      continue
    }
    foreach driver_clock [get_property $driver clocks] {
      if { [get_name $driver_clock] eq $master } {
        incr reached
      }
    }
  }
  if { $reached == 0 } {
    error "$master does not reach the driver of the forwarded clock's port $port in $mode mode"
  }
  set low  [get_property $pin arrival_min_rise]
  set high [get_property $pin arrival_max_rise]
  set edge [ns [[sta::find_clock $master] time rise]]
  dict for {key reference} [dict get $restated references] {
    lassign $reference reference_clock reference_early reference_late
    lassign [split $key ,] reference_pin reference_edge
    if { $reference_clock ne $master || $reference_edge ne "rise" } {
      continue
    }
    set pin_early [expr {$low - $edge}]
    set pin_late  [expr {$high - $edge}]
    puts $out [format "%s %s %s %s %.4f %.4f %.4f %.4f %+.4f %+.4f" $clock $port $master $reference_pin \
      $pin_early $pin_late $reference_early $reference_late \
      [expr {$pin_early - $reference_early}] [expr {$pin_late - $reference_late}]]
    incr skews
  }
}
if { [dict size [dict get $restated forwarded]] > 0 && $skews == 0 } {
  error "no port register reference for the forwarded clocks"
}
close $out
file rename -force $forwarded_file.tmp $forwarded_file

set out [open $margins.tmp w]
foreach figure [concat $slews $early] {
  puts $out [format "%s\t%s\t%s\t%.5f" {*}$figure]
}
dict for {entry raise} $raises {
  puts $out [format "%s\t%.5f" [join [split $entry ,] \t] $raise]
}
close $out
file rename -force $margins.tmp $margins
