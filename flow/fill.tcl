set input_db build/flow/5_3_eco.odb
source flow/stage_paths.tcl
read_db $input_db

# Decap cells are left out, since placed after routing they can break the
# spacing to wires that already pass over the rows. A gap takes the filler
# of its neighbours' threshold, so each flavour is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $flow_dir/5_4_fill.odb
