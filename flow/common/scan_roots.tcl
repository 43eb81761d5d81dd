# Clock roots of the scan chains

# Name what drives a register's clock net: the port, or the driving instance
# before the clock tree is built. Registers whose root matches no entry of
# SCAN_CHAIN_ROOTS stay off the chains.
proc scan_clock_root {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# The chain numbers whose root matches the register's clock root
proc scan_chains_of {inst} {
  set root [scan_clock_root $inst]
  set chains {}
  set index 0
  foreach pattern $::env(SCAN_CHAIN_ROOTS) {
    if {$root ne "" && [string match $pattern $root]} {
      lappend chains $index
    }
    incr index
  }
  return $chains
}
