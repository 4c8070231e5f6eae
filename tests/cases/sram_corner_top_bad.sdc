# The top's constraints with the SRAMs at the global derates of every cell and no derate on their checks, as a
# top without the stand-in would time them flat. The SRAM check must reject it.
source constraints/taiko_ovp.sdc
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.0 -cell_check [get_lib_cells */fakeram_*]
set_timing_derate -early 1.0 -cell_check [get_lib_cells */fakeram_*]
