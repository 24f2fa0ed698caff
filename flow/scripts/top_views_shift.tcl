# Shift-mode timing model of the routed top for one corner

# Run once for each corner, with CORNERS naming that corner alone, as for the
# functional models.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Shift mode, read behind the built tree and after the parasitics as the
# sign-off reads it, from constraints without their driving cells
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Timing model
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
set model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_shift_$corner.lib
write_timing_model -scene $corner $model

# The tester holds scan_en, test_mode and rst_smp_n at 1 for the whole of
# shift, so the writer gives them no arcs, and the chip must hold them there.
set stream [open $model]
set text [read $stream]
close $stream
set note "tieq_top at the $corner corner, scan shift mode (scan_en, test_mode and rst_smp_n at 1, clk_smp and hclk at 25 MHz):\
  setup and hold at the inputs against clk_smp and hclk (scan_in\[15\] and the AHB-Lite inputs against hclk),\
  clock-to-output arcs and the clocks' insertion delay, as the shift mode times them, so the scan flops' data inputs\
  keep their arcs. scan_en, test_mode and rst_smp_n have no arcs, and the chip holds them at 1 through shift.\
  The 5% derates are in the checks but not in the clock-to-output arcs, which the chip derates as its own cells."
if { [regsub {comment : "";} $text "comment : \"$note\";" text] != 1 } {
  error "no empty comment in $model"
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream
