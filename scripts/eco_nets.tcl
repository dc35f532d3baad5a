# Writes the signal nets of the cells that a routed ECO added or resized, by
# comparing its database with the routed one before it.
foreach name {ECO_BEFORE ECO_AFTER ECO_NETS} {
  if {![info exists ::env($name)]} {
    puts "FAIL  input            set $name"
    exit 1
  }
}
set before [odb::dbDatabase_create]
odb::read_db $before $::env(ECO_BEFORE)
set masters [dict create]
foreach inst [[[$before getChip] getBlock] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

read_db $::env(ECO_AFTER)
set nets [dict create]
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
  }
}
set out [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $nets]] { puts $out $name }
close $out
puts "$changed cells added or resized, [dict size $nets] nets written to $::env(ECO_NETS)"
