# Timing views of the top for chip integration: the chip's own drivers stand in for
# set_driving_cell, which would otherwise be counted into every arc.
set sdc_mode func
set sdc_driving_cell 0
source [file join [file dirname [info script]] edac_top.sdc]
