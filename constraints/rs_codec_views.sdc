set sdc_mode func
# The top's own drivers stand in for set_driving_cell, which would otherwise be counted into every
# arc of the timing views
set sdc_driving_cell 0
source [file join [file dirname [info script]] rs_codec.sdc]
