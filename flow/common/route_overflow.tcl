# GLOBAL ROUTE OVERFLOW
# A global route stores a congestion marker on each gcell edge that it leaves
# over its adjusted capacity. An incremental route that leaves none stores
# none, and its report file then repeats the markers of the route before it.
# So the markers are cleared ahead of each route and counted from the
# database after it.
proc clear_overflow_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc report_overflow {when} {
  set edges 0
  set tracks 0
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    foreach kind [$category getMarkerCategories] {
      foreach marker [$kind getMarkers] {
        if {![regexp {congestion:(\d+)} [$marker getComment] -> over]} {
          error "unread congestion marker: [$marker getComment]"
        }
        incr edges
        incr tracks $over
      }
    }
  }
  puts "overflow $tracks tracks on $edges gcell edges $when"
  return $tracks
}
