source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib backend.tcl]
set_thread_count [expr {min($thread_count, 4)}]

# LAYOUT AND MODE
# The routed database after the ECO round and its extracted parasitics, which
# keep the coupling capacitance between nets, timed in one mode at both corners.
set layout [expr {[info exists ::env(COUPLING_LAYOUT)] ? $::env(COUPLING_LAYOUT) : "$build_dir/mend/final.odb"}]
set parasitics [expr {[info exists ::env(COUPLING_SPEF)] ? $::env(COUPLING_SPEF) : "$build_dir/mend/final_slow.spef"}]
set sdc [expr {[info exists ::env(COUPLING_SDC)] ? $::env(COUPLING_SDC) : $::env(FUNC_SDC)}]
set mode [file rootname [file tail $sdc]]
set report_dir [expr {[info exists ::env(COUPLING_REPORTS)] ? $::env(COUPLING_REPORTS) : "$build_dir/reports/coupling"}]
file mkdir $report_dir

read_corner_libraries {slow fast}
read_db $layout

proc worst_slacks {} {
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  return [list [lindex $setup end] [lindex $hold end]]
}

# PATH REPORTS
# The expanded report of one path is read line by line. The launch clock ends
# at the clock pin of the start register, and the capture clock at the last
# clock point before the terms of the check. A line that does not fit stops
# the script, so that no figure is guessed.
proc path_report {args} {
  with_output_to_variable text [list report_checks -format full_clock_expanded -no_line_splits -digits 3 {*}$args]
  return $text
}

proc read_path {text} {
  set path [dict create start "" end "" corner "" type ""]
  set launch {}
  set capture {}
  set section launch
  foreach line [split $text "\n"] {
    if {[string match "Startpoint:*" $line] && [dict get $path start] ne ""} {
      break
    }
    if {$section eq "launch" || $section eq "capture"} {
      foreach tag {Startpoint Endpoint Corner} key {start end corner} {
        if {[regexp "^$tag: (\\S+)" $line -> value] && [dict get $path $key] eq ""} {
          dict set path $key $value
        }
      }
      if {[regexp {^Path Type: (max|min)} $line -> type]} {
        dict set path type $type
      }
      if {[regexp {^Startpoint: \S+ .*clocked by} $line]} {
        dict set path clocked_start 1
      }
    }
    if {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+([\^v])\s+(\S+)\s+\(\S+\)\s*$} $line -> delay time edge pin]} {
      if {$section ne "summary"} {
        lappend $section [list point $delay $time $edge $pin]
      }
    } elseif {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+data arrival time\s*$} $line -> value] && $section eq "launch"} {
      dict set path arrival $value
      set section capture
    } elseif {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+data required time\s*$} $line -> value] && $section eq "capture"} {
      dict set path required $value
      set section summary
    } elseif {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $line -> value] && $section eq "summary"} {
      dict set path slack $value
      break
    } elseif {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(?:[\^v]\s+)?([a-z_].*\S)\s*$} $line -> delay time label]} {
      if {$section ne "summary"} {
        lappend $section [list label $delay $time "" $label]
      }
    }
  }
  foreach key {start end corner type arrival required slack} {
    if {![dict exists $path $key] || [dict get $path $key] eq ""} {
      error "path report without its $key:\n$text"
    }
  }
  set start [dict get $path start]
  set end [dict get $path end]

  # LAUNCH CLOCK
  # A register start shows its clock pin and then its output pin. A port
  # start follows its external delay, which counts from the clock above it.
  set points [lsearch -all -index 0 $launch point]
  set first ""
  foreach index $points {
    set pin [lindex $launch $index 4]
    if {[string first "$start/" $pin] == 0 || $pin eq $start} {
      set first $index
      break
    }
  }
  if {$first eq ""} {
    error "no point of $start in the launch section:\n$text"
  }
  set first_pin [lindex $launch $first 4]
  if {$first_pin ne $start} {
    set next [lindex $launch [expr {$first + 1}]]
    if {[lindex $next 0] ne "point" || [string first "$start/" [lindex $next 4]] != 0} {
      error "$first_pin is not followed by an output of $start, so the launch clock cannot be told apart:\n$text"
    }
    dict set path launch_clock [lindex $launch $first 2]
    dict set path from [list $first_pin [lindex $launch $first 3]]
    set data [lrange $launch [expr {$first + 1}] end]
  } else {
    set before [lrange $launch 0 [expr {$first - 1}]]
    if {[lindex $before end 4] eq "input external delay"} {
      set before [lrange $before 0 end-1]
    }
    if {[dict exists $path clocked_start] && ![llength $before]} {
      error "no launch clock above the clocked port $start:\n$text"
    }
    dict set path launch_clock [expr {[llength $before] ? [lindex $before end 2] : 0.0}]
    dict set path from [list $first_pin [lindex $launch $first 3]]
    set data [lrange $launch $first end]
  }
  if {[lsearch -index 0 -not $data point] >= 0} {
    error "a term other than a pin inside the data path of $start:\n$text"
  }
  set last [lindex $data end]
  if {[string first "$end/" [lindex $last 4]] != 0 && [lindex $last 4] ne $end} {
    error "the data path does not end at $end:\n$text"
  }
  if {abs([lindex $last 2] - [dict get $path arrival]) > 0.002} {
    error "the data arrival time differs from the time at [lindex $last 4]:\n$text"
  }
  dict set path to [list [lindex $last 4] [lindex $last 3]]
  dict set path data [lmap point $data {list [lindex $point 4] [lindex $point 3]}]

  # CAPTURE CLOCK
  set clock_terms {^clock \S+ \((rise|fall) edge\)$|^clock source latency$|^clock network delay|^(max|min)_delay$}
  set checks 0
  while {$checks < [llength $capture]} {
    set entry [lindex $capture $checks]
    if {[lindex $entry 0] ne "point" && ![regexp $clock_terms [lindex $entry 4]]} {
      break
    }
    incr checks
  }
  if {$checks == 0} {
    error "no capture clock in the path to $end:\n$text"
  }
  dict set path capture_clock [lindex $capture [expr {$checks - 1}] 2]
  set pessimism 0.0
  set terms 0.0
  foreach entry [lrange $capture $checks end] {
    if {[lindex $entry 0] eq "point"} {
      error "a pin among the check terms of $end:\n$text"
    }
    set terms [expr {$terms + [lindex $entry 1]}]
    if {[lindex $entry 4] eq "clock reconvergence pessimism"} {
      set pessimism [expr {$pessimism + [lindex $entry 1]}]
    }
  }
  dict set path pessimism $pessimism
  if {abs([dict get $path capture_clock] + $terms - [dict get $path required]) > 0.01} {
    error "the capture terms do not add up to the data required time:\n$text"
  }
  set sign [expr {[dict get $path type] eq "max" ? 1 : -1}]
  if {abs($sign * ([dict get $path required] - [dict get $path arrival]) - [dict get $path slack]) > 0.01} {
    error "the slack is not the difference of required and arrival time:\n$text"
  }
  return $path
}

