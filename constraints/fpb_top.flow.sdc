source [file join [file dirname [info script]] fpb_top.func.sdc]

# The layout flow leaves scan_en free, so that the scan paths get hold repair and scan_en a buffer tree. Sign-off's
# modes hold it.
unset_case_analysis [get_ports scan_en]

# In the functional mode scan_en is held at 0, and in the shift mode its paths have the 10 ns of the scan clock. Left
# free here for buffering and hold repair only, its setup against the functional clock is not a real path.
set_false_path -setup -from [get_ports scan_en]
