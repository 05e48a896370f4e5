# Place-and-route hooks of the layout stages

# Aim timing, repairs and reports at sign-off
proc hook_constraints {} {
  set_signoff_aim
}

# List where the time of each failing register goes: logic, wire or skew
proc hook_timing {prefix} {
  report_failing_paths -format tsv -max_count 40 -file $prefix.failing.tsv
  puts "[file tail $prefix.failing.tsv]: failing ends by cause"
}