# The same path, pin by pin and edge by edge, in the timing now loaded, and
# its report.
proc same_path {path} {
  set edge_key [dict create ^ rise v fall]
  lassign [dict get $path from] pin edge
  set options [list -path_delay [dict get $path type] -scenes [dict get $path corner] \
    -[dict get $edge_key $edge]_from [get_pins_or_ports $pin]]
  set data [dict get $path data]
  if {[lindex $data 0 0] eq $pin} {
    set data [lrange $data 1 end]
  }
  foreach point [lrange $data 0 end-1] {
    lassign $point pin edge
    lappend options -[dict get $edge_key $edge]_through [get_pins_or_ports $pin]
  }
  lassign [dict get $path to] pin edge
  lappend options -[dict get $edge_key $edge]_to [get_pins_or_ports $pin]
  set text [path_report {*}$options]
  set again [read_path $text]
  if {[dict get $again data] ne [dict get $path data]} {
    error "the path from [lindex [dict get $path from] 0] to $pin takes other pins in the second timing"
  }
  return [list $again $text]
}

proc get_pins_or_ports {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 1} {
    return $ports
  }
  error "no single pin or port named $name"
}

# Change in slack from the first timing to the second, as the part of each
# of the three segments. A later launch clock or a longer data path costs
# setup slack, a later capture clock gains it, and hold is the reverse. The
# pessimism removal goes with the capture clock, and the library check time
# with the data path.
proc slack_split {first second} {
  set sign [expr {[dict get $first type] eq "max" ? 1 : -1}]
  foreach key {launch_clock capture_clock pessimism arrival required slack} {
    set change($key) [expr {[dict get $second $key] - [dict get $first $key]}]
  }
  set launch [expr {0.0 - $sign * $change(launch_clock)}]
  set capture [expr {$sign * ($change(capture_clock) + $change(pessimism))}]
  set data_delay [expr {$change(arrival) - $change(launch_clock)}]
  set check_terms [expr {$change(required) - $change(capture_clock) - $change(pessimism)}]
  set data [expr {$sign * ($check_terms - $data_delay)}]
  return [list $change(slack) $launch $data $capture $change(capture_clock) $change(pessimism)]
}

