# Net names apart from instance names
# Sourced after the clock tree is built and again before the netlist is written.

# Rename each net that shares its name with an instance
# The clock scripts name each new buffer and its output net alike. A Verilog reader refuses a
# module with a net and an instance of one name, and the SPEF reader takes an internal node
# "NET:N" of such a net as pin N of the instance. It then drops those nodes (STA-1652), so the
# clock nets lose most of their wire: in run 19 the ECO round timed the writer's clocks about
# 0.4 ns early and read setup +0.049 ns where sign-off read -0.008 ns.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  while {[$block findNet $new] ne "NULL"} { append new _ }
  $net rename $new
  incr renamed
}
puts "names: $renamed nets renamed apart from their instances"
