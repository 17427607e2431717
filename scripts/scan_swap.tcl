set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return NULL
}

# Follows a clock back through buffers and inverters to the cell or port that
# makes it.
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
        break
      }
    }
  }
}

# TWIN MASTERS
set twins [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    foreach {plain scan} $scan_flop_map {
      if {[string match ${plain}_* $name]} {
        set twin [$db findMaster [string map [list $plain $scan] $name]]
        if {$twin eq "NULL"} {
          error "no scan twin for $name"
        }
        dict set twins $name $twin
      }
    }
  }
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
set core_clock_net [[$block findBTerm clk] getNet]

# SWAP
set swapped 0
set skipped [dict create]
set group_count [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set gate [clock_source [$inst findITerm CLK]]
  if {$gate eq "NULL" || [string match *dbBTerm* $gate]} {
    dict lappend skipped ungated $name
    continue
  }
  set gate_inst [$gate getInst]
  if {![regexp $scan_gate_pattern [$gate_inst getName] -> group]} {
    dict lappend skipped "not behind a group gate" $name
    continue
  }

  # The register domain reaches its gates through the test clock mux, so its
  # gates are not fed from the clk port.
  set gate_clock NULL
  foreach gate_pin [$gate_inst getITerms] {
    if {[$gate_pin isInputSignal] && [[$gate_pin getMTerm] getSigType] eq "CLOCK"} {
      set gate_clock [clock_source $gate_pin]
    }
  }
  if {[string match *dbBTerm* $gate_clock] && [$gate_clock getName] eq "clk"} {
    set domain core
  } else {
    set domain register
  }

  # The scan twin takes the old name, so that netlists and reports still match
  # the RTL's register names.
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set twin [dict get $twins $master_name]
  set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  odb::dbIntProperty_create $scan_inst scan_group $group
  odb::dbStringProperty_create $scan_inst scan_domain $domain
  dict incr group_count "$group $domain"
  incr swapped
}

puts "SCAN swapped $swapped flops"
foreach key [lsort [dict keys $group_count]] {
  puts "SCAN group [lindex $key 0] [lindex $key 1] domain: [dict get $group_count $key] flops"
}
dict for {reason names} $skipped {
  puts "SCAN left [llength $names] flops unscanned, $reason: [lrange $names 0 4]"
}
