# LEF abstract read back beside the routed DEF, for the pin comparison

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(HANDOFF_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(HANDOFF_LEF)
read_def $::env(HANDOFF_DEF)

set block [ord::get_db_block]
puts "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set master [[ord::get_db] findMaster $::env(HANDOFF_TOP)]
puts "macro [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "lef_shape [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "def_shape [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

puts "end of read-back"
