# Settings of the sign-off configuration that stay out of the locked limits

# Pad cells by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes, each with its own case analysis on the test pins
[[mode]]
name = "func"
sdc = ["constraints/pg_chip_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pg_chip_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pg_chip_shift.sdc"]

# Views of the kit, pads included, so that the flow's DEF can be read
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Board drivers and loads that the requirements leave open
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "credit_*"
load_ff = 8000

[[timing.port]]
name = ["spi_miso", "irq"]
load_ff = 10000

# SPI master, changing MOSI and chip select after the falling edge of spi_sclk
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]

# Tester in scan shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 15.0]
output_ns = [0.0, 5.0]

# Output pads face the board, whose 8 and 10 pF loads lie above the pads' own
# Liberty limit of 2.63 pF but within their delay tables (up to 30 pF)
[[timing.macro_pin]]
name = ["g_ser_data*.u_pad/pad", "u_pad_ser_valid/pad", "u_pad_ser_clk/pad"]
reason = "the serializer inputs and their traces load each pad with 8 pF, above the Liberty limit of the output pad"

[[timing.macro_pin]]
name = ["g_credit_channel*.u_pad/pad", "u_pad_credit_valid/pad", "u_pad_credit_kind/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the FPGA and controller inputs with their traces load each pad with 10 pF, above the Liberty limit of the output pad"

# Reset and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_*reset_sync.stage*"]
modes = ["func", "bist"]
reason = "each datapath domain leaves reset through its own two-register synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_regs.u_frame.*"]
modes = ["func", "bist"]
reason = "spi_sclk runs only inside a frame, and the interface has spi_cs_n high while rst_n rises, so the frame logic leaves reset while its clock is stopped and its first edge follows a fall of spi_cs_n"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi_regs.u_frame.*"]
reason = "chip select resets the frame logic; it falls with spi_sclk low, and its release is timed as recovery against the first edge"

[[crossing]]
scheme = "synchroniser"
from = ["trigger"]
to = ["u_core.u_trigger.u_sync.stage1"]
reason = "the trigger pin is asynchronous and meets a two-register synchronizer"

# Gray pointers, toggles and levels on two-register synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_channel*.u_gearbox.write_gray", "u_core.g_channel*.u_gearbox.read_gray",
        "u_core.u_desc_fifo.write_gray", "u_core.u_desc_fifo.read_gray", "u_core.u_desc_table.freed_gray"]
reason = "buffer, queue and slot counts cross in Gray code, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_header_error_sync.toggle", "u_core.u_overflow_sync.toggle", "u_core.u_link_rx.restart_seen"]
reason = "link events cross as toggles and the restart flag as a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.u_frame.write_toggle", "u_core.u_spi_regs.u_frame.read_toggle",
        "u_core.u_spi_regs.u_registers.read_ack_toggle"]
reason = "the SPI write and read requests and the read acknowledge cross as toggles"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_core_reset_sync.stage2", "u_core.u_clock_reset.u_link_reset_sync.stage2"]
to = ["u_core.u_clock_reset.u_core_ready_to_link.stage1", "u_core.u_clock_reset.u_link_ready_to_core.stage1"]
reason = "each datapath domain learns through a synchronizer that the other has left reset"

[[crossing]]
scheme = "reset"
from = ["u_core.u_spi_regs.u_registers.control"]
to = ["u_core.u_clock_reset.u_link_reset_sync.stage*"]
reason = "the datapath reset bit clears the link reset synchronizer, which releases it on link_clk"

# Held data, used once a synchronized pointer or toggle says it is stable
[[crossing]]
scheme = "qualified"
from = ["u_core.u_desc_fifo.entry"]
reason = "a queue word is read only after its write pointer has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_frame.write_address", "u_core.u_spi_regs.u_frame.write_data",
        "u_core.u_spi_regs.u_frame.read_address", "u_core.u_spi_regs.u_registers.read_data"]
reason = "the SPI address and data are held until the toggle of their handshake has crossed"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["u_core.*_lockup"]
reason = "the flow puts a lockup latch where a scan chain passes from one clock to another; it is transparent only while shifting"

# Scan is stitched by the flow, after synthesis
[[inserted]]
hold = { test_mode = 0, test_se = 0 }
stage = "layout"
reason = "scan flops, chains and their enable are added by the flow; the scan outputs share ser_data[15:0] through multiplexers that test_mode = 0 holds on the functional words, so those outputs are still compared"
