# The supply gate of the flow must stop on a cell whose VDD pin is off its net.
read_db build/flow/3_1_global_place.odb
source flow/supplies.tcl

# global_connect would mend the pin, so this run keeps it from acting
rename global_connect stock_global_connect
proc global_connect {} {}

set inst [lindex [[ord::get_db_block] getInsts] end]
[$inst findITerm VDD] disconnect

if {[catch {connect_supplies} message]} {
  puts "supply gate failed as it should: $message"
} else {
  puts "supply gate passed a loose VDD pin"
  exit 1
}
