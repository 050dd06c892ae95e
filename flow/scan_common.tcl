# Netlist queries used by the scan, region and check scripts

proc is_flop { master_name } {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]
}

proc is_repeater { master_name } {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc output_driver { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Source of an input pin through buffers and inverters, and through clock
# gates when through_gates is set: {port NAME}, {inst INSTANCE} or {none {}}
proc trace_source { iterm through_gates } {
  return [trace_net_source [$iterm getNet] $through_gates]
}

proc trace_net_source { net through_gates } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [output_driver $net]
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $through_gates && [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_repeater $master] && [llength [signal_inputs $inst]] == 1 } {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return [list none {}]
}

proc clock_domain { inst } {
  lassign [trace_source [$inst findITerm CLK] 1] kind source
  if { $kind != "port" } {
    return ""
  }
  return $source
}

# A synchronizer's first stage takes its D from a flop of another clock
proc is_sync_first_stage { inst } {
  lassign [trace_source [$inst findITerm D] 0] kind source
  if { $kind != "inst" || ![is_flop [[$source getMaster] getName]] } {
    return 0
  }
  return [expr {[clock_domain $source] ne [clock_domain $inst]}]
}
