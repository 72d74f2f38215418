# Fail when a net shares its name with an instance
# The SPEF reader takes an internal node "NET:N" of such a net as pin N of the instance and drops
# the node, so the net is timed without most of its wire (see flow/names.tcl).
set block [ord::get_db_block]
set shared {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { lappend shared [$net getName] }
}
if {[llength $shared]} {
  utl::error FLW 935 "[llength $shared] nets share a name with an instance, such as [lindex $shared 0],\
    and their extracted parasitics would not read back whole."
}
puts "names: no net shares a name with an instance"
