# Copy of a netlist in which one instance takes clk_smp from another point:
# the net named by root, or the end of a chain of delay cells

$1 == "tieq_part" && $2 == instance {
  inside = 1
  for (stage = 1; stage <= stages; stage++)
    print " wire late_clk_smp_" stage ";"
}

inside && match($0, /\.clk_smp\([^)]*\)/) {
  source = substr($0, RSTART + 9, RLENGTH - 10)
  pin = root != "" ? root : "late_clk_smp_" stages
  sub(/\.clk_smp\([^)]*\)/, ".clk_smp(" pin ")")
}

inside && /;$/ {
  inside = 0
}

/^endmodule/ && source != "" {
  previous = source
  for (stage = 1; stage <= stages; stage++) {
    print " sg13g2_dlygate4sd3_1 late_clk_delay_" stage " (.A(" previous "), .X(late_clk_smp_" stage "));"
    previous = "late_clk_smp_" stage
  }
  source = ""
}

{ print }
