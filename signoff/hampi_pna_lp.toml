include = "signoff/hampi_pna_lp.limits.toml"
design = "lp/design.json"
patience = 4

[files]
synth = "build/hampi_pna_lp/synth.v"
def = "build/hampi_pna_lp/final.def"
gds = "build/hampi_pna_lp/final.gds"

# The base's routed layout, as DEF. The chip sees only the ports, the pin
# shapes and their order, the outline and the supply straps on met5. The
# macros stay where the base has them, so their via4 stays too.
[frozen]
start = "build/hampi_pna/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/hampi_pna_lp/sram_512x32.lef"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns transition limit on its address and mask pins is the end of its characterized range, which no cell meets; the pins are held to the SDC's 1.0 ns limit instead. No step of the flow places their drivers beside them: they stand up to 995 um from their pins, and the slowest pin sees 0.725 ns at ss"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.441]
output_ns = [0.0, 2.441]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[power]
sources.VPWR = [["met5", 0.8, 45.0], ["met5", 0.8, 225.0], ["met5", 0.8, 405.0], ["met5", 0.8, 585.0], ["met5", 0.8, 765.0], ["met5", 0.8, 945.0], ["met5", 0.8, 1125.0], ["met5", 0.8, 1305.0], ["met5", 0.8, 1485.0], ["met5", 0.8, 1665.0], ["met5", 0.8, 1845.0], ["met5", 0.8, 2025.0], ["met5", 0.8, 2205.0], ["met5", 0.8, 2385.0], ["met5", 0.8, 2565.0]]
sources.VGND = [["met5", 0.8, 135.0], ["met5", 0.8, 315.0], ["met5", 0.8, 495.0], ["met5", 0.8, 675.0], ["met5", 0.8, 855.0], ["met5", 0.8, 1035.0], ["met5", 0.8, 1215.0], ["met5", 0.8, 1395.0], ["met5", 0.8, 1575.0], ["met5", 0.8, 1755.0], ["met5", 0.8, 1935.0], ["met5", 0.8, 2115.0], ["met5", 0.8, 2295.0], ["met5", 0.8, 2475.0], ["met5", 0.8, 2655.0]]

[[crossing]]
scheme = "synchroniser"
from = ["u_hostif.u_bridge_fab.request_toggle", "u_hostif.u_bridge_samp.ack_toggle", "u_hostif.u_irq.irq_level"]
reason = "the bridge's request and acknowledge toggles and the masked interrupt level each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["samp_rst_n"]
to = ["u_samp_reset.stage1", "u_samp_reset.stage2"]
modes = ["func"]
reason = "the sample reset pin is asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.stage1", "u_fab_reset.stage2"]
modes = ["func"]
reason = "the fabric reset pin is asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["samp_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_mode passes each reset pin straight through its synchronizer, so that the tester controls every asynchronous reset"

[[crossing]]
scheme = "reset"
from = ["u_fab_reset.stage2", "u_samp_reset.stage2"]
reason = "each domain's released reset reaches the other domain through a two-flop synchronizer and clears that domain's half of the bridge synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_hostif.u_bridge_samp.held_rdata"]
to = ["u_hostif.u_ahb.hrdata"]
reason = "held read data, loaded before the acknowledge toggles and read on the fabric side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_hostif.u_bridge_fab.held_addr", "u_hostif.u_bridge_fab.held_wdata", "u_hostif.u_bridge_fab.held_write"]
reason = "held address, write data and direction, loaded before the request toggles and used on the sample side only after the synchronized request"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "htrans[0]"]
reason = "the slave takes word transfers only and serves bursts as single transfers, so the byte address, burst type, protection and the SEQ/NONSEQ distinction are not needed (interface description, AHB-Lite slave)"

# Committed hand-off views, equal to the ones just built
[[rebuilt]]
committed = "views/hampi_pna_lp.lef"
built = "build/hampi_pna_lp/views/hampi_pna_lp.lef"

[[rebuilt]]
committed = "views/hampi_pna_lp_ss_100C_1v60.lib"
built = "build/hampi_pna_lp/views/hampi_pna_lp_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/hampi_pna_lp_ff_n40C_1v95.lib"
built = "build/hampi_pna_lp/views/hampi_pna_lp_ff_n40C_1v95.lib"
