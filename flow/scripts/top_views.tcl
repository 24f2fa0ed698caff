# Views of the routed top for the chip: LEF and one corner's timing model

# Run once for each corner, with CORNERS naming that corner alone, as for the
# partition's views.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Functional mode, read behind the built tree and after the parasitics as the
# sign-off reads it, from constraints without their driving cells
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Timing model
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
set model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $model

# The writer takes the derates into the setup, hold, pulse-width and period
# checks but not into the clock-to-output arcs, so the file says so for the
# chip's own timing.
set stream [open $model]
set text [read $stream]
close $stream
set note "tieq_top at the $corner corner, functional mode (scan_en and test_mode at 0):\
  setup and hold at the inputs against clk_smp and hclk, clock-to-output arcs and the clocks' insertion delay;\
  no shift-mode paths. The 5% derates are in the checks but not in the clock-to-output arcs,\
  which the chip derates as its own cells."
if { [regsub {comment : "";} $text "comment : \"$note\";" text] != 1 } {
  error "no empty comment in $model"
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream

# Abstract
# The abstract closes every layer in use over the whole outline, TopMetal2
# too, where the block has only its supply straps. The chip may route over
# the strip between them, so that layer keeps the straps as pins and loses
# the obstruction.
if { $corner eq "slow" } {
  set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set obstruction {(\n  OBS\n(?:    LAYER [^\n]*\n     RECT [^\n]*\n)*)    LAYER TopMetal2 ;\n     RECT [^\n]*\n}
  if { [regsub $obstruction $text {\1} text] != 1 } {
    error "no TopMetal2 obstruction in $lef"
  }
  set stream [open $lef w]
  puts -nonewline $stream $text
  close $stream
}
