# Synchronizer stages stay plain flops. They are found by structure: the
# reset synchronizers are the flops with an asynchronous clear and the flops
# of the same clock that sample one of them through buffers or inverters
# only, a first stage samples a flop of the other clock the same way, and a
# second stage samples a first stage.

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(DFF|SDF)} $master]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# what drives a pin's net, seen through buffers and inverters: {port NAME},
# {cell INSTANCE} or {} for an open net
proc source_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [list cell $inst] }
    set iterm [input_iterm $inst]
  }
}

# the clock port behind a flop, through the tree's buffers and clock gates
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    lassign [source_of $iterm] kind source
    if {$kind ne "cell"} { return $source }
    if {![regexp {^ICG} [[$source getMaster] getName]]} { return "" }
    set iterm [$source findITerm CLK]
  }
}

proc synchronizer_flops {block} {
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} { dict set roots $inst [clock_root $inst] }
  }
  set found [dict create]
  dict for {inst root} $roots {
    if {[regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
      dict set found $inst reset
      continue
    }
    lassign [source_of [$inst findITerm D]] kind source
    if {$kind eq "cell" && [dict exists $roots $source] && [dict get $roots $source] ne $root} {
      dict set found $inst first
    }
  }
  dict for {inst root} $roots {
    if {[dict exists $found $inst]} continue
    lassign [source_of [$inst findITerm D]] kind source
    if {$kind ne "cell" || ![dict exists $found $source] || [dict get $roots $source] ne $root} continue
    switch [dict get $found $source] {
      first { dict set found $inst second }
      reset { dict set found $inst reset }
    }
  }
  return $found
}
