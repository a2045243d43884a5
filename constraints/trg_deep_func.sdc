# ring macros of the deep-history derivative, read after constraints/trg_func.sdc

# two-cycle read
# The 1024x32 macro's clock-to-output (7.68 ns at the slow corner with the derate) leaves no room within one
# period, so the read data register beside each macro loads only at the second rising edge after the read edge,
# enabled from the request. Reads of one ring are at least four cycles apart and a draining ring is never written,
# so A_DOUT holds through both cycles. The testbench asserts both at every read. The timer starts no path at an
# output pin, so the paths start at the macro's clock pin and pass through A_DOUT.
set sram_clock_pins [get_pins g_ring*.u_ring.u_sram.u_macro/A_CLK]
set sram_data_outputs [get_pins g_ring*.u_ring.u_sram.u_macro/A_DOUT*]
set read_registers [get_pins g_ring*.u_ring.read_data*/D]
set_multicycle_path -setup 2 -from $sram_clock_pins -through $sram_data_outputs -to $read_registers
set_multicycle_path -hold 1 -from $sram_clock_pins -through $sram_data_outputs -to $read_registers

# SRAM inputs
# The 5% margin under the macro's input slew limit (0.565 ns at the slow corner) is carried by the run-time copy
# of the macro's views that the flow and sign-off read, because set_max_transition takes no pin here (STA-0100).
