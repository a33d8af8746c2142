# The flow leaves the scan enable free, so the shift paths between flops are repaired for hold too.
# test_mode stays low: free, it would put every flop behind the raw reset ports.
unset_case_analysis [get_ports scan_en]

# The SDC sets the RAM derates of one corner, the slow one here. Its early derate at FF is 0.7, which
# this session applies at both corners, so that hold is repaired against the faster RAM.
set_timing_derate -early 0.7 -cell_delay [get_lib_cells */fakeram_256x64]
