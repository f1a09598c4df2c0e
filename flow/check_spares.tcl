# spare cells kept by every stage after placement
proc check_spares {} {
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block spare_cells]
  if {$property eq "NULL"} { utl::error FLW 44 "spares: the database has no spare cell count" }
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} { incr count }
  }
  if {$count != [$property getValue]} {
    utl::error FLW 45 "spares: $count spare cells, [$property getValue] placed"
  }
  utl::report "spares: all $count kept"
}
