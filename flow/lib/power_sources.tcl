source [file join [file dirname [info script]] common.tcl]

# Feed points for the sign-off drop analysis. Each bump of the chip's array
# that falls on the block feeds the M9 straps of its own net under its pad,
# so points are set along every such strap inside the pad's footprint.
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "$build_dir/final.odb"}]
set output [expr {[info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) : "$build_dir/reports/power_sources.toml"}]
read_db $routed_stage

set block [ord::get_db_block]
set point_step 4.0                ;# um along a strap
set half_pad [expr {$bump_pad / 2.0}]

# STRAPS
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
}

# POINTS UNDER EACH PAD
set points [dict create VDD {} VSS {}]
foreach site [bump_sites] {
  lassign $site bump_x bump_y net_name
  set found 0
  foreach strap [dict get $straps $net_name] {
    lassign $strap x low high
    if {abs($x - $bump_x) > $half_pad} {
      continue
    }
    set first [expr {max($low, $bump_y - $half_pad)}]
    set last [expr {min($high, $bump_y + $half_pad)}]
    for {set y $first} {$y <= $last + 1e-6} {set y [expr {$y + $point_step}]} {
      dict lappend points $net_name [format {["M9", %.3f, %.3f]} $x $y]
      incr found
    }
  }
  if {!$found} {
    error "no $net_name strap on M9 under the bump at $bump_x $bump_y"
  }
}

file mkdir [file dirname $output]
set fp [open $output w]
puts $fp "# under \[power\]"
foreach net_name {VDD VSS} {
  puts $fp "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $fp
puts "POWER SOURCES $output: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points"
