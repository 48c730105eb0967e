source flow/common/kit.tcl

set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set sdc_file constraints/$level.flow.sdc
set_thread_count 4

# Reports of the tools' own, named by tools/tools.mk.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Each corner is read alone, since views and sign-off judge one at a time.
proc read_corner {corner} {
  foreach file [kit_liberty $corner] {
    read_liberty $file
  }
  if {[info exists ::env(MACRO_LIBS_$corner)]} {
    foreach file $::env(MACRO_LIBS_$corner) {
      read_liberty $file
    }
  }
}

# The platform estimates clock wires at 51 ohm/um, far above the 19 ohm/um
# of M5, where clock trees are routed.
proc set_wire_values {} {
  source $::kit_rc_file
  set_wire_rc -clock -layer M5
}

proc open_stage {db {corner SS}} {
  read_db $db
  read_corner $corner
  read_sdc $::sdc_file
  set_wire_values
  set_dont_use $::kit_dont_use
}

proc save_stage {} {
  global level stage_dir
  write_db $stage_dir/$level.odb
  write_def $stage_dir/$level.def
  write_verilog $stage_dir/$level.v
}

# Results that every stage reports, for comparing stages and runs.
proc report_stage {{when ""}} {
  global stage_dir
  set counts [dict create cells 0 flops 0 clock_gates 0 LVT 0 SLVT 0 area 0.0]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    dict incr counts cells
    if {[string match DFF* $name] || [string match SDF* $name]} {
      dict incr counts flops
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
      dict incr counts LVT
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict set counts area [expr {[dict get $counts area] + $area}]
  }
  set slvt_share [expr {double([dict get $counts SLVT]) / max(1, [dict get $counts cells])}]
  set out [open $stage_dir/summary.txt w]
  dict for {name value} $counts {
    puts $out [format "%-12s %12s" $name [expr {$name eq "area" ? [format %.1f $value] : $value}]]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  puts $out [format "%-12s %12.1f" core_area $core_area]
  puts $out [format "%-12s %12.3f" utilization [expr {[dict get $counts area] / $core_area}]]
  puts $out [format "%-12s %12.3f" slvt_share $slvt_share]
  puts $out [format "%-12s %12.1f" wns_ps [expr {min(0.0, [worst_slack -max])}]]
  puts $out [format "%-12s %12.1f" tns_ps [total_negative_slack -max]]
  close $out
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
  set limits [dict create slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
  set out [open $stage_dir/summary.txt a]
  dict for {name count} $limits {
    puts $out [format "%-12s %12d" ${name}_misses $count]
  }
  close $out
  puts "limit violations: [join [lmap {name count} $limits {format "%s %d" $name $count}] {, }]"
  if {[info commands report_worst_paths] ne ""} {
    report_worst_paths $stage_dir/worst_paths.tsv
  }
  if {$slvt_share > $::slvt_limit} {
    error [format "SLVT share %.3f is over the limit of %.2f" $slvt_share $::slvt_limit]
  }
  # Earlier stages may leave misses that a later repair takes up; the last
  # stage of a level has none left to do so.
  if {$when eq "final" && [tcl::mathop::+ {*}[dict values $limits]] > 0} {
    error "limit violations at the last stage, see $stage_dir/limits.rpt"
  }
}

# HOLD VIEW OF THE INPUTS
# For a repair alone, inputs are taken to change a margin earlier than the
# constraints say. Each input goes to the first clock in the list whose
# name pattern it matches. Reading the constraints again ends it. Outputs
# leave registers through at least one cell and keep their hold without it.
proc input_hold_view {margin clock_patterns} {
  set ports [dict create]
  foreach port [all_inputs] {
    set name [get_name $port]
    if {[llength [get_clocks -quiet $name]]} {
      continue
    }
    foreach {clock pattern} $clock_patterns {
      if {[regexp $pattern $name]} {
        dict lappend ports $clock $port
        break
      }
    }
  }
  dict for {clock inputs} $ports {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] $inputs
  }
}
