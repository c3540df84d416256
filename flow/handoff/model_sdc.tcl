# ============================================================================
# model_sdc.tcl  Level constraints restated at the model's pins
# ============================================================================

# The level's own SDC counts port delays from the mean clock arrival at its
# registers (-reference_pin) and defines the divided clocks on gate pins.
# Neither exists around a timing model, so the constraints as read are
# written out again with each reference latency added to the delays, the
# divided clocks made virtual, and every other line kept as it is. The
# latencies are taken without derates, as the model's own arcs are.

proc ns { seconds } {
  return [expr {$seconds * 1e9}]
}

# ----------------------------------------------------------------------------
# Clock arrival at a register pin
# ----------------------------------------------------------------------------
# Early and late arrival of the clock's edge at the pin, less the edge's
# time, in ns.
proc reference_latency { pin_name clock edge } {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set times {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name found] } {
          continue
        }
        if { $name ne $clock || $found ne $mark } {
          continue
        }
        set time [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        if { [dict exists $times $side] } {
          set time [tcl::mathfunc::$side $time [dict get $times $side]]
        }
        dict set times $side $time
      }
      $paths finish
    }
  }
  if { ![dict exists $times min] || ![dict exists $times max] } {
    error "no arrival of $clock $edge at $pin_name"
  }
  return [list [dict get $times min] [dict get $times max]]
}

# A generated clock's edges counted in its root clock's half periods
proc root_edges { clock root } {
  set half [expr {[get_property [get_clocks $root] period] / 2.0}]
  lassign [$clock waveform] rise fall
  set edges {}
  foreach time [list [ns $rise] [ns $fall] [expr {[ns $rise] + [get_property $clock period]}]] {
    set edge [expr {$time / $half + 1}]
    if { abs($edge - round($edge)) > 1e-3 } {
      error "[get_name $clock] has an edge at $time ns, off the edges of $root"
    }
    lappend edges [expr {round($edge)}]
  }
  return $edges
}

