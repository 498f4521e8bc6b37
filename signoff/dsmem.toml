# ----------------------------------------------------------------------
# dsmem.toml
# Sign-off configuration of the dsmem block
# ----------------------------------------------------------------------

include  = "signoff/dsmem.limits.toml"
design   = "design.json"

# The constraint audit of the routed block searches from each of the 5,203
# port bits before and after the path exceptions, about 1 s a search on one
# thread, and took 3.4 and 3.8 hours in run r08 against a default time-out
# of one hour
patience = 10

[files]
synth = "build/dsmem/synth/dsmem.v"
def   = "build/dsmem/final/dsmem.def"
gds   = "build/dsmem/final/dsmem.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dsmem_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dsmem_shift.sdc"]

# ----------------------------------------------------------------------
# Ports that the locked budgets leave out
# ----------------------------------------------------------------------

# Scan chain ends are timed like the request ports in functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Clocks, resets and test inputs: driver and load only
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift: the tester's budget of 40% of the shift period on every port
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the chains stitched in layout; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register has a writable field in bits 30 to 24; APB keeps the full 32-bit write bus"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "preset_n"]
reason = "asynchronous resets: they assert at once and are released through the two-flop reset synchronizer of their domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_error_cdc.request", "u_error_cdc.u_request_sync.data_out", "u_membership_cdc.request", "u_membership_cdc.u_request_sync.data_out"]
reason = "request and acknowledge of the two four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_membership_cdc.held_data", "u_error_cdc.held_data"]
reason = "held words: stable from the load until the acknowledge has fallen, and taken by the destination only in the first cycle in which it sees the synchronized request"

# The last flop of the pclk chain depends on the stitching order; every
# entry of the list must name a crossing, so only the APB unit is named
[[crossing]]
scheme = "other"
from   = ["u_apb.*"]
to     = ["scan_out"]
reason = "end of the pclk scan chain: in functional mode the scan outputs carry no data and nothing samples them, and their budget against clk only keeps the chain end timed; in shift mode both clocks share the tester's edge"

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# A signal pin two tracks off its release 1.0 place, in the final DEF and
# the abstract
[[fault]]
name    = "dropin_moved_pin"
build   = "sed -i -f tests/cases/dropin_bad.sed build/dsmem/final/dsmem.def build/dsmem/views/dsmem.lef"
command = "make dropin_check"
says    = "FAIL  DEF signal pins"
needs   = ["build/dsmem/final/dsmem.def", "build/dsmem/views/dsmem.lef"]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The workload's activity ends before its throughput phases on rotating
# targets, which the testbench runs after it
[power]
to_ns = "power_window_end_ns"
