# Writes the abstract as flow/view_abstract.tcl does, but with the router's
# obstructions over the reserved M7 tracks kept, so that
# check_abstract_tracks.py must report every reserved track.
read_db $::env(FAULT_INPUT)
[[ord::get_db_tech] findLayer M7] setPitch 1
file mkdir [file dirname $::env(FAULT_OUTPUT)]
write_abstract_lef $::env(FAULT_OUTPUT)
