proc find_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "expected one instance $pattern, found [llength $found]"
  }
  return [$::block findInst [lindex $found 0]]
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

proc new_buffer {name master input output x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_near $inst $x $y
  return $inst
}
