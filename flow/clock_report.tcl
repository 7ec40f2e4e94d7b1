# The tree's buffers, and the clock latency and skew over its sinks at the
# setup and hold corners, from the parasitics loaded in the session.
proc report_clock_tree {path} {
  global setup_corner hold_corner
  utl::redirectStringBegin
  report_cts
  foreach corner [list $setup_corner $hold_corner] {
    puts "corner $corner"
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
    report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1
    report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1
  }
  set text [utl::redirectStringEnd]
  set out [open $path w]
  puts -nonewline $out $text
  close $out
  puts -nonewline $text
}
