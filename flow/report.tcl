# Worst path of one group at the slow corner: slack, start, end and the number of cells between them.
proc worst_path {group args} {
  foreach {option objects} $args {
    if {![llength $objects]} {
      return [format "  %-16s no cells match" $group]
    }
  }
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return [format "  %-16s no path" $group]
  }
  set end [lindex $ends 0]

  # From the start: a register's clock pin, or else the input port, then the cells to the end.
  set pins [lreverse [[$end path] pins]]
  set first 0
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set first [lsearch -exact $pins $pin]
      break
    }
  }
  set pins [lrange $pins $first end]
  set start [lindex $pins 0]
  set depth 0
  foreach pin $pins {
    if {[string match */* [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  if {[get_property $start is_register_clock]} {
    incr depth -1
  }
  return [format "  %-16s %8.1f ps  %2d cells  %s -> %s" $group [expr {[$end slack] * 1e12}] $depth \
    [get_full_name $start] [get_full_name [$end pin]]]
}

proc report_stage {stage} {
  global build
  set macros [get_cells -filter "ref_name =~ fakeram*" *]
  set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports {rst_n presetn}]]
  set lines [list "STAGE $stage"]
  lappend lines [format "  setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast)" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]

  set cells 0
  set cell_area 0.0
  set buffers 0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    switch -glob [$master getName] {
      BUF* { incr buffers }
      SDF* - DFF* { incr flops }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  lappend lines [format "  %d cells (%d buffers, %d flops), %.1f um2, utilization %.1f%% with macros" \
    $cells $buffers $flops $cell_area [expr {100 * ([rsz::design_area] * 1e12) / ([$core area] / 1e6)}]]

  lappend lines "  worst path of each group at the slow corner:"
  lappend lines [worst_path all]
  lappend lines [worst_path merge_heads -from [get_cells -quiet *.merge.*] -to [get_cells -quiet *.merge.head*]]
  lappend lines [worst_path merge_unit -from [get_cells -quiet *.merge.*] -to [get_cells -quiet *.merge.*]]
  lappend lines [worst_path sram_read -from $macros]
  lappend lines [worst_path sram_write -to $macros]
  lappend lines [worst_path input_port -from $inputs]
  lappend lines [worst_path output_port -to [all_outputs]]
  lappend lines [worst_path axi_read_data -from [get_ports axi_r*]]
  lappend lines [worst_path axi_write_data -to [get_ports axi_w*]]
  lappend lines [worst_path refetch_fanout -to [get_cells -filter "ref_name == fakeram7_64x256" *]]
  puts [join $lines \n]

  file mkdir $build/reports
  set file [open $build/reports/$stage.txt w]
  puts $file [join $lines \n]
  close $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $build/reports/${stage}_paths.txt
  report_design_area
}
