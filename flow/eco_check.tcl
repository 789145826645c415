utl::set_metrics_stage "eco_check_$::env(ECO_MODE)__{}"
source [file dirname [info script]]/eco_timing.tcl

report_slack $::env(ECO_LABEL)

set report [open $::env(ECO_REPORT).new w]
foreach corner $corners {
  puts $report [format "%s %s %.1f %.1f" $::env(ECO_MODE) $corner [worst_slack max $corner] [worst_slack min $corner]]
}
close $report
file rename -force $::env(ECO_REPORT).new $::env(ECO_REPORT)
