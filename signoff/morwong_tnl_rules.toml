# Morwong-TNL sign-off rules that both grades and both revisions share:
# the SRAM pin limits, the inserted scan ports, the unread inputs and the
# crossings

# The SRAMs' address and mask pins are held to the SDC's limit of 0.5 ns,
# with their drivers placed at the pins
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's SRAMs allow 0.04 ns of transition on address and mask pins, which no cell meets at the slow corner"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[24]", "s_axis_tdata[25]", "s_axis_tdata[26]", "s_axis_tdata[27]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]"]
reason = "bits 31:24 of every payload word are ignored, and header bits 59:56 are reserved"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "APB addresses are word aligned, and the APB unit takes each transfer in its setup phase, from psel while pready is low"

# Crossings between clk and pclk

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.run_register", "u_apb.parity_inject_register", "u_apb.u_status_handshake.request", "u_apb.u_status_handshake.acknowledge", "u_apb.u_ucode_handshake.request", "u_apb.u_ucode_handshake.acknowledge"]
reason = "CTRL bits and the handshake request and acknowledge levels each pass a two-flop tnl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.ucode_low", "u_apb.ucode_high", "u_apb.ucode_write_address"]
reason = "microcode holding registers, written before the request rises and held until it falls, which the core writes into the macros only in the cycle of take that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_core", "u_apb.vertex_count_core", "u_apb.ucode_error"]
reason = "core status snapshot and write result, taken in the cycle of take and held until the request falls, which the APB end reads only after the synchronized acknowledge"

# Resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through tnl_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_apb_reset.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset is synchronized again into the other domain, so that either reset clears both ends of the handshakes"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture", "shift"]
reason = "in test mode tnl_reset_sync passes both resets straight to the registers, so the tester drives them as data and changes them only while both clocks are stopped"
