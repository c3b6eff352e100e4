# Shared layout measures

# Return the standard-cell and free core areas in um2, with the unplaced and spacer cell counts
# Fill and decap cells (class CORE SPACER) are left out, so that the final layout reads as its placement did.
# Taps stay in, because the floorplan inserts them and the placement figure holds them.
proc cell_utilisation {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set blocks 0.0
  set spacers 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr spacers
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set box [$inst getBBox]
    set area [expr {([$box getDX] / $dbu) * ([$box getDY] / $dbu)}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set free [expr {([$core dx] / $dbu) * ([$core dy] / $dbu) - $blocks}]
  return [dict create cells $cells free $free unplaced $unplaced spacers $spacers]
}

# Tell whether a tie cell drives a net
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Tell whether a net is a clock net: marked so, or reaching a register's or clock gate's clock pin
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  if {[tie_net $net]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] in {CLK GCLK} && [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Return the input port behind a clock net, through buffers and clock gates, or "none"
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input [$driver findITerm $pin]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}
