# Controller sign-off settings shared by both outlines
patience = 3

# sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/lpddr6_mc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpddr6_mc_shift.sdc"]

# SRAM macros with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan chains and their enables
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; functional mode holds both enables low"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses every reset synchronizer, so the tester drives each domain's reset straight from its pin"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_clk_reset.sync_stages", "u_register_port.u_controller_reset_sync.sync_stages"]
modes = ["func"]
reason = "controller reset pin, sampled by two flops without a clear in clk and, for the register port, in reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["u_reg_reset.sync_stages"]
modes = ["func"]
reason = "register-port reset pin, sampled by two flops without a clear in reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_reset.sync_stages[1]"]
to = ["u_register_port.u_register_reset_sync.sync_stages"]
modes = ["func"]
reason = "reset bridge, in which the register domain's synchronized reset enters the register port's clk side through two more flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = """Each pin also reaches its domain's synchronous resets, and reg_rst_n the first flop of the reset bridge, \
through the scan_mode bypass of its synchronizer. The bypass keeps a redundant pin term after synthesis, but \
scan_mode is 0 in func, so that term never sets the value of a reset. No output is gated by a pin."""

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.cross_request", "u_register_port.cross_acknowledge"]
modes = ["func"]
reason = "register-port request into clk and acknowledge into reg_clk, each through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_address", "u_register_port.hold_wdata"]
modes = ["func"]
reason = """Held in reg_clk from the start of an access until its acknowledge returns. The clk side samples them only \
with the access pulse that follows the request synchronizer."""

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_rdata"]
to = ["u_register_port.reg_rdata"]
modes = ["func"]
reason = "held in clk from the capture until the request falls, and loaded into reg_rdata only when the acknowledge synchronizer's output is 1"

# ports that the interface fixes or leaves unread
[[allow]]
what = "constant_output"
names = ["dfi0_wrmeta", "dfi1_wrmeta"]
reason = "A data WR clears only its burst's mark, sent as 0 under a mask that selects that bit, and an MWR sends the register on the data lanes, so the metadata lanes carry 0 in every beat."

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, so its two low bits are ignored."
