# ============================================================================
# model.tcl  Liberty timing model of one level, corner and mode
# ============================================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]

# ----------------------------------------------------------------------------
# Level with its model's constraints, without drivers
# ----------------------------------------------------------------------------
# write_timing_model counts an input's driving cell into every arc from it,
# the clock's into every arc, and the integrator's netlist drives the pins
# again. The model's own constraints are therefore read without their
# set_driving_cell lines, and each input gets the driver's slew instead.
if { ![file readable $model_sdc] } {
  error "missing constraints $model_sdc"
}
set in [open $model_sdc]
set text [read $in]
close $in
set bare [file join $work_dir ${design}_${mode}_$corner.bare.sdc]
set out [open $bare w]
puts -nonewline $out [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
close $out
flat_level $bare
file delete $bare

# A case value on a pin inside the level (the top's divider gate enables in
# scan shift, flow/constraints/rtx_top_shift.sdc) names no object of the
# model, so the model's constraints leave it out; it shapes the arcs that
# the model is written with, so it is set here as the level's own
# constraints set it, from the constraints session's copy of them.
set written [file join $work_dir ${design}_${mode}_$corner.written.sdc]
if { ![file readable $written] } {
  error "missing constraints $written"
}
set in [open $written]
set cases 0
foreach line [split [string map [list "\\\n" ""] [read $in]] \n] {
  if { [regexp {^\s*set_case_analysis \S+ \[get_pins } $line] } {
    eval $line
    incr cases
  }
}
close $in
puts "case values on pins inside the level: $cases"

# Each input keeps the slew that its driving cell gave it in the constraints
# session, so that the first cells behind it, the clock's included, are
# timed as flat timing times them.
if { ![file readable $margins] } {
  error "missing margins $margins"
}
set raise {}
set early {}
set in [open $margins]
while { [gets $in line] >= 0 } {
  set fields [split $line \t]
  if { [llength $fields] == 4 } {
    lassign $fields port kind rf value
    if { $kind eq "early" } {
      dict set early $port $rf $value
    } else {
      set_input_transition -$rf -[string range $kind 5 end] $value [get_ports $port]
    }
  } else {
    lassign $fields port clock check rf value
    dict set raise $port,$clock,$check,$rf $value
  }
}
close $in

# A forwarded clock defined on its output port would get an arc from itself.
# Without it the root clock reaches the port, and the model carries that
# latency as the port's clock-to-output arc.
foreach clock [all_clocks] {
  if { [$clock is_generated] } {
    delete_generated_clock $clock
  }
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
# The clock latency in every arc comes from the routed tree, with propagated
# clocks on the extracted parasitics.
set partial $model_lib.tmp
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $partial

# ----------------------------------------------------------------------------
# Written model
# ----------------------------------------------------------------------------
set in [open $partial]
set text [read $in]
close $in
file delete $partial

# The tool leaves the cell's area without its semicolon.
regsub {(\n\s*area\s*:\s*[0-9.]+)\s*\n} $text "\\1;\n" text

# Supply pins
# The netlist has no supply ports, so the model gets the abstract's supply
# pins as pg_pin groups on voltage_map entries of its corner.
set lef [file join $handoff_dir $design.lef]
if { ![file readable $lef] } {
  error "missing abstract $lef"
}
set in [open $lef]
set supplies {}
foreach {match name type} [regexp -all -inline {\n\s*PIN\s+(\S+)\s*\n(?:[^\n]*\n)*?\s*USE\s+(POWER|GROUND)\s*;} [read $in]] {
  dict set supplies $name $type
}
close $in
if { [dict size $supplies] == 0 } {
  error "no supply pin in $lef"
}
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage] } {
  error "no nom_voltage in the written model"
}
set maps {}
set groups {}
dict for {name type} $supplies {
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  lappend groups "    pg_pin(\"$name\") \{" "      voltage_name : \"$name\";" "      pg_type : $pg_type;" "    \}"
  lappend maps [format "  voltage_map (%s, %s);" $name [expr {$type eq "POWER" ? $voltage : "0.0"}]]
}
if { ![regsub {(\n\s*is_macro_cell\s*:\s*true;\n)} $text "\\1[join $groups \n]\n" text] ||
     ![regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1[join $maps \n]\n" text] } {
  error "no place for the supply pins in the written model"
}

# Early latency of the forwarded clocks
# STA takes the least delay of parallel arcs as the early one and the
# greatest as the late one. Each forwarded clock's output gets a
# combinational arc from its clock pin beside its clock-to-output arcs,
# with their tables lowered by the early latency's difference.
proc timing_group { block type } {
  if { ![regexp "timing\\(\\) \\{\\s*related_pin : \"(\[^\"\]+)\";\\s*timing_type : $type;(.*?)\n      \\}\n" $block -> related body] } {
    error "no $type arc in the model's forwarded clock pin"
  }
  return [list $related $body]
}

proc lowered { body table delta } {
  if { ![regexp "($table\\(\[^)\]*\\) \\{\[^\}\]*\\})" $body -> group] } {
    error "no $table table in the model's forwarded clock pin"
  }
  if { $delta == 0.0 } {
    return $group
  }
  regexp {values\("([^"]+)"\)} $group -> values
  set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $delta}]}] ,]
  return [regsub {values\("[^"]+"\)} $group "values(\"$values\")"]
}

dict for {port deltas} $early {
  set start [string first "    pin(\"$port\") \{" $text]
  set end   [string first "\n    \}\n" $text $start]
  if { $start < 0 || $end < 0 } {
    error "no pin $port in the written model"
  }
  set block [string range $text $start $end]
  # In a mode that holds the forwarded clock, no clock reaches its pin.
  if { ![string match "*timing_type : rising_edge;*" $block] &&
       ![string match "*timing_type : falling_edge;*" $block] } {
    puts "$port: no clock-to-output arc in $mode mode"
    continue
  }
  lassign [timing_group $block rising_edge] related rising
  lassign [timing_group $block falling_edge] related falling
  set group [join [list \
    "      timing() \{" \
    "        related_pin : \"$related\";" \
    "        timing_sense : positive_unate;" \
    "        timing_type : combinational;" \
    "        [lowered $rising cell_rise [dict get $deltas rise]]" \
    "        [lowered $rising rise_transition 0.0]" \
    "        [lowered $falling cell_fall [dict get $deltas fall]]" \
    "        [lowered $falling fall_transition 0.0]" \
    "      \}"] \n]
  set text [string replace $text $end $end "\n$group\n"]
}

# Margins with variation
# Each input's setup and hold margins to each clock pin are raised by the
# figures that the constraints session found (see constraints.tcl).
set comment "[string trimleft [header_line flow/handoff/model.tcl] {# }] Constraints: [file tail $model_sdc]."
set pin ""
set related ""
set check ""
set rf ""
set raised 0
set out [open $model_lib w]
foreach line [split $text \n] {
  if { [regexp {^\s*comment\s*:\s*""\s*;} $line] } {
    set line "  comment : \"$comment\";"
  } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set check ""
  } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
  } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type] } {
    set check [expr {[string match setup_* $type] ? "setup" : [string match hold_* $type] ? "hold" : ""}]
  } elseif { [regexp {^\s*(rise|fall)_constraint} $line -> rf] } {
  } elseif { $check ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail] } {
    if { [dict exists $raise $pin,$related,$check,$rf] } {
      set line [format "%s%.5f%s" $head [expr {$value + [dict get $raise $pin,$related,$check,$rf]}] $tail]
      incr raised
    }
  }
  puts $out $line
}
close $out
puts "margins raised on $raised constraint values of [dict size $raise] figures"
