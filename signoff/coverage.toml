# Coverage exclusions, each with the reason that no input reaches the code

# Default items of state registers
[[coverage.exclude]]
module = "mbist"
text = ["default: state <= IDLE;"]
reason = "reset and every transition load a named state, and the RTL has no scan path that could load another code, so the default item is never reached"

[[coverage.exclude]]
module = "pdma"
text = ["default: state <= IDLE;"]
reason = "reset and every transition load a named state, and the RTL has no scan path that could load another code, so the default item is never reached"

[[coverage.exclude]]
module = "port_ctrl"
text = ["default: state <= OFF;"]
reason = "reset and every transition load a named state, and the RTL has no scan path that could load another code, so the default item is never reached"

[[coverage.exclude]]
module = "ulpi_sequencer"
text = ["default: state <= IDLE;", "default: power_state <= 2'd0;"]
reason = "reset and every transition load a named state (power_state takes only 0, 1 and 2), and the RTL has no scan path that could load another code, so the default items are never reached"

# RX FIFO overrun
[[coverage.exclude]]
module = "ulpi_sequencer"
text = ["end else if (overrun) begin", "if (hold_valid) overrun <= 1'b1;"]
reason = "the packet DMA reads the RX FIFO during the whole receive and writes each word to the buffer memory within a few core cycles, while the bus brings a word every four ulpi_clk cycles (nine core cycles), so the FIFO never fills and the hold register is always empty when the next word is complete"
