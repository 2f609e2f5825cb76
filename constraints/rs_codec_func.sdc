set sdc_mode func
set sdc_driving_cell 1
source [file join [file dirname [info script]] rs_codec.sdc]
