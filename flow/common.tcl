# Flow procedures shared by the stages

# Read the platform views that synthesis used
# The variables file sets env() at global level, so it is sourced there.
proc read_views {{with_lef 1}} {
  uplevel #0 [list source $::env(DCC_ORFS_VARS)]
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  if {$with_lef} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
}

# Read a mode's SDC files and stop on any name that matches nothing
# OpenSTA only warns about an unmatched name, so the read is captured and searched.
proc read_constraints {files} {
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $text]
  if {[llength $unmatched]} {
    error "constraints name objects that do not exist:\n[join $unmatched \n]"
  }
}

# Find the flops that become scan flops
# Synchroniser and reset synchroniser stages stay plain: a first stage by its name, a second stage because a first stage drives it.
proc scan_candidates {} {
  set block [ord::get_db_block]
  set first_stages {}
  foreach inst [$block getInsts] {
    if {[string match *first_stage* [$inst getName]]} {
      lappend first_stages $inst
    }
  }
  set settled {}
  foreach inst $first_stages {
    foreach load [follow_buffers [[$inst findITerm QN] getNet]] {
      dict set settled [[$load getInst] getName] 1
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match DFFHQNx* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match *first_stage* $name] || [dict exists $settled $name]} {
      continue
    }
    lappend candidates $inst
  }
  return $candidates
}

# Collect the input pins that a net reaches through buffers and inverters
proc follow_buffers {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(INV|BUF)x} [$master getName]]} {
      set out [[$iterm getInst] findITerm Y]
      lappend loads {*}[follow_buffers [$out getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Name the scan twin of a plain flop master
proc scan_master {name} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    error "no scan twin for $name"
  }
  return "SDFHx${drive}_ASAP7_75t_$flavour"
}

# Snap a length in microns down to a grid, in database units
proc snap {value grid} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round($grid * $dbu)}]
  return [expr {int(floor(round($value * $dbu) / double($step))) * $step}]
}
