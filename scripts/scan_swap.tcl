# The twin keeps the flop's name, so that sign-off still pairs it with its
# RTL register. SI stays open until the chains are stitched after placement.
proc scan_swap {twins enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findBTerm $enable_port]
  set enable_net [$enable getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable connect $enable_net
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
      continue
    }
    set twin [$db findMaster [dict get $twins $plain]]
    if {$twin eq "NULL"} {
      error "scan_swap: no master [dict get $twins $plain]"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}
