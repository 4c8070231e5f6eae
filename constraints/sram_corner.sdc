# SRAM corner stand-in
# The constraints of every level and mode source this file after their global derates.
# The SRAM models (fakeram_*) have a typical view alone. Their delays get 10% on each side to stand in for the slow
# and fast corners, and the 5% OCV of every cell on top: late 1.10 x 1.05 = 1.155, early 0.90 x 0.95 = 0.855.
# A derate set on a library cell replaces the global derate for that cell, so the product is set here.
# Their setup and hold checks grow by the same 10% at every corner. The timer applies the late factor to a setup
# check and the early factor to a hold check, so both factors of the checks are 1.10.
# A level whose libraries hold no SRAM model, such as the top timed with its partitions' views, sets nothing here.
set sram_models [get_lib_cells -quiet */fakeram_*]
if {[llength $sram_models] > 0} {
  set_timing_derate -late 1.155 -cell_delay $sram_models
  set_timing_derate -early 0.855 -cell_delay $sram_models
  set_timing_derate -late 1.10 -cell_check $sram_models
  set_timing_derate -early 1.10 -cell_check $sram_models
}
