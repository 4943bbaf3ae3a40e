set sdc_mode func
source [file join [file dirname [info script]] doppler_gapfill.release-2.4.sdc]
