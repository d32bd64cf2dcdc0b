# PORT BUFFERS
# Repair can fold an input port's buffer into the gate behind it, and sign-off wants a buffer at every switching
# port, so each data input whose net does not end on one buffer gets one back.
set port_buffer_cell BUFx2_ASAP7_75t_R
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $port in {clk cfg_clk}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set safe [regsub -all {[^A-Za-z0-9_]} $port _]
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name ${safe}_port_buffer -net_name ${safe}_port_net
  puts "port buffer: $port"
}
