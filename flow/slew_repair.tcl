set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]

# The routed ECO and its route can lengthen a net after the ECO's own slew
# repair has read it. This stage runs in two sessions. The first extracts the
# routed database and writes the SPEF. The second reads it, lists the drivers
# of every pin whose slew at either corner lies within SLEW_MARGIN percent of
# the 0.32 ns limit, swaps each of them to its SLVT twin, which has the same
# footprint and pins, and writes the database. An extraction in the session
# that writes the database would drop the router's patches from it, and the
# corners see an extraction only through a SPEF.
if {$::env(SLEW_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/5_3_slew.spef
  exit 0
}

read_spef -corner slow $flow_dir/5_3_slew.spef
read_spef -corner fast $flow_dir/5_3_slew.spef
set limit [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
sta::with_output_to_variable text { report_check_types -max_slew -violators }
set drivers [dict create]
set listed 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} continue
  incr listed
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [[sta::sta_to_db_inst [$driver instance]] getName] [format "%s %.1f ps" $name $slew]
  }
}

if {$listed != [sta::max_slew_violation_count]} {
  error "read $listed pins from the slew report, where the timer counts [sta::max_slew_violation_count]"
}

set report [open $flow_dir/reports/5_3_slew.rpt w]
puts $report [format "drivers of pins over %.1f ps at either corner: %d" $limit [dict size $drivers]]
set swapped 0
set kept 0
dict for {name why} $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set twin [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin eq $master || $twin_master eq "NULL"} {
    puts $report "kept     $name $master, no faster twin ($why)"
    incr kept
    continue
  }
  $inst swapMaster $twin_master
  puts $report "swapped  $name $master -> $twin ($why)"
  incr swapped
}
puts $report "drivers_swapped  $swapped"
puts $report "drivers_kept     $kept"

report_check_types -max_slew -violators > $flow_dir/reports/5_3_slew_after.rpt
close $report

write_db $flow_dir/5_3_slew.odb
