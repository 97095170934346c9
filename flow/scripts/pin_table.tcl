# Pin table of a final database

read_db $::env(ROB_WORK)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um { value } {
  global dbu
  return [format %.4f [expr { double($value) / $dbu }]]
}

set table [open $::env(ROB_PIN_TABLE) w]
puts $table "# [$block getName] die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $table "name,direction,layer,edge,x,y,shape"

# Signal pins only. The supply pins are the level's straps, which revision B shortens.
set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { [llength $boxes] != 1 } {
    utl::error FLW 60 "pin [$bterm getName] has [llength $boxes] shapes, the table takes one"
  }
  set box [lindex $boxes 0]

  # Pins are forced to the die boundary. One that touches no edge or two is listed as such
  # for the pin check to report.
  set edges {}
  if { [$box xMin] == [$die xMin] } { lappend edges west }
  if { [$box yMin] == [$die yMin] } { lappend edges south }
  if { [$box xMax] == [$die xMax] } { lappend edges east }
  if { [$box yMax] == [$die yMax] } { lappend edges north }
  if { $edges == {} } {
    set edges none
  }

  lappend rows [join [list [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
    [join $edges +] [um [expr { ([$box xMin] + [$box xMax]) / 2.0 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2.0 }]] \
    "[um [$box getDX]]x[um [$box getDY]]"] ,]
}
puts $table [join [lsort -dictionary $rows] "\n"]
close $table
puts "[llength $rows] signal pins in $::env(ROB_PIN_TABLE)"
