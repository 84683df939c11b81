# iru_chip functional mode

# Clocks
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_clock -name tx_clk -period 10.0 [get_ports tx_clk]
create_clock -name spi_clk -period 40.0 [get_ports spi_clk]

# The forwarded TX clock is tx_clk through the delay chain and its pad.
create_generated_clock -name tx_clk_out -source [get_ports tx_clk] -divide_by 1 [get_ports tx_clk_out]

set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {rx_clk tx_clk tx_clk_out}]
set_clock_uncertainty -setup 1.2 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer counts clocks through a multiplexer whatever its select holds, so the core_clk input of each test
# clock multiplexer is cut here, where test_mode is 0.
set_disable_timing -from A1 -to X [get_cells {u_core.u_rx_clock_mux.u_cell u_core.u_tx_clock_mux.u_cell u_core.u_spi_clock_mux.u_cell}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board load on every output pad, board drive on every input pad
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# The reserved analog pads have only a typical view, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_cells {u_pad_reserved_0 u_pad_reserved_1}]
set_timing_derate -cell_delay -late 1.10 [get_cells {u_pad_reserved_0 u_pad_reserved_1}]

# Reserved analog pins
# reserved_0 and reserved_1 reach only their analog pads, carry no logic signal and are open on the board. The
# timer would take each as an input and an output port with no budget, so both are held at a constant, which
# leaves them untimed. The board load is taken off them, because the driver into 10 pF would still give the
# constant net a slew.
set_case_analysis 0 [get_ports {reserved_0 reserved_1}]
set_load 0 [get_ports {reserved_0 reserved_1}]
# The analog pad's arc from pad to pad has a placeholder transition of 200 ns, so it is cut on both pads.
set_disable_timing [get_cells {u_pad_reserved_0 u_pad_reserved_1}]

# RX port, source-synchronous on rx_clk
set rx_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock rx_clk -max 4.0 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs

# TX port, captured by the receiver on the rising edge of tx_clk_out
set tx_outputs [get_ports {tx_data[*] tx_valid}]
set_output_delay -clock tx_clk_out -max 4.5 $tx_outputs
set_output_delay -clock tx_clk_out -min -1.0 $tx_outputs

# SPI mode 0: the host launches MOSI and chip select on the falling edge and samples MISO on the rising edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -max 8.0 $spi_inputs
set_input_delay -clock spi_clk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max 9.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Asynchronous pins
# rst_n, tx_stop, irq and rx_stop have no clock at the board. Each is bounded to one core_clk period so that the
# synchronizer behind it, or the receiver's, sees a clean edge, and hold is not checked.
set async_inputs [get_ports {rst_n tx_stop}]
set_max_delay -ignore_clock_latency 7.5 -from $async_inputs
set_false_path -hold -from $async_inputs
# tx_stop also gets a zero delay on tx_clk, so that its synchronizer's first stage counts as a clocked endpoint.
set_input_delay -clock tx_clk 0.0 [get_ports tx_stop]
set async_outputs [get_ports {irq rx_stop}]
set_max_delay -ignore_clock_latency 7.5 -to $async_outputs
set_false_path -hold -to $async_outputs

# Clock-domain crossings
# Each crossing ends in a two-flop synchronizer, or is data held stable behind a synchronized handshake. A Gray
# pointer may change once every source period, and its bits must arrive within one such period of each other
# and within one capture period, so each pointer crossing is bounded by the smaller of the two periods (7.5 ns
# wherever core_clk is one side). Hold is not checked on them because the synchronizer absorbs it.

# RX FIFO write pointer and overflow toggle into the core, core reset state and read pointer back
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# TX FIFO write pointer into tx_clk, read pointer back into the core
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# SPI write and read-request toggles into the core, held read data back to the shift register
# No pointer crosses from core_clk to spi_clk: the read acknowledge is one level into a synchronizer, and the
# holding register is written at most 37.5 ns after the last address bit and loaded 320 ns after it, at the end
# of the turnaround byte. Half an spi_clk period is the budget of an ordinary spi_clk path and leaves the held
# data settled long before the load.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
