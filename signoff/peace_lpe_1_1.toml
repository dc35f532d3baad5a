# Release 1.1, release 1.0's layout with the record read changed by ECO, with
# its views kept under releases/1.1.
include = "signoff/peace_lpe.limits.toml"
name = "peace_lpe_1_1"
design = "releases/1.1/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/peace_lpe/release_1_1/1_2_yosys.v"
odb = "build/flow/eco_record/7_3_final.odb"
gds = "build/flow/eco_record/7_3_final.gds"

# The comparison leaves fill out, so the fill that the new cells displaced
# needs no exception. The edit stage's report lists it.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[timing]
max_delay_ns = 1.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[mode]]
name = "func"
sdc = ["constraints/peace_lpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peace_lpe_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.command_request"]
reason = "four-phase command request from the pclk side"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.command_acknowledge", "u_sequencer.busy", "u_sequencer.done"]
reason = "command acknowledge, BUSY and DONE returned to the pclk side, each an independent bit"

[[crossing]]
scheme = "qualified"
from = ["*command_payload*"]
reason = "command payload held stable from the request until the acknowledge, sampled by the clk side when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["*command_response*"]
reason = "command response held stable while the acknowledge is high, sampled by the pclk side when the synchronized acknowledge rises"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[rebuilt]]
committed = "releases/1.1/views/*.lef"
built = "build/views_1_1/*.lef"

[[rebuilt]]
committed = "releases/1.1/views/*.lib"
built = "build/views_1_1/*.lib"

[[rebuilt]]
committed = "releases/1.1/views/*.sdc"
built = "build/views_1_1/*.sdc"

[[rebuilt]]
committed = "releases/1.1/views/*.txt"
built = "build/views_1_1/*.txt"

[[fault]]
patch = "tests/faults/release_1_2/first_window_writes_twice.patch"
fails = "bench"
