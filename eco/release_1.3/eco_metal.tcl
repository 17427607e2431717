source [file join [file dirname [info script]] backend.tcl]

# A metal-only ECO on a routed database: pins of placed spare cells are
# connected by the block's table of edits, and only the nets that the edits
# change are routed. No cell is added, removed, moved or resized.
set start_stage $::env(ECO_START)
set eco_dir $::env(ECO_DIR)
set edits_file $::env(ECO_EDITS)
file mkdir $eco_dir/reports

read_libraries
read_db $start_stage
set_signal_layers
set block [ord::get_db_block]
source $edits_file

# PLACEMENT BEFORE
set places [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

proc edit_net {spec} {
  lassign $spec kind name pin
  switch $kind {
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    pin {
      set net [[[$::block findInst $name] findITerm $pin] getNet]
    }
    after {
      # The output of the one cell that the port drives, which must be of
      # the kind that the table names (its master's name starts so), since
      # the table's logic depends on its polarity.
      set port_net [[$::block findBTerm $name] getNet]
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        error "ECO port $name drives [llength $loads] pins, not one"
      }
      set cell [[lindex $loads 0] getInst]
      if {![string match "${pin}*" [[$cell getMaster] getName]]} {
        error "ECO port $name drives [[$cell getMaster] getName], not $pin"
      }
      set net NULL
      foreach iterm [$cell getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
          set net [$iterm getNet]
        }
      }
    }
    net {
      set net [$::block findNet $name]
    }
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::new_nets $name 1
      }
    }
  }
  if {$net eq "NULL"} {
    error "ECO net $spec not found"
  }
  return $net
}

# EDITS
# Tie nets and the used spares lose their don't-touch while they are
# edited, and the spares get it back after.
set new_nets [dict create]
set gained [dict create]
set gained_pins [dict create]
set lost [dict create]
set spares_used [dict create]
global_route -start_incremental
foreach {inst_name pin spec} $eco_status_edits {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO instance $inst_name not found"
  }
  set net [edit_net $spec]
  # A port meets only buffers and inverters, so an edit may join a port's
  # net only with the input of a buffer or an inverter.
  if {[llength [$net getBTerms]] > 0} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      error "ECO edit $inst_name $pin joins the net of port [[lindex [$net getBTerms] 0] getName] with a cell that is no buffer or inverter"
    }
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      continue
    }
    $old setDoNotTouch 0
    dict set lost [$old getName] $old
  }
  if {[string match "${spare_prefix}_*" $inst_name]} {
    $inst setDoNotTouch 0
    dict set spares_used $inst_name [[$inst getMaster] getName]
  }
  $iterm disconnect
  $iterm connect $net
  dict set gained [$net getName] $net
  dict incr gained_pins [$net getName]
}
puts "ECO [dict size $spares_used] spare cells used, [dict size $new_nets] nets added"
dict for {name master} $spares_used {
  puts "ECO spare $name $master"
}

# WIRES OF THE CHANGED NETS
# A net that lost a pin is routed anew. A changed net keeps to the ECO's
# layers, and the router may route it again within them. The mask count
# checks the layers afterwards.
proc top_wire_level {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# A net with wire above the ECO's layers keeps it, since a layer range would
# have the router take all of it down. Its branch is left to the router.
set changed [lsort -unique [concat [dict keys $gained] [dict keys $lost]]]
set eco_top_level [[[[ord::get_db] getTech] findLayer [lindex [split $eco_status_layers -] 1]] getRoutingLevel]
set held_up {}
set ranged {}
foreach name $changed {
  set net [$block findNet $name]
  set top [top_wire_level $net]
  if {[dict exists $lost $name]} {
    if {$top > $eco_top_level} {
      error "ECO net $name loses a pin but has wire above $eco_status_layers"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ranged $name
  } elseif {$top > $eco_top_level} {
    if {[dict get $gained_pins $name] > 1} {
      error "ECO net $name has wire above $eco_status_layers and gains [dict get $gained_pins $name] pins"
    }
    lappend held_up $name
  } else {
    lappend ranged $name
  }
}
set_net_routing -layers $eco_status_layers $ranged
puts "ECO nets with wire above $eco_status_layers, kept: $held_up"

# HELD NETS
# The router moves neighbours to make room, on any layer and onto layers
# that they did not use. Every other routed net is therefore held while the
# changed nets are routed: its wire is detached and the same shapes stand
# in as special wire, which the router does not move. Both are swapped back
# after.
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact -sorted $changed $name] >= 0} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set box [odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE]
      if {[$box xMin] != [$shape xMin] || [$box yMin] != [$shape yMin] || [$box xMax] != [$shape xMax] || [$box yMax] != [$shape yMax]} {
        error "ECO via of $name is not centred on its origin"
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "ECO [llength $held] other nets held"
puts "ECO [llength $changed] nets changed, [dict size $lost] of them routed anew"
set fp [open $eco_dir/reports/eco_nets.txt w]
foreach name $changed {
  puts $fp [format "%s %s" $name [expr {[dict exists $lost $name] ? "anew" : ([dict exists $new_nets $name] ? "added" : "branch")}]]
}
close $fp
global_route -end_incremental

# DETAILED ROUTE
set report $eco_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $report -verbose 1
set fp [open $report]
set violations [regexp -all {violation type} [read $fp]]
close $fp
puts "ECO route: $violations violations"
# The held nets get their own wire back.
foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

set open_wires [check_wiring]
puts "ECO wiring: $open_wires faults"
set antennas [check_antennas -report_file $eco_dir/reports/eco_antennas.rpt]
puts "ECO antennas: $antennas"

dict for {name master} $spares_used {
  [$block findInst $name] setDoNotTouch 1
}

# PLACEMENT AFTER
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]} {
    puts "ECO cell changed: $name"
    incr moved
  }
}
if {$moved > 0 || [$block getInsts] eq "" || [llength [$block getInsts]] != [dict size $places]} {
  error "ECO changed $moved cells, or their count"
}
if {$violations > 0 || $open_wires > 0 || $antennas > 0} {
  error "ECO route left $violations violations, $open_wires wiring faults and $antennas antenna violations"
}

write_db $eco_dir/5_route.odb
write_def $eco_dir/5_route.def
puts "ECO saved"
