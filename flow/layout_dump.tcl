# Outlines for the layout picture: one line per shape, kind and box in um

proc dump_box {file kind box} {
  global dbu
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set file [open $build/place_shapes.txt w]
dump_box $file die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  dump_box $file $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  dump_box $file blockage [$blockage getBBox]
}
foreach name {north south} {
  set property [odb::dbStringProperty_find $block region_$name]
  if {$property ne "NULL"} {
    puts $file "region [$property getValue]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dump_box $file [expr {[$bterm getSigType] in {POWER GROUND} ? "strap" : "pin"}] $box
    }
  }
}
close $file
