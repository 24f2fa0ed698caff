# Copy of the top's netlist in which the clear pins of the registers whose
# names start with prefix are driven by the net source through a chain of
# stages delay cells, as an asynchronous clear behind a slow reset net would
# drive them. The clear-timing selftest's bad input.

BEGIN {
  if (prefix == "" || source == "" || stages < 1) {
    print "drive_clear_pins.awk: prefix, source and stages must be given" > "/dev/stderr"
    exit 1
  }
}

$1 ~ /^sg13g2_s?dfrbpq_[0-9]+$/ && index($2, "\\" prefix) == 1 {
  if (!declared) {
    for (stage = 1; stage <= stages; stage++)
      print " wire selftest_clear_" stage ";"
    declared = 1
  }
  inside = 1
}

inside && /\.RESET_B\(/ {
  sub(/\.RESET_B\([^)]*\)/, ".RESET_B(selftest_clear_" stages ")")
  driven++
}

inside && /;$/ {
  inside = 0
}

/^endmodule/ && declared && !chained {
  previous = source
  for (stage = 1; stage <= stages; stage++) {
    print " sg13g2_dlygate4sd3_1 selftest_clear_delay_" stage " (.A(" previous "), .X(selftest_clear_" stage "));"
    previous = "selftest_clear_" stage
  }
  chained = 1
}

{ print }

END {
  if (!driven) {
    print "drive_clear_pins.awk: no clear pin of a register named " prefix "* found" > "/dev/stderr"
    exit 1
  }
}
