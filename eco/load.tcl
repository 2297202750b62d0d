# ECO session load

source $::env(SCRIPTS_DIR)/util.tcl

# Read the libraries of both corners, the database and its constraints
proc eco_load {odb_file sdc_file} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb_file
  read_sdc $sdc_file
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Save a stage as a database and a DEF
proc eco_save {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# Instances that a later stage must not move
proc eco_lock {insts} {
  set locked {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
