# The lane's constraints with the SRAMs at 1.10 late and 0.90 early, in place of the product with OCV, and no
# derate on their checks. The SRAM check must reject it.
source constraints/ovp_lane.sdc
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.0 -cell_check [get_lib_cells */fakeram_*]
set_timing_derate -early 1.0 -cell_check [get_lib_cells */fakeram_*]
