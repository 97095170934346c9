# Clock gates split by the location of their registers, ahead of the clock tree
#
# A clock gate of the top (a skid buffer's head or skid registers, a crossbar bank's payload)
# drives 150 to 190 registers spread over up to 80 um of the crossbar region. The tree builder
# hangs a tree of three buffer levels below it and clocks the gate about 209 ps before the
# register that the port budgets count from, so the gate's enable misses setup (-42.2 ps at
# sign-off of aa553fc, an engine valid into its skid buffer's head gate). On the routed
# estimate those three levels grow by 40 to 50 ps each, which took the skid registers of engine
# port 0 86 ps past that register at FF and cost hold on every bit of the port
# (runs/top_route.rst). Here each such gate is cloned so that each copy drives one group of
# nearby registers, at most split_size of them, and stands at the group's centre. The tree then
# treats each copy as one sink with a small tree below it, which it clocks about one level
# early instead of three, and a short tree grows little on the routed estimate.
#
# The copies share the gate's clock, enable and test enable, so the registers see the same
# gated clock as before: the split changes no logic.

# Groups of at most size points {x y id}, by k-means from seeds spread along the points'
# longer extent. Returns a list of lists of ids.
proc split_groups { points size } {
  set count [llength $points]
  set groups [expr { ($count + $size - 1) / $size }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for { set g 0 } { $g < $groups } { incr g } {
    set point [lindex $sorted [expr { int(($g + 0.5) * $count / $groups) }]]
    lappend centres [lrange $point 0 1]
  }
  # k-means with a cap: points go, nearest pair first, to the nearest centre that has room
  for { set pass 0 } { $pass < 12 } { incr pass } {
    set pairs {}
    foreach point $points {
      lassign $point x y id
      set g 0
      foreach centre $centres {
        lappend pairs [list [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }] $g $id $x $y]
        incr g
      }
    }
    set members [lrepeat $groups {}]
    set placed [dict create]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance g id x y
      if { [dict exists $placed $id] || [llength [lindex $members $g]] >= $size } {
        continue
      }
      dict set placed $id 1
      lset members $g [concat [lindex $members $g] [list [list $x $y $id]]]
    }
    set moved {}
    foreach group $members centre $centres {
      set n [llength $group]
      if { $n == 0 } {
        lappend moved $centre
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr { $sx + [lindex $point 0] }]
        set sy [expr { $sy + [lindex $point 1] }]
      }
      lappend moved [list [expr { $sx / $n }] [expr { $sy / $n }]]
    }
    if { $moved == $centres } {
      break
    }
    set centres $moved
  }
  return [list [lmap group $members { lmap point $group { lindex $point 2 } }] $centres]
}

# Splits every clock gate of the level's own logic that drives more than size registers.
# Returns the number of copies made.
proc split_clock_gates { size } {
  set block [ord::get_db_block]
  set made 0
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if { $output == "NULL" } {
      continue
    }
    set sinks {}
    set points {}
    foreach iterm [$output getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
        [llength $sinks]]
      lappend sinks $iterm
    }
    if { [llength $sinks] <= $size } {
      continue
    }
    lassign [split_groups $points $size] groups centres
    set master [$gate getMaster]
    set name [$gate getName]
    set inputs [lmap pin {CLK ENA SE} { [$gate findITerm $pin] getNet }]
    set box [$gate getBBox]
    set half_width [expr { ([$box xMax] - [$box xMin]) / 2 }]
    set half_height [expr { ([$box yMax] - [$box yMin]) / 2 }]
    set g 0
    foreach group $groups centre $centres {
      if { $group == {} } {
        continue
      }
      lassign $centre x y
      if { $g == 0 } {
        # The first group keeps the gate and its net
        set copy $gate
        set net $output
      } else {
        set copy [odb::dbInst_create $block $master ${name}_split_$g]
        foreach pin {CLK ENA SE} input $inputs {
          [$copy findITerm $pin] connect $input
        }
        set net [odb::dbNet_create $block [$output getName]_split_$g]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach id $group {
          set iterm [lindex $sinks $id]
          $iterm disconnect
          $iterm connect $net
        }
        incr made
      }
      $copy setLocation [expr { int($x) - $half_width }] [expr { int($y) - $half_height }]
      $copy setPlacementStatus PLACED
      incr g
    }
    puts [format "%s: %d registers in %d groups" $name [llength $sinks] [llength $groups]]
  }
  return $made
}
