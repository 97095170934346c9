# Revision B's floorplans: revision A's database, the strip, and pins carried over

# Revision A's database of this level, in a database of its own beside the flow's
proc read_revision_a { } {
  set path $::env(ROB_REVISION_A_DB)
  if { ![file isfile $path] } {
    utl::error FLW 70 "revision A's database $path does not exist"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  utl::info FLW 71 "revision A: [$block getName] from $path"
  return $block
}

proc microns { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]]
}

# One twelfth of revision A's release width, in database units. The width is a whole number of
# twelve sites, so that the strip and the narrowed partition stay on the site grid.
proc strip_of { release_width } {
  global site_width
  set twelve_sites [expr { 12 * [um $site_width] }]
  if { $release_width % $twelve_sites != 0 } {
    utl::error FLW 72 "revision A's release partition is [expr { $release_width / 1000.0 }] um wide,\
      not a multiple of twelve sites"
  }
  return [expr { $release_width / 12 }]
}

# Every signal pin of revision A, with its layer, shapes and status. Pins on revision A's east
# edge move west with it by the strip, so they keep their offsets from the edge and their order.
# Any pin that one database has and the other lacks stops the floorplan.
proc copy_pins { revision_a strip } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set east [[$revision_a getDieArea] xMax]
  set copied {}
  set moved 0
  foreach old [$revision_a getBTerms] {
    if { [$old getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$old getName]
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" } {
      utl::error FLW 73 "revision A's pin $name is not a port of the netlist"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach old_pin [$old getBPins] {
      set bpin [odb::dbBPin_create $bterm]
      foreach box [$old_pin getBoxes] {
        set shift [expr { [$box xMax] == $east ? $strip : 0 }]
        odb::dbBox_create $bpin [$tech findLayer [[$box getTechLayer] getName]] \
          [expr { [$box xMin] - $shift }] [$box yMin] [expr { [$box xMax] - $shift }] [$box yMax]
      }
      $bpin setPlacementStatus [$old_pin getPlacementStatus]
      if { $shift } {
        incr moved
      }
    }
    dict set copied $name 1
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $copied [$bterm getName]] } {
      utl::error FLW 74 "port [$bterm getName] has no pin in revision A"
    }
  }
  utl::info FLW 75 "[dict size $copied] pins from revision A, $moved of them moved west by\
    [expr { $strip / 1000.0 }] um with the east edge"
}
