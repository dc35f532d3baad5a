# Disconnects every write-side input of one history macro in a copy of a
# database, so that its write clock exchanges data with no flop and
# clock_arrival_report.tcl must refuse to report it.
read_db $::env(FAULT_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock] || [[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^(wdata_in|waddr_in|wen_in)} [[$iterm getMTerm] getName]]} { $iterm disconnect }
  }
  puts "cut the write inputs of [$inst getName]"
  break
}

file mkdir [file dirname $::env(FAULT_OUTPUT)]
write_db $::env(FAULT_OUTPUT)
