read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply grid would hide the cells.
# IMAGE_WIDTH asks for a picture of that many pixels across the die, for the records; the flow's own
# pictures are at 0.1 um a pixel.
set resolution 0.1
if {[info exists ::env(IMAGE_WIDTH)]} {
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron] / $::env(IMAGE_WIDTH)}]
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
