# Scan netlist tracing

proc scan_is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV|CKBUF)} $master_name]
}

proc scan_net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

proc scan_input_iterm {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "" && $iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back through repeaters and clock gates to its port.
# Returns {port_name inverted}, or an empty port name where another cell drives it.
proc scan_clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
    lassign [scan_net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list [$driver getName] $inverted]
    }
    if {$kind ne "pin"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set next [scan_input_iterm $inst {CLK}]
    } elseif {[scan_is_repeater $master]} {
      set next [scan_input_iterm $inst {A}]
      if {[string match *INV* $master]} {
        set inverted [expr {!$inverted}]
      }
    } else {
      break
    }
    if {$next eq ""} {
      break
    }
    set net [$next getNet]
  }
  return [list "" $inverted]
}

# Follow a data pin back through repeaters.
# Returns {port bterm}, {cell inst} for the first other driver, or {none {}}.
proc scan_data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL" && $net ne ""} {incr depth} {
    lassign [scan_net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list port $driver]
    }
    if {$kind ne "pin"} {
      break
    }
    set inst [$driver getInst]
    if {![scan_is_repeater [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[scan_input_iterm $inst {A}] getNet]
  }
  return [list none {}]
}
