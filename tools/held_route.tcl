# Detailed routing of an ECO's changed nets beside held nets, with laypnr's
# own options. Antennas are cured by metal bridges alone and the route runs
# without timing, since a cure by diode, repeater or load gate would add cells
# that a session on a copy of the design cannot hand back.
proc route_changed_nets {drc_report} {
  detailed_route -output_drc $drc_report -verbose 1 -bridge_antennas -no_timing
}

# Opens, dead ends and rings of the regular nets, by metal alone.
proc wiring_faults {} {
  return [check_wiring -verbose]
}
