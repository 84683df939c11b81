# Sign-off configuration of the flat chip
include = "signoff/iru_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/iru_chip/synth.v"
odb = "build/iru_chip/final.odb"
gds = "build/iru_chip/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iru_chip_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/iru_chip_scan_shift.sdc"]

# Pad Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Board drive on every input pad
# The specification names no board driver, so the SDCs model each input as driven by the strongest cell that
# sign-off allows.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"

# Output pads at the board load
[[timing.macro_pin]]
name = ["g_tx_data*.u_pad/pad", "u_pad_tx_valid/pad", "u_pad_tx_clk_out/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_rx_stop/pad"]
reason = "Every output drives the 10 pF board load, above the 2.63 pF max_capacitance of sg13g2_IOPadOut30mA at the slow corner; the pad's tables reach the load, so it is held to their range."

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "Scan flops, chain stitching and lockup latches are added after synthesis; functional mode holds test_mode and scan_en low."

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Scan stitching puts a lockup latch where a chain passes from one clock domain or edge to another."

# Clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = ["rst_n"]
reason = "In test mode the reset synchronizers pass rst_n through, as the plan requires for scan, and the tester holds rst_n high while it shifts."

[[crossing]]
scheme = "synchroniser"
from = ["tx_stop"]
reason = "The TX stop pin is asynchronous by the specification and enters through iru_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.spi_read_ack", "u_core.spi_read_request", "u_core.spi_write_toggle", "u_core.u_rx_port.overflow_toggle", "u_core.u_rx_fifo.read_gray", "u_core.u_rx_fifo.u_write_gray_sync.data_in", "u_core.u_tx_fifo.read_gray", "u_core.u_tx_fifo.u_write_gray_sync.data_in"]
reason = "Handshake toggles and the FIFOs' Gray pointers, each through iru_sync."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "The reset pin reaches only the reset synchronizers of the core, RX and TX domains."

[[crossing]]
scheme = "reset"
from = ["u_core.u_rx_port.core_ready"]
reason = "The core's reset state enters the RX domain through its own synchronizer, which holds rx_stop high until the core is out of reset."

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_write_address", "u_core.spi_write_data", "u_core.spi_read_address"]
reason = "SPI address and data are held in spi_clk flops, and the core copies them on the synchronized write toggle or read request."

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_read_data"]
reason = "The core's read holding register is loaded before read_ack rises, and the SPI side loads its shift register only after the synchronized acknowledge."

[[crossing]]
scheme = "other"
from = ["u_core.u_core_reset_sync.reset_second"]
reason = "The core's synchronized reset clears the SPI write toggle asynchronously to spi_clk, which runs only inside a frame, so that no write that arrived in reset is replayed. A write whose last bit arrives before the core has left reset is therefore ignored, as the specification states. A release that meets the spi_clk edge of a write's last bit either flips the toggle or leaves it, so the write is taken whole or not at all. The address and data holding flops have no reset and take the whole write at that edge, and the core copies them only on the synchronized toggle."

