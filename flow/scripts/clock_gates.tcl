# Clock gates from the RTL

# The gates are instantiated in the RTL and no repair step swaps or removes
# them. Each must have scan_en on its test enable, so that the gated registers
# shift. They are not marked dont_touch, because that would also keep the
# resizer from buffering scan_en.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set test_enable [[$inst findITerm SCE] getNet]
  if { $test_enable eq "NULL" || [$test_enable getName] ne [$scan_enable getName] } {
    utl::error FLW 921 "Clock gate [$inst getName] has no scan_en on its test enable."
  }
  incr gates
}
utl::info FLW 922 "$gates clock gates with scan_en as test enable."