# AS EXTRACTED
# Every coupling capacitance is taken to ground once, as sign-off times it.
# The parasitics come first, because the SDC picks the reference register of
# the port budgets from the clock arrivals.
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
lassign [worst_slacks] setup_extracted hold_extracted
report_checks -path_delay max -format end -group_path_count 5 > $report_dir/${mode}_setup_extracted.rpt

# MILLER BOUNDS
# A neighbour that switches against a net doubles its coupling capacitance, and
# one that switches with it removes it. By default late paths take every
# coupling at twice its value and early paths at none, which bounds the delay
# change that crosstalk can cause, whatever the timing windows of the
# neighbours. Smaller factors show how much of that the margins absorb.
set late_factor [expr {[info exists ::env(COUPLING_LATE_FACTOR)] ? $::env(COUPLING_LATE_FACTOR) : 2.0}]
set early_factor [expr {[info exists ::env(COUPLING_EARLY_FACTOR)] ? $::env(COUPLING_EARLY_FACTOR) : 0.0}]
read_spef -max -coupling_reduction_factor $late_factor $parasitics
read_spef -min -coupling_reduction_factor $early_factor $parasitics
lassign [worst_slacks] setup_bound hold_bound
report_checks -path_delay max -format end -group_path_count 5 > $report_dir/${mode}_setup_bound.rpt
report_checks -path_delay min -format end -group_path_count 5 > $report_dir/${mode}_hold_bound.rpt

set lines [list \
  [format "%s setup WNS %s ps as extracted, %s ps with coupling x%.1f" $mode $setup_extracted $setup_bound $late_factor] \
  [format "%s hold WNS %s ps as extracted, %s ps with coupling x%.1f" $mode $hold_extracted $hold_bound $early_factor]]

# WORST PATHS UNDER THE BOUND
# Each worst path is found under the bound and then timed again, through the
# same pins and at the same corner, with the parasitics as extracted. Reading
# the file once more for both sides restores the first timing, which the
# worst slacks confirm.
foreach check {setup hold} side {max min} {
  set text [path_report -path_delay $side -group_path_count 1 -sort_by_slack]
  set bound_path($check) [read_path $text]
  set fp [open $report_dir/${mode}_${check}_path_bound.rpt w]
  puts $fp $text
  close $fp
}
foreach check {setup hold} worst [list $setup_bound $hold_bound] {
  if {abs([dict get $bound_path($check) slack] - $worst) > 0.051} {
    error "the first $check path under the bound has slack [dict get $bound_path($check) slack] ps, where the worst is $worst ps"
  }
}

read_spef $parasitics
lassign [worst_slacks] setup_again hold_again
if {$setup_again ne $setup_extracted || $hold_again ne $hold_extracted} {
  error "timing with the parasitics read again gives $setup_again and $hold_again ps, not $setup_extracted and $hold_extracted ps"
}

foreach check {setup hold} factor [list $late_factor $early_factor] {
  set bound $bound_path($check)
  lassign [same_path $bound] extracted text
  set fp [open $report_dir/${mode}_${check}_path_extracted.rpt w]
  puts $fp $text
  close $fp
  lassign [slack_split $extracted $bound] change launch data capture capture_arrival pessimism
  set total [expr {$launch + $data + $capture}]
  if {abs($total - $change) > 0.05} {
    error [format "%s %s parts add up to %.3f ps, not to the change of %.3f ps" $mode $check $total $change]
  }
  lappend lines \
    [format "%s %s worst path %s to %s at the %s corner" $mode $check \
      [lindex [dict get $bound from] 0] [lindex [dict get $bound to] 0] [dict get $bound corner]] \
    [format "%s %s path slack %.1f ps as extracted, %.1f ps with coupling x%.1f, change %.1f ps" $mode $check \
      [dict get $extracted slack] [dict get $bound slack] $factor $change] \
    [format "%s %s change %.1f ps: launch clock %.1f ps, data path %.1f ps, capture clock %.1f ps, sum %.1f ps" \
      $mode $check $change $launch $data $capture $total] \
    [format "%s %s capture clock arrival %+.1f ps, pessimism removal %+.1f ps" $mode $check \
      $capture_arrival $pessimism]
}

set summary [open $report_dir/${mode}_coupling.rpt w]
foreach line $lines {
  puts $summary $line
  puts "COUPLING $line"
}
close $summary

if {$setup_bound < 0 || $hold_bound < 0} {
  puts "COUPLING BOUND NOT MET"
  exit 1
}
puts "COUPLING BOUND MET"
