proc kit_dir {} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  return $flow_home/platforms/asap7
}

# OpenSTA messages that are expected here, in openroad and in sta
proc quiet {id} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA $id
  } else {
    suppress_msg $id
  }
}

# Liberty of one corner, as the flow loads it: LVT and SLVT logic, the RVT buffers
# and sequentials that hold the clock gate and port driver, and the typical-only SRAMs.
proc read_corner_libs {corner} {
  set kit [kit_dir]/lib/NLDM
  set release {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123}
  set files {}
  foreach flavor {LVT SLVT} {
    dict for {family date} $release {
      lappend files [glob $kit/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_${date}.lib*]
    }
  }
  foreach family {INVBUF SEQ} {
    lappend files [glob $kit/asap7sc7p5t_${family}_RVT_${corner}_nldm_[dict get $release $family].lib*]
  }
  lappend files $kit/fakeram_256x64.lib $kit/fakeram7_128x64.lib
  # timing groups from output ports, a known fault of the kit's views
  quiet 1212
  foreach file $files {
    read_liberty $file
  }
}

# Extracted parasitics when CHECK_SPEF names them, else an estimate from placement,
# which the caller must report as such. Returns the basis of the figures.
proc read_parasitics {} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    return "extracted"
  }
  source [kit_dir]/setRC.tcl
  estimate_parasitics -placement
  return "estimate from placement"
}

# Constraints for writing a timing model and for comparing it with flat timing.
# Derates are taken off, because write_timing_model sets them aside and OpenSTA does
# not derate a model's check arcs. The resets and the clock crossings lose their
# -ignore_clock_latency bound, which a model cannot carry, so the resets get plain
# check arcs that the chip bounds itself, and crossings into or out of the ports are
# left untimed in both, with no common period.
proc model_constraints {{derate off}} {
  quiet 1010
  if {$derate eq "off"} {
    unset_timing_derate
  }
  unset_path_exceptions -from [get_ports {rst_n presetn}]
  foreach from {clk pclk} to {pclk clk} {
    unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
  }
}

# derate that the chip puts on every cell and net, the views included
proc chip_derate {} {
  foreach type {cell_delay net_delay} {
    set_timing_derate -early -$type 0.95
    set_timing_derate -late -$type 1.05
  }
}

# Interface load of every output in fF, as the constraints set it, keyed by port.
proc interface_loads {} {
  set loads {}
  foreach port [all_outputs] {
    dict set loads $port [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  }
  return $loads
}

proc scale_loads {loads scale} {
  return [dict map {port load} $loads {expr {$scale * $load}}]
}

proc port_names {loads} {
  set named {}
  dict for {port load} $loads {
    dict set named [get_full_name $port] [format %.5f $load]
  }
  return $named
}

proc set_loads {loads} {
  dict for {port load} $loads {
    set_load $load $port
  }
}

# Worst setup and hold slack of the paths from every data input and to every output.
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk pclk} || $direction ni {input output}} {
      continue
    }
    set row {}
    foreach delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay]
      } else {
        set ends [find_timing_paths -to $port -path_delay $delay]
      }
      set worst "none"
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row $worst
    }
    dict set slacks $name $row
  }
  return $slacks
}

# Ports of the block as {name {direction width}} from {name direction} pairs of bit
# ports, with width 0 for a scalar. Supplies, and bus names that come with their
# bits, are skipped.
proc port_buses {bits} {
  set buses {}
  foreach {name direction} $bits {
    if {$direction ni {input output}} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      set width [expr {$index + 1}]
      if {[dict exists $buses $base]} {
        set width [expr {max($width, [lindex [dict get $buses $base] 1])}]
      }
      dict set buses $base [list $direction $width]
    }
  }
  foreach {name direction} $bits {
    if {$direction in {input output} && ![regexp {\[} $name] && ![dict exists $buses $name]} {
      dict set buses $name [list $direction 0]
    }
  }
  return $buses
}

proc port_declaration {name direction width} {
  if {$width == 0} {
    return "  $direction $name;"
  }
  return "  $direction \[[expr {$width - 1}]:0\] $name;"
}

