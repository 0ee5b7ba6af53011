source [file dirname [info script]]/port_buffers_free.tcl
source [file dirname [info script]]/channel_repeaters.tcl
