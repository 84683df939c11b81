# Pad order on each side, as place_pads takes it: west and east from south to north,
# north and south from west to east. Entries are port names or supply pad names (u_pad_<name>).

# West: RX data around rx_clk, a core pair at each end
set pads_west {vdd_0 vss_0}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend pads_west "rx_data\[$bit\]"
}
lappend pads_west rx_clk
for {set bit 8} {$bit < 16} {incr bit} {
  lappend pads_west "rx_data\[$bit\]"
}
lappend pads_west rx_valid vss_1 vdd_1

# East: TX data around the forwarded clock, a core pair at each end
set pads_east {vdd_2 vss_2}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend pads_east "tx_data\[$bit\]"
}
lappend pads_east tx_clk_out
for {set bit 8} {$bit < 16} {incr bit} {
  lappend pads_east "tx_data\[$bit\]"
}
lappend pads_east tx_valid vss_3 vdd_3

# North: SPI at the register port's corner, clocks and test in the middle, tx_clk at the east end
set pads_north {
  iovdd_0 iovss_0 spi_clk spi_cs_n spi_mosi spi_miso vdd_4 vss_4 rx_stop irq rst_n
  core_clk test_mode scan_en iovdd_1 iovss_1 vdd_5 vss_5 tx_stop iovss_2 iovdd_2 tx_clk
}

# South: reserved pads beside the process-monitor corner, I/O pairs toward the TX drivers at the east
set pads_south {
  reserved_0 reserved_1 vdd_6 vss_6 iovdd_3 iovss_3 vdd_7 vss_7 iovdd_4 iovss_4 vdd_8
  vss_8 iovdd_5 iovss_5 vdd_9 vss_9 iovdd_6 iovss_6 iovdd_7 iovss_7 iovdd_8 iovss_8
}
