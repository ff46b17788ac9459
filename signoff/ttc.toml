# ==============================================================================
# ttc.toml  Top-level sign-off configuration
# ==============================================================================

include = ["signoff/ttc.limits.toml", "signoff/ttc_sources.toml"]
design  = "designs/ttc.json"

[files]
synth = "build/ttc/synth/ttc.v"
def   = "build/ttc/orfs/results/asap7/ttc/base/6_final.def"
gds   = "build/ttc/orfs/results/asap7/ttc/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ttc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ttc.shift.sdc"]

# ------------------------------------------------------------------------------
# Partitions and macros
# ------------------------------------------------------------------------------
[[macro]]
name = "ttc_bank"
lef  = "build/ttc_bank/views/ttc_bank.lef"
gds  = "build/ttc_bank/orfs/results/asap7/ttc_bank/base/6_final.gds"
lib  = { slow = "build/ttc_bank/views/ttc_bank_slow.lib", fast = "build/ttc_bank/views/ttc_bank_fast.lib", typical = "build/ttc_bank/views/ttc_bank_typical.lib" }

[[macro]]
name = "ttc_root"
lef  = "build/ttc_root/views/ttc_root.lef"
gds  = "build/ttc_root/orfs/results/asap7/ttc_root/base/6_final.gds"
lib  = { slow = "build/ttc_root/views/ttc_root_slow.lib", fast = "build/ttc_root/views/ttc_root_fast.lib", typical = "build/ttc_root/views/ttc_root_typical.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

# ------------------------------------------------------------------------------
# Partition power
# ------------------------------------------------------------------------------
# Each partition draws the power of its own sign-off run (runs part-b14 and
# so-r4), so that the top's drop counts it without those runs beside it.
[power]
macro_mw.ttc_bank = 100.836
macro_mw.ttc_root = 85.203

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request_level", "u_register_port.done_level"]
reason = "register port handshake levels, each through a two-stage synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.hold_addr", "u_register_port.hold_write", "u_register_port.hold_wdata"]
to     = ["u_register_port.core_addr", "u_register_port.core_write", "u_register_port.core_wdata"]
reason = "request fields held in cfg_clk from the request until its done level returns, loaded in clk on the synchronized request level"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.rdata_hold"]
to     = ["u_register_port.csr_rdata"]
reason = "read data held in clk from the done level until the next request, loaded in cfg_clk on the synchronized done level"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_bank*.scan_in", "u_root.scan_in"]
modes  = ["func"]
reason = "scan inputs move only in mode shift; in mode func scan_en is 0 and the partition chains feed no functional logic"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["csr_wdata[30]", "csr_wdata[31]"]
reason = "the register port keeps 30 write-data bits, the width of its widest register (a table base); bits 30 and 31 are ignored"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The committed text views equal those that make handoff writes from the
# routed layouts and the constraints.
[[rebuilt]]
committed = "views/ttc/ttc.lef"
built     = "build/handoff/ttc/ttc.lef"

[[rebuilt]]
committed = "views/ttc/ttc_*.lib"
built     = "build/handoff/ttc/ttc_*.lib"

[[rebuilt]]
committed = "views/ttc/ttc.*.sdc"
built     = "build/handoff/ttc/ttc.*.sdc"

[[rebuilt]]
committed = "views/ttc/ttc.budgets.csv"
built     = "build/handoff/ttc/ttc.budgets.csv"

[[rebuilt]]
committed = "views/ttc/ttc_bumps.txt"
built     = "build/handoff/ttc/ttc_bumps.txt"
