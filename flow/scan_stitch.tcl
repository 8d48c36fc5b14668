# SCAN CHAINS
# Chains 0 to 14 take the clk flops in balanced groups and chain 15 the pclk flops. Each group runs
# north through its west half and back south through its east half, so both of its ends lie near the
# scan pins on the south edge. SDFH has only QN, so every flop inverts the scan data.
set scan_block [ord::get_db_block]
set core_chains 15

# Clock domain of a clock net, traced back through buffers, inverters and clock gates to a port.
proc clock_domain {net} {
  global clock_domains
  set trace {}
  while {![dict exists $clock_domains $net]} {
    lappend trace $net
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports]} {
      dict set clock_domains $net [lindex $ports 0]
      break
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set driver [$source getInst]
    set master [[$driver getMaster] getName]
    switch -regexp -- $master {
      {^ICG} {set pin CLK}
      {^(BUF|INV|HB)} {set pin A}
      default {error "scan: clock net [$net getName] is driven by $master"}
    }
    set net [[$driver findITerm $pin] getNet]
  }
  set domain [dict get $clock_domains $net]
  foreach traced $trace {
    dict set clock_domains $traced $domain
  }
  return $domain
}

# SCAN FLOPS BY DOMAIN
set clock_domains {}
set flops {clk {} pclk {}}
set second_stages {}
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk pclk}} {
    error "scan: [$inst getName] is clocked from port $domain"
  }
  dict lappend flops $domain $inst
  if {[regexp {^(.*)\.(stage2|q)(\[\d+\])?\$} [$inst getName] -> path stage bit]} {
    dict set second_stages $path$bit $inst
  }
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is followed at once by its second, so that no chain ends on a first stage.
# The pair is ordered as one unit, at the first stage's place.
set followers {}
foreach inst [concat {*}[dict values $flops]] {
  if {![regexp {^(.*)\.stage1(\[\d+\])?\$} [$inst getName] -> path bit]} continue
  if {![dict exists $second_stages $path$bit]} {
    error "scan: no second stage for synchronizer [$inst getName]"
  }
  dict set followers $inst [dict get $second_stages $path$bit]
}
set followed [dict values $followers]

# Units of one group, ordered by rows, serpentine.
proc serpentine {units northward} {
  set rows {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    dict lappend rows $y [list $x $unit]
  }
  set order {}
  set eastward 1
  set row_keys [lsort -integer [dict keys $rows]]
  if {!$northward} {
    set row_keys [lreverse $row_keys]
  }
  foreach y $row_keys {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order {*}[lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# One chain through a group: north on the west half, south on the east half.
proc u_chain {units} {
  set units [lsort -integer -index 0 [lmap unit $units {list [lindex [[lindex $unit 0] getLocation] 0] $unit}]]
  set units [lmap entry $units {lindex $entry 1}]
  set half [expr {[llength $units] / 2}]
  return [concat [serpentine [lrange $units 0 $half-1] 1] [serpentine [lrange $units $half end] 0]]
}

# Flops on one clock net, the clock pin or one clock gate's output, are kept together in the order of the U, and the
# nets follow each other by the mean position of their flops. Clock gates add up to 300 ps of skew between nets, and
# each shift path between two nets would need hold buffers.
proc by_clock_net {order} {
  set positions {}
  set members {}
  set position 0
  foreach inst $order {
    set net [[[$inst findITerm CLK] getNet] getName]
    dict lappend positions $net $position
    dict lappend members $net $inst
    incr position
  }
  set nets [lmap net [dict keys $positions] {
    set indices [dict get $positions $net]
    list [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}] $net
  }]
  set grouped {}
  foreach entry [lsort -real -index 0 $nets] {
    lappend grouped {*}[dict get $members [lindex $entry 1]]
  }
  return $grouped
}

proc units_of {insts} {
  global followers followed
  set units {}
  foreach inst $insts {
    if {$inst in $followed} continue
    if {[dict exists $followers $inst]} {
      lappend units [list $inst [dict get $followers $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc pin_x {name} {
  global scan_block
  set box [[$scan_block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# CLK GROUPS
# The clk flops are cut west to east into groups of equal length, and each group goes to the chain whose
# scan input lies furthest west among those left.
set units [lsort -integer -index 0 [lmap unit [units_of [dict get $flops clk]] {
  list [lindex [[lindex $unit 0] getLocation] 0] $unit
}]]
set core_ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_ports [list $chain [pin_x "scan_in\[$chain\]"]]
}
set core_ports [lsort -integer -index 1 $core_ports]

set total [llength [dict get $flops clk]]
set chains {}
set group {}
set length 0
set index 0
foreach entry $units {
  set unit [lindex $entry 1]
  lappend group $unit
  incr length [llength $unit]
  if {$length >= round(double($total) * ($index + 1) / $core_chains)} {
    dict set chains [lindex $core_ports $index 0] [by_clock_net [u_chain $group]]
    set group {}
    incr index
  }
}
dict set chains $core_chains [by_clock_net [u_chain [units_of [dict get $flops pclk]]]]

# STITCHING
# The tie cell that held the scan outputs low is left to its other loads.
proc port_net {name} {
  global scan_block
  set bterm [$scan_block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global scan_block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set chain_file [open $build/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set domain [expr {$chain < $core_chains ? "clk" : "pclk"}]
  set net [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $chain_file "$chain $domain $position [$inst getName] [[$inst getMaster] getName]"
    incr position
  }
  set scan_out [$scan_block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $net
  puts [format "scan: chain %2d on %-4s %5d flops" $chain $domain [llength $order]]
}
close $chain_file

# CHECKS
# Each chain is walked again through the database from scan_in to scan_out and must meet its flops in
# order, with every synchronizer's second stage right after its first.
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set net [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
  set walked {}
  while {[llength $walked] <= [llength $order]} {
    set next [lmap iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} continue
      $iterm getInst
    }]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "scan: net [$net getName] of chain $chain feeds [llength $next] scan inputs"
    }
    lappend walked [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {$walked ne $order} {
    error "scan: chain $chain walks [llength $walked] flops where [llength $order] were stitched"
  }
  if {[[$scan_block findBTerm "scan_out\[$chain\]"] getNet] ne $net} {
    error "scan: chain $chain does not end on scan_out\[$chain\]"
  }
  foreach inst $walked next [lrange $walked 1 end] {
    if {[dict exists $followers $inst] && $next ne [dict get $followers $inst]} {
      error "scan: synchronizer first stage [$inst getName] is not followed by its second stage"
    }
  }
}
set stitched [concat {*}[dict values $chains]]
set scan_flops [concat {*}[dict values $flops]]
if {[llength [lsort -unique $stitched]] != [llength $scan_flops]} {
  error "scan: [llength [lsort -unique $stitched]] of [llength $scan_flops] scan flops stitched"
}
set lengths [lmap chain [lrange [lsort -integer [dict keys $chains]] 0 $core_chains-1] {llength [dict get $chains $chain]}]
puts "scan: clk chains from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
