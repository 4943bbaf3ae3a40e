set sdc_mode shift
source [file join [file dirname [info script]] gate_partition.sdc]
