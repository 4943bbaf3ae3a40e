# Release 2.4's constraints: the block's, and the clear of the ready register.
source [file join [file dirname [info script]] doppler_gapfill.sdc]
source [file join [file dirname [info script]] doppler_gapfill.ready_clear.sdc]
