read_db $::env(CLOCK_WIRES_LAYOUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# TREE CELLS AND SINKS
# A cell that drives a clock net belongs to the tree (buffers, gates and the
# clock mux). A clock pin of any other cell, or any pin of a macro on a clock
# net, is a sink. The macros' clock pins are plain signals in their LEF.
proc drives_clock {inst} {
  global tree_cell
  set name [$inst getName]
  if {![info exists tree_cell($name)]} {
    set tree_cell($name) 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set tree_cell($name) 1
      }
    }
  }
  return $tree_cell($name)
}

# LEVELS
# A net that feeds at least one sink is a leaf net, and every other clock
# net is an upper level.
set nets(leaf) {}
set nets(upper) {}
set other_loads {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[drives_clock $inst]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
      incr sinks
    } else {
      lappend other_loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  lappend nets([expr {$sinks ? "leaf" : "upper"}]) $net
}

# A register clock pin on a net that is not marked as a clock would leave
# part of the tree out of the count. Unused spare flops have their clock on
# a tie cell's net, and are counted apart.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set unmarked 0
set tied_clocks 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      if {[tied $net]} {
        incr tied_clocks
      } else {
        incr unmarked
      }
    }
  }
}
if {$unmarked} {
  error "$unmarked clock pins sit on nets that are not marked as clock nets"
}
puts "CLOCK PINS $tied_clocks tied to a tie cell (spare flops), left out"

# WIRE BY LAYER
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach level {upper leaf} {
  set length [dict create]
  set unrouted {}
  set rules [dict create]
  set rule_length [dict create]
  foreach net $nets($level) {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        dict incr length [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict lappend rules [$rule getName] [$net getName]
      dict incr rule_length [$rule getName] [$wire getLength]
    }
  }
  set total 0
  foreach layer $layers {
    if {[dict exists $length $layer]} {
      puts [format "CLOCK WIRES %s %s %.1f" $level $layer [expr {[dict get $length $layer] / double($micron)}]]
      incr total [dict get $length $layer]
    }
  }
  puts [format "CLOCK WIRES %s total %.1f" $level [expr {$total / double($micron)}]]
  set ruled [llength [concat {*}[dict values $rules]]]
  puts "CLOCK NETS $level [llength $nets($level)], $ruled with a non-default rule, [llength $unrouted] without wires"
  foreach name $unrouted {
    puts "CLOCK UNROUTED $level $name"
  }
  dict for {rule names} $rules {
    puts [format "CLOCK RULE WIRES %s %s %.1f" $rule $level [expr {[dict get $rule_length $rule] / double($micron)}]]
    foreach name [lsort -dictionary $names] {
      puts "CLOCK RULE $rule $level $name"
    }
  }
}
puts "CLOCK LOADS [llength $other_loads] inputs on clock nets that are neither tree cells nor sinks"
foreach pin [lsort -dictionary $other_loads] {
  puts "CLOCK LOAD $pin"
}

# RULES
foreach rule [$block getNonDefaultRules] {
  foreach layer_rule [$rule getLayerRules] {
    puts [format "CLOCK RULE %s %s width %.3f spacing %.3f" [$rule getName] [[$layer_rule getLayer] getName] \
      [expr {[$layer_rule getWidth] / double($micron)}] [expr {[$layer_rule getSpacing] / double($micron)}]]
  }
}
