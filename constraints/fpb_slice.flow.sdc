source [file join [file dirname [info script]] fpb_slice.func.sdc]

# The layout flow leaves scan_en free, so that the scan paths get hold repair. Sign-off's modes hold it.
unset_case_analysis [get_ports scan_en]
