read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]

# MOVED CLOCK BUFFER
# The first buffer that drives a clock net goes one site east, in a copy written as DEF only.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    break
  }
}
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + [[[$buffer getMaster] getSite] getWidth]}] $y
puts "moved [$buffer getName] one site east"
write_def $::env(ECO_FAULT_DEF)
