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
