# Liberty of one corner, as the flow loads it: LVT and SLVT logic, the RVT buffers
# and sequentials that hold the clock gate and port driver, and the typical-only SRAMs.
proc read_corner_libs {corner} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set kit $flow_home/platforms/asap7/lib/NLDM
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
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } elseif {[info commands suppress_msg] ne ""} {
    suppress_msg 1212
  }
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
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  source $flow_home/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  return "estimate from placement"
}
