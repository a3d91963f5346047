# ------------------------------------------------------------------------------
# read_splitter.toml    Sign-off configuration of the read splitter
# ------------------------------------------------------------------------------

include = ["signoff/read_splitter.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 2                        # flat 80,000 cells with 22 macros

[files]
synth = "build/synth/read_splitter.v"
def   = "build/final/read_splitter.def"
gds   = "build/final/read_splitter.gds"

# ------------------------------------------------------------------------------
# Modes and corners
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The kit's corners, extracted with the rules of the seven-metal stack
[[corner]]
name = "SS"
role = "slow"
rcx  = "build/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx  = "build/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx  = "build/platform/rcx_patterns.rules"

# ------------------------------------------------------------------------------
# Platform and macros
# ------------------------------------------------------------------------------

[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef",
       "build/platform/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["build/platform/gds/asap7sc7p5t_28_*_220121a.gds"]

# The kit's register file models have other ports than their LEF and Liberty.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["u_control.u_prescaler.toggle*"]
to       = ["u_control.u_timeout.u_toggle_sync.stage1*"]
gated_by = ["u_core_reset.rst*"]
modes    = ["func"]
reason   = "the prescaler toggle changes once a microsecond and each change is one tick; the two-flop synchronizer of the timeout unit, cleared by the core reset, takes it into core_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ref_rst_n"]
modes  = ["func"]
reason = "each reset pin is sampled by a two-flop synchronizer on its own clock and then distributed as a synchronous reset"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Bits 123 to 121 are reserved in both descriptor kinds (interface 3.1 and
# 3.2); the other reserved bits share their positions with fields of a kind.
[[allow]]
what   = "unread_input"
names  = ["desc_data[121]", "desc_data[122]", "desc_data[123]"]
reason = "reserved in every descriptor kind and ignored, as the interface states"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement; the RTL ties the scan outputs low"
