# Timing model of a hardened level with its inputs' setup and hold over the input transition.
#
# write_timing_model gives each input's setup and hold as one value, taken at the transition that the SDC sets
# on the port, which in a views SDC is an ideal edge. An input whose first cell is slow to a slow edge, such as
# an input hold buffer, then gets a constraint far kinder than the block gives, and the level above neither
# repairs nor checks the slew at the pin, since the model gives the pin no limit. write_transition_model
# therefore writes the model once for each transition in transition_model::transitions, set on every input
# that is not a clock, and turns each input's setup and hold into a table over the constrained pin's
# transition. Every input also gets the transition limit of the kit's cells at that corner (the
# default_max_transition of its buffer library), so that the level above repairs and checks the slew at the
# block's pins as at any cell's. The input transitions are set back to 0 afterwards.

namespace eval transition_model {
  variable transitions {10 80 320 960 1920}
  variable limit {}
  variable collected {}
  variable models {}
}

# the default_max_transition of the kit's buffer library at a corner (SS, TT or FF)
proc transition_model::kit_limit {corner} {
  set files [lsearch -all -inline [kit_liberty_files $corner] *INVBUF*]
  if {[llength $files] == 0} {
    error "no buffer library at $corner"
  }
  set file [lindex $files 0]
  set handle [open $file rb]
  set text [read $handle]
  close $handle
  if {[string match *.gz $file]} {
    set text [zlib gunzip $text]
  }
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} {
    error "no default_max_transition in $file"
  }
  return $value
}

# Walks a model's lines and calls back on each scalar setup or hold value of a pin: the callback gets the key
# {pin related_pin timing_type edge} and the value, and returns the lines that replace the value's group, or
# nothing to keep them. Each input pin gets the limit after its direction. A constraint group of another
# shape, or under another timing type, stops the walk.
proc transition_model::walk {text callback} {
  variable limit
  set out {}
  set pin {}
  set type {}
  set related {}
  set lines [split $text \n]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
      set pin $name
      set type {}
      set related {}
    } elseif {[regexp {^    bus\(} $line]} {
      set pin {}
    } elseif {[regexp {^        related_pin : "([^"]+)";$} $line -> name]} {
      set related $name
    } elseif {[regexp {^        timing_type : (\w+);$} $line -> name]} {
      set type $name
    } elseif {[regexp {^        (rise|fall)_constraint\(} $line]} {
      if {![regexp {^        (rise|fall)_constraint\(scalar\) \{$} $line -> edge] ||
          $type ni {setup_rising hold_rising setup_falling hold_falling}} {
        error "model line [expr {$i + 1}]: constraint '[string trim $line]' under timing type '$type'"
      }
      if {![regexp {^          values\("([^"]+)"\);$} [lindex $lines [expr {$i + 1}]] -> value] ||
          [lindex $lines [expr {$i + 2}]] ne "        \}"} {
        error "model line [expr {$i + 1}]: constraint group of an unknown shape"
      }
      set replacement [{*}$callback [list $pin $related $type $edge] $value]
      if {[llength $replacement]} {
        lappend out {*}$replacement
        incr i 2
        continue
      }
    } elseif {$line eq "      direction : input;" && $pin ne {}} {
      lappend out $line "      max_transition : $limit;"
      continue
    }
    lappend out $line
  }
  return [join $out \n]
}

proc transition_model::collect {key value} {
  variable collected
  dict set collected $key $value
  return {}
}

proc transition_model::table {key value} {
  variable transitions
  variable models
  set values {}
  foreach model $models {
    lappend values [dict get $model $key]
  }
  set edge [lindex $key 3]
  return [list "        ${edge}_constraint(constraint_transition) \{" \
    "          index_1(\"[join $transitions {, }]\");" \
    "          values(\"[join $values {, }]\");" \
    "        \}"]
}

proc write_transition_model {library_name cell_name path corner} {
  set transition_model::limit [transition_model::kit_limit $corner]
  set transitions $transition_model::transitions
  set inputs [all_inputs -no_clocks]
  set transition_model::models {}
  foreach transition $transitions {
    set_input_transition $transition $inputs
    write_timing_model -library_name $library_name -cell_name $cell_name $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    set transition_model::collected [dict create]
    transition_model::walk $text transition_model::collect
    lappend transition_model::models $transition_model::collected
  }
  set_input_transition 0 $inputs

  set first [lindex $transition_model::models 0]
  if {[dict size $first] == 0} {
    error "no setup or hold constraint in the model of $cell_name"
  }
  foreach model [lrange $transition_model::models 1 end] {
    if {[lsort [dict keys $model]] ne [lsort [dict keys $first]]} {
      error "the models of $cell_name at the transitions $transitions constrain different pins"
    }
  }

  # the model at the last transition, with each setup and hold value a table over every transition
  set text [transition_model::walk $text transition_model::table]
  set cell_start [string first "\n  cell (" $text]
  if {$cell_start < 0} {
    error "no cell in the model of $cell_name"
  }
  set template "\n  lu_table_template(constraint_transition) \{\n    variable_1 : constrained_pin_transition;\n"
  append template "    index_1(\"[join $transitions {, }]\");\n  \}\n"
  set text [string replace $text $cell_start $cell_start $template]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  puts "inputs of $cell_name: setup and hold over the transitions $transitions ps,\
    limit $transition_model::limit ps"
}
