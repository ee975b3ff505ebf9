# Netlist for flat timing

# Keep the antenna diodes, which the flow's final netlist leaves out as
# physical cells. Without them their nets are only partly annotated, and the
# timer drops those nets' wire resistance: in P9 a clock net's slew at fast read
# 0.050 ns in place of 0.132, and a hold path inside a partition 86 ps worse.
read_db $::env(NETLIST_DATABASE)
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(NETLIST_OUTPUT)
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
puts "Wrote $::env(NETLIST_OUTPUT) from $::env(NETLIST_DATABASE), $diodes antenna diodes kept"
