# Release 2.0, the 1.2 GHz grade of the five-engine block, laid out from the
# restructured RTL in release 1.2's outline, with its ports, pin shapes and
# pin order.
include = "signoff/peace_lpe_1200mhz.limits.toml"
design = "designs/peace_lpe_1200mhz.json"
patience = 4

[files]
synth = "build/flow/results/asap7/peace_lpe/grade_1200mhz/1_2_yosys.v"
odb = "build/flow_2_0/6_final.odb"
gds = "build/flow_2_0/6_final.gds"

[frozen]
start = "build/flow_1_2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[timing]
max_delay_ns = 0.833

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[mode]]
name = "func"
sdc = ["constraints/peace_lpe_1200mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peace_lpe_1200mhz_shift.sdc"]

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
reason = "asynchronous reset pins, each into two-flop reset synchronizers whose first stage the pin asserts at once; each domain's logic takes a copy whose assertion and release are retimed to its own clock, and only the APB outputs and STATUS.CLK_RESET take a copy that falls with the pin"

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
reason = "command payload copied from the configuration when the command access starts, into registers without reset that hold it through a pclk reset until the next command access, sampled by the clk side when the synchronized request rises"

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
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/*.txt"
built = "build/views/*.txt"

[[fault]]
patch = "tests/faults/first_window_writes_twice.patch"
fails = "bench"
