# Layout picture

foreach lef $::env(LEVEL_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DEF)

# Leave out the rails, straps and supply pins, which would cover the cells
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Draw at 0.1 um a pixel unless the caller asks for another scale or width
if {[info exists ::env(LEVEL_IMAGE_WIDTH)]} {
  save_image -width $::env(LEVEL_IMAGE_WIDTH) $::env(LEVEL_IMAGE)
} else {
  set resolution 0.1
  if {[info exists ::env(LEVEL_RESOLUTION)]} {
    set resolution $::env(LEVEL_RESOLUTION)
  }
  save_image -resolution $resolution $::env(LEVEL_IMAGE)
}
puts "Wrote $::env(LEVEL_IMAGE)"
