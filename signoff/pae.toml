# =============================================================================
# pae.toml -- sign-off configuration of pae
# =============================================================================

include = "signoff/pae.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pae_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pae_shift.sdc"]

# =============================================================================
# Port budgets in shift
# =============================================================================

# The tester drives and strobes every data pin at the 100 MHz shift rate, and
# the chip's scan routing and pads take half the period each way
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "rx_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "sync_in"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "grant_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "result_*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# =============================================================================
# Macros
# =============================================================================

# The kit ships no model for the 128x64 SRAM, and its 256x64 model ORs a
# write into the old word
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the 16 chains are stitched after placement, so the RTL leaves scan_in unread and scan_out tied low"

# =============================================================================
# Crossings
# =============================================================================

# Every reset pin is asynchronous and enters its domains only through
# two-flop synchronizers. Shift mode keeps the same structure, since the scan
# mux sits inside each flop and no reset is bypassed.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_half_n", "rst_quarter_n", "rst_ring_n"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer in every clock that uses it"

# Four-phase handshake of the ring crossing
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.cross_req", "u_ring_crossing.cross_ack"]
reason = "request and acknowledge levels of the four-phase handshake between clk_ring and clk_quarter"

# Words that the handshake levels qualify
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.cross_flit", "u_ring_crossing.cross_response"]
reason = "the request flit changes only on the edge that raises cross_req and the response only on the edge that raises cross_ack, and each holds until the next request"

# =============================================================================
# Mutants
# =============================================================================

# The divider flops use blocking assignments, so the divided clocks switch in
# the same simulation step as clk_core and their registers sample clk_core
# registers before those update. Written back by Yosys they become ordinary
# flops, and every clk_half and clk_quarter register then races clk_core.
[[mutants.keep]]
module = "pae_clock_divider"
reason = "it holds only the three divider flops, whose blocking assignments must stay as written in simulation"