# ----------------------------------------------------------------------------
# Restated constraints
# ----------------------------------------------------------------------------
# written: write_sdc output of the session; path: the model's SDC;
# header: comment lines put first. Returns the root clock and its port of
# every clock, the virtual clocks with their roots, the forwarded clocks
# with their ports, and the uncertainties.
proc write_model_sdc { written path header } {
  # the arrival search runs only on demand
  sta::worst_slack_cmd max
  set in [open $written]
  set text [string map [list "\\\n" ""] [read $in]]
  close $in

  set roots {}
  set virtual {}
  set forwarded {}
  set forwarded_master {}
  set uncertainty {}
  set references {}
  set body {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    regsub -all {\s+} $line " " line
    set command [lindex [split $line] 0]

    switch -- $command {
      current_design {
        continue
      }
      create_clock {
        if { ![regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> name port] } {
          error "a clock that does not start at a port: $line"
        }
        dict set roots $name [list $name $port]
      }
      create_generated_clock {
        if { ![regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{([^\}]+)\}\]} \
                 $line -> name master] || ![dict exists $roots $master] } {
          error "generated clock not understood: $line"
        }
        dict set roots $name [dict get $roots $master]
        lassign [dict get $roots $name] root port
        set clock [sta::find_clock $name]
        if { ![regexp {\[get_ports \{[^\}]+\}\]$} $line] } {
          # divided clock on a gate pin inside the level
          lassign [$clock waveform] rise fall
          lappend body [format "create_clock -name %s -period %.4f -waveform {%.4f %.4f}" \
            $name [get_property $clock period] [ns $rise] [ns $fall]]
          dict set virtual $name $root
          continue
        }
        # forwarded clock on an output port, restated from its root clock
        regexp {(\[get_ports \{([^\}]+)\}\])$} $line -> target forwarded_port
        dict set forwarded $name $forwarded_port
        dict set forwarded_master $name $master
        lappend body "create_generated_clock -name $name -source \[get_ports {$port}\]\
          -master_clock \[get_clocks {$root}\] -edges {[root_edges $clock $root]} $target"
        continue
      }
      set_propagated_clock {
        if { [regexp {\[get_clocks \{([^\}]+)\}\]} $line -> name] && [dict exists $virtual $name] } {
          continue
        }
      }
      set_case_analysis {
        # A case value on a pin inside the level (the top's divider gate
        # enables in scan shift) shapes the arcs that the model is written
        # with, and names no object of the model.
        if { [regexp {^set_case_analysis \S+ \[get_pins } $line] } {
          continue
        }
      }
      set_clock_uncertainty {
        if { [regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value name] } {
          dict set uncertainty $name,$check $value
        }
      }
      set_input_delay -
      set_output_delay {
        if { [regexp { -reference_pin \[get_pins \{([^\}]+)\}\]} $line match pin] } {
          regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line "" line
          if { ![regexp {^(set_\w+_delay) (\S+) (.*)$} $line -> command value rest] ||
               ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock] } {
            error "delay not understood: $line"
          }
          set edge [expr {[string match "* -clock_fall *" " $rest "] ? "fall" : "rise"}]
          if { ![dict exists $references $pin,$edge] } {
            dict set references $pin,$edge [list $clock {*}[reference_latency $pin $clock $edge]]
          }
          lassign [dict get $references $pin,$edge] clock early late
          set sides [lsearch -all -inline -regexp [split $rest] {^-(min|max)$}]
          if { [llength $sides] == 0 } {
            set sides {-min -max}
          }
          # Input data leaves the late reference at setup and the early one
          # at hold; an output is captured by the early reference at setup
          # and by the late one at hold.
          foreach side $sides {
            regsub { -(min|max)( |$)} " $rest " " " bare
            if { $command eq "set_input_delay" } {
              set delay [expr {$value + ($side eq "-max" ? $late : $early)}]
            } else {
              set delay [expr {$value - ($side eq "-max" ? $early : $late)}]
            }
            lappend body [format "%s %.4f %s %s" $command $delay $side [string trim $bare]]
          }
          continue
        }
      }
    }

    foreach object {get_pins get_cells get_nets} {
      if { [string match "*$object *" $line] } {
        error "no rule for a line that names objects inside the level: $line"
      }
    }
    lappend body $line
  }

  # Divided clocks: the model times every register behind a divider gate by
  # the root clock at its pin, so a transfer from or to such a clock is
  # given the divided clock's period in root cycles.
  set exceptions {}
  dict for {name root} $virtual {
    set ratio [expr {[get_property [get_clocks $name] period] / [get_property [get_clocks $root] period]}]
    if { abs($ratio - round($ratio)) > 1e-3 || round($ratio) < 2 } {
      error "$name is not a whole multiple of $root"
    }
    set ratio [expr {round($ratio)}]
    set hold  [expr {$ratio - 1}]
    lappend exceptions \
      "# $name registers are timed on $root inside the model and capture once in $ratio $root edges" \
      "set_multicycle_path -setup $ratio -end -from \[get_clocks {$name}\] -to \[get_clocks {$root}\]" \
      "set_multicycle_path -hold $hold -end -from \[get_clocks {$name}\] -to \[get_clocks {$root}\]" \
      "# $name registers are timed on $root inside the model and launch once in $ratio $root edges" \
      "set_multicycle_path -setup $ratio -start -from \[get_clocks {$root}\] -to \[get_clocks {$name}\]" \
      "set_multicycle_path -hold $hold -start -from \[get_clocks {$root}\] -to \[get_clocks {$name}\]"
  }

  set out [open $path w]
  foreach line $header {
    puts $out $line
  }
  puts $out "# Port delays count from the clock at the pin, with the latency of each reference added:"
  dict for {key reference} $references {
    lassign $reference clock early late
    puts $out [format "#   %-8s %-60s early %.4f late %.4f ns" $clock [lindex [split $key ,] 0] $early $late]
  }
  foreach line [concat $body $exceptions] {
    puts $out $line
  }
  close $out
  return [dict create roots $roots virtual $virtual forwarded $forwarded \
    forwarded_master $forwarded_master references $references uncertainty $uncertainty]
}
