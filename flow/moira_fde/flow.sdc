# functional constraints with scan_en left free, so that hold repair also
# covers the scan paths that the shift mode times
source $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

# scan_en switches only while the tester runs both clocks at the shift
# period, so its paths get the 6 ns that the shift mode leaves them. It is a
# bound rather than a multicycle path so that it also wins over the bounds
# between the clocks.
set_max_delay 6000 -from [get_ports scan_en]
