set_thread_count $::env(THREADS)

# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at both.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

source [file join [file dirname [info script]] open.tcl]
