# Faulty copy of a routed database for the clock report: one leaf net of the
# clk tree loses its wires, so its parasitics are missing

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set net ""
foreach candidate [$block getNets] {
  if {[string match clk_leaf_*_net [$candidate getName]] && [$candidate getWire] ne "NULL"} {
    set net $candidate
    break
  }
}
if {$net eq ""} {
  puts "clock fault: no routed leaf net"
  exit 1
}
odb::dbWire_destroy [$net getWire]
puts "clock fault: wires of [$net getName] removed"
write_db $::env(FAULT_DB)