# Latest and earliest arrival at every output port, as {output source rf load slew}
# -> {max min}, for each set of output loads and, on paths from a data input, each
# input slew, and the port slews as {output rf load} -> {max min}. The source is a
# data input for a combinational path, with the delay counted from that input, or
# the launching clock for a register path. The register paths are found with every
# exception from an input replaced by a false path, so this must be the last timing
# of a session. A reduced port net keeps the load that it was reduced with, so a
# flat session names a command that reads the parasitics again after each change.
proc port_arcs {load_sets {input_slews 0} {reload {}}} {
  set arcs {}
  set slews {}
  set inputs [all_inputs -no_clocks]
  set sources $inputs
  foreach loads $load_sets {
    set_loads $loads
    if {$reload ne ""} {
      {*}$reload
    }
    set named [port_names $loads]
    foreach input_slew $input_slews {
      set_input_transition $input_slew $inputs
      set timed {}
      foreach input $sources {
        set source [get_full_name $input]
        foreach rf {rise fall} {
          foreach delay {max min} {
            set ends [find_timing_paths -from $input -${rf}_to [all_outputs] -path_delay $delay \
                        -group_path_count 10000 -endpoint_path_count 1]
            foreach end $ends {
              set points [get_property $end points]
              set arrival [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
              set output [get_full_name [get_property $end endpoint]]
              dict set arcs [list $output $source $rf [dict get $named $output] $input_slew] $delay $arrival
              lappend timed $input
            }
          }
        }
      }
      # later runs need only the inputs with a path to an output
      set sources [lsort -unique $timed]
    }
    set_input_transition [lindex $input_slews 0] $inputs

    dict for {output load} $loads {
      set name [get_full_name $output]
      foreach rf {rise fall} {
        foreach delay {max min} {
          dict set slews [list $name $rf [dict get $named $name]] $delay [get_property $output slew_${delay}_$rf]
        }
      }
    }

    set_false_path -from $inputs
    foreach clock [all_clocks] {
      set source [get_name $clock]
      foreach rf {rise fall} {
        foreach delay {max min} {
          set ends [find_timing_paths -from $clock -${rf}_to [all_outputs] -path_delay $delay \
                      -group_path_count 10000 -endpoint_path_count 1]
          foreach end $ends {
            set arrival [get_property [lindex [get_property $end points] end] arrival]
            set output [get_full_name [get_property $end endpoint]]
            dict set arcs [list $output $source $rf [dict get $named $output] [lindex $input_slews 0]] $delay $arrival
          }
        }
      }
    }
    unset_path_exceptions -from $inputs
  }
  return [list $arcs $slews]
}

# One line an arc, load and input slew: output, source, rf, load, input slew, latest
# and earliest arrival, latest and earliest slew at the output.
proc write_arcs {path measured} {
  lassign $measured arcs slews
  set output [open $path w]
  dict for {key delays} $arcs {
    lassign $key port source rf load
    set values {}
    foreach delay {max min} {
      lappend values [expr {[dict exists $delays $delay] ? [dict get $delays $delay] : "none"}]
    }
    foreach delay {max min} {
      lappend values [dict get $slews [list $port $rf $load] $delay]
    }
    puts $output "[join $key] [join $values]"
  }
  close $output
}

# One instance of the block's view under the block's own constraints, with the early
# view for min analysis where one is given. An SRAM view is read only because the
# constraints derate the SRAM cells. With an ideal clock OpenSTA takes the view's
# clock tree path delay off the required time, on top of the latency that the check
# margins already hold, so the clock is propagated as it will be in the chip.
proc read_view {netlist late {early ""}} {
  if {$early eq ""} {
    read_liberty $late
  } else {
    read_liberty -max $late
    read_liberty -min $early
  }
  read_liberty [kit_dir]/lib/NLDM/fakeram_256x64.lib
  read_verilog $netlist
  link_design view_top
  read_sdc $::env(CHECK_SDC)
  model_constraints
  set_propagated_clock [all_clocks]
}
