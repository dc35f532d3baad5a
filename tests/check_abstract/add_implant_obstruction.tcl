# Copies the checked abstract with one implant obstruction of a cell row
# added, as write_abstract_lef writes it, so that check_abstract_tracks.py
# must report a layer that is neither a routing nor a cut layer.
set input [open $::env(FAULT_INPUT)]
set text [read $input]
close $input
set marked [regsub -line {^  OBS$} $text "  OBS\n    LAYER LVTN ;\n      RECT  2.16 1.08 6.966 1.215 ;" text]
if {$marked != 1} {
  error "$::env(FAULT_INPUT) has $marked OBS sections, not one"
}
file mkdir [file dirname $::env(FAULT_OUTPUT)]
set output [open $::env(FAULT_OUTPUT) w]
puts -nonewline $output $text
close $output
