# Clock-domain crossings and their schemes

# Outside pins
[[crossing]]
scheme = "synchroniser"
from = ["port_ovc_n"]
reason = "over-current flag of the power switch, which may change at any time"

[[crossing]]
scheme = "synchroniser"
from = ["ulpi_dir"]
to = ["u_core.u_port.u_dir_sync.first_stage"]
reason = "the PHY's dir, sampled by the root port on core_clk because ulpi_clk stops in suspend"

# The pad loops the link's own drive back, so oe and data out join the pin ahead of the first
# stages. The root port reads these only in low-power mode, while dir holds the link's drive off.
[[crossing]]
scheme = "synchroniser"
from = ["ulpi_data", "u_core.u_link.ulpi_data_oe", "u_core.u_link.ulpi_data_out"]
to = ["u_core.u_port.u_line0_sync.first_stage", "u_core.u_port.u_line1_sync.first_stage"]
gated_by = ["u_core.u_link.ulpi_data_oe", "u_core.u_link.ulpi_data_out"]
reason = "line state that the PHY drives on ulpi_data[1:0] in low-power mode, sampled by the root port on core_clk (port and port_resume runs)"

# Gray pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_hbu.u_request_fifo.write_gray", "u_core.u_hbu.u_request_fifo.read_gray", "u_core.u_hbu.u_response_fifo.write_gray", "u_core.u_hbu.u_response_fifo.read_gray", "u_core.u_tx_fifo.published_gray", "u_core.u_tx_fifo.read_gray", "u_core.u_rx_fifo.published_gray", "u_core.u_rx_fifo.read_gray"]
reason = "Gray-coded pointers of the host bus FIFOs and the ULPI FIFOs, in which one bit changes at a time"

# Toggles and levels
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link.request_toggle", "u_core.u_link.ack_toggle", "u_core.u_link.status_toggle", "u_core.u_link.status_seen", "u_core.u_tap.start_toggle"]
reason = "toggle handshakes of the PHY register requests, the line state snapshot and the BIST start"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_hbu.u_regs.irq", "u_core.u_hbu.core_alive", "u_core.u_reset.ulpi_alive", "u_core.u_tap.tap_active", "u_core.u_tap.status_hold", "u_core.u_mbist.clk_off", "u_core.u_port.chirp_run", "u_core.u_port.resume_run", "u_core.u_port.stp_wake"]
to = ["*.first_stage"]
reason = "levels held for many cycles: the interrupt, the running flags of the core side, the ULPI side and the TAP, the BIST status hold and clock off, and the chirp, resume and wake requests"

# Resets
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's own asynchronous reset, which the tester releases while TCK is stopped (jtag run)"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "u_core.u_reset.ulpi_run", "u_core.u_reset.engine_ready", "u_core.u_reset.port_run", "u_core.u_reset.u_sync_ulpi.stages[1]"]
reason = "asserted at once and released through a sync_reset or sync_bit of each domain"

# Handshake data
[[crossing]]
scheme = "qualified"
from = ["u_core.u_link.request_addr", "u_core.u_link.request_wdata", "u_core.u_link.request_read"]
reason = "held by the root port from the request toggle until the acknowledge returns, and loaded by the sequencer only while reg_pending from u_request_sync is set"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link.u_sequencer.reg_rdata"]
reason = "held from reg_complete until the next request, and taken when u_ack_sync shows the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link.status_held"]
reason = "snapshot held until it was seen, and taken when u_status_sync shows a new toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_hbu.u_request_fifo.storage", "u_core.u_hbu.u_response_fifo.storage"]
reason = "host bus FIFO words, read only while the synchronized write pointer says the FIFO is not empty"

# BIST reads
[[crossing]]
scheme = "static"
from = ["u_core.u_tx_fifo.u_sram.u_macro.A_DOUT", "u_core.u_rx_fifo.u_sram.u_macro.A_DOUT"]
to = ["u_core.u_tx_fifo.u_sram.bist_rdata", "u_core.u_rx_fifo.u_sram.bist_rdata"]
reason = "bist_rdata loads only in the march, while the held ULPI side keeps u_a_clock_sync and so the port A clock off, and the macro reads on the BIST clock from core_clk (mbist run)"

[[crossing]]
scheme = "static"
from = ["u_core.u_mbist.status_running", "u_core.u_mbist.status_done", "u_core.u_mbist.status_refused", "u_core.u_mbist.status_fail", "u_core.u_mbist.status_cycles"]
to = ["u_core.u_tap.dr_shift"]
reason = "BIST status is frozen through u_hold_sync within three core cycles of status_hold, and the TAP captures it two TCK cycles later (jtag and mbist runs)"

# Wake of the PHY
[[crossing]]
scheme = "other"
from = ["u_core.u_port.stp_wake"]
to = ["u_core.u_link.ulpi_stp"]
reason = "asynchronous set of ulpi_stp, which wakes the PHY while ulpi_clk is stopped, and is released on a ulpi_clk edge through u_wake_sync because stp_wake falls only after the PHY has restarted its clock and dropped dir (port and port_resume runs)"

# Resets in test mode
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n"]
reason = "in test mode the reset synchronizers are bypassed and every reset follows rst_n, which the tester changes only while the clocks are stopped"
