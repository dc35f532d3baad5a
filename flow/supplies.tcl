# Cells added by buffering and repair join the supplies only through
# global_connect, so every stage that adds cells connects them and then stops
# on any supply pin left off its net.
proc connect_supplies {} {
  global_connect
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  if {[llength $loose]} { error "[llength $loose] supply pins unconnected, first [lrange $loose 0 4]" }
}
