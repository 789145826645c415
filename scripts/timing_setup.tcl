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
proc model_constraints {} {
  quiet 1010
  unset_timing_derate
  unset_path_exceptions -from [get_ports {rst_n presetn}]
  foreach from {clk pclk} to {pclk clk} {
    unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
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
