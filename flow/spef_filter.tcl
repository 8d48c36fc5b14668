# SPEF WITHOUT CHANGED NETS
# Route repair and the ECO read a routed SPEF over placement estimates. A net that gained or lost a pin since that
# extraction would keep its old wires' parasitics, so the SPEF is first copied without it (flow/route_repair.tcl,
# eco/eco.tcl).
#
# spef_without copies a SPEF without the D_NET sections of the named nets and returns how many it dropped. Names are
# compared without their escapes, as the SPEF's name map and the database write them differently.
proc spef_without {source target nets} {
  set drop [dict create]
  foreach name $nets {
    dict set drop [string map {\\ {}} $name] 1
  }
  set in [open $source]
  set out [open $target w]
  fconfigure $in -buffersize 4194304
  fconfigure $out -buffersize 4194304
  set indices [dict create]
  set in_map 0
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
      if {[dict exists $drop [string map {\\ {}} $name]]} {
        dict set indices $index 1
      }
    } elseif {[string match {\*D_NET *} $line]} {
      set in_map 0
      regexp {^\*D_NET\s+(\S+)} $line -> key
      if {[dict exists $indices $key] || [dict exists $drop [string map {\\ {}} $key]]} {
        set skip 1
        incr dropped
        continue
      }
    } elseif {[string match {\*PORTS*} $line]} {
      set in_map 0
    }
    puts $out $line
  }
  close $in
  close $out
  if {$skip} {
    error "spef_without: $source ends inside a dropped net"
  }
  return $dropped
}

