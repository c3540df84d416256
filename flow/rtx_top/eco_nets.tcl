# ============================================================================
# eco_nets.tcl  Top: the nets that a repair on a routed database changed
# ============================================================================
# Sourced by the top's ECO, size-only, polish and trim stages.

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# The snapshot holds each instance's master, place and the net on each of its
# pins. A net is routed again when an instance on it is new, resized, moved
# or connected otherwise, or when an instance on it was removed: a net that
# took over another's pins keeps only its own old wire, and the detailed
# router stops on it (DRT-0206, seen in a scratch run of this stage).
proc top_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

proc top_changed_nets { before } {
  set block [ord::get_db_block]
  set nets [dict create]
  set changed 0
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name entry} $before {
    if { [dict exists $seen $name] } {
      continue
    }
    incr removed
    foreach {mterm net_name} [lindex $entry end] {
      set net [$block findNet $net_name]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets $net_name $net
      }
    }
  }
  puts "eco: $changed instances added, resized, moved or connected otherwise, $removed removed"
  return [dict values $nets]
}
