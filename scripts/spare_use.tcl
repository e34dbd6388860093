# SPARE USE
# A spare cell is in use once an input has left its own module's ties or an output drives a net.
# A tie cell always drives its own module's inputs, so it counts as in use only where a pin of
# another cell is on its net.
set spare_tie_masters {sg13g2_tielo sg13g2_tiehi}

proc spare_module_of {inst} {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> module
  return $module
}

# Input pins that are not held by a tie cell of the spare's own module
proc spare_inputs_moved {inst} {
  set module [spare_module_of $inst]
  set moved {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ${module}_* [[$driver getInst] getName]] || \
        [[[$driver getInst] getMaster] getName] ni $::spare_tie_masters} {
      lappend moved [[$iterm getMTerm] getName]
    }
  }
  return $moved
}

# Each net that the spare drives, as {net loads}, with the pins and ports on it
proc spare_loads {inst} {
  set module [spare_module_of $inst]
  set tie [expr {[[$inst getMaster] getName] in $::spare_tie_masters}]
  set driven {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      set name [[$load getInst] getName]
      if {[$load getId] == [$iterm getId] || ($tie && [string match ${module}_* $name])} continue
      lappend loads $name/[[$load getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend loads [$bterm getName]
    }
    if {$tie && ![llength $loads]} continue
    lappend driven [list [$net getName] [lsort -dictionary $loads]]
  }
  return $driven
}
