include = "signoff/brx_chip.limits.toml"
design = "design.json"
patience = 4

# The layout is signed off on the final database and on the GDS with its seal ring and fill.
# A routed database of an earlier stage can be timed with -D stage=5_route.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/brx_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/brx_chip/base/$stage.odb"
gds = "build/gds/brx_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/brx_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_chip_shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# The grid is fed only from the four core supply pad pairs: one point for each pad, on the
# strap that joins the ring to the pad ring's rail beside it (scripts/flow_power_sources.tcl).
[power]
sources.VDD = [["TopMetal2", 281.00, 1612.99], ["TopMetal2", 1563.00, 2626.00], ["TopMetal2", 1067.00, 281.00], ["TopMetal2", 2626.00, 1612.99]]
sources.VSS = [["TopMetal2", 301.00, 1639.65], ["TopMetal1", 1761.00, 2606.00], ["TopMetal1", 1834.00, 301.00], ["TopMetal2", 2606.00, 1639.65]]

# The output pads drive the board's 10 pF, above their own Liberty limits (2.1 pF, 1.2 ns)
# though inside their tables, so their outside pins are held to the constraints' design
# limits and to the tables' range.
[[timing.macro_pin]]
name = [
  "u_pad_sb_data_0/pad",
  "u_pad_sb_data_1/pad",
  "u_pad_sb_data_2/pad",
  "u_pad_sb_data_3/pad",
  "u_pad_sb_data_4/pad",
  "u_pad_sb_data_5/pad",
  "u_pad_sb_data_6/pad",
  "u_pad_sb_data_7/pad",
  "u_pad_sb_data_8/pad",
  "u_pad_sb_data_9/pad",
  "u_pad_sb_data_10/pad",
  "u_pad_sb_data_11/pad",
  "u_pad_sb_valid/pad",
  "u_pad_sb_clk/pad",
  "u_pad_spi_miso/pad",
  "u_pad_irq/pad"
]
reason = "output pads driving the board's 10 pF load, beyond the pads' own limits but inside their tables"

# The scan chains are stitched after placement. Chain 0 to 3 run from the smp_data[3:0]
# pads to the scan multiplexers in front of sb_data[3:0], and the flops' scan enables come
# from the scan_en pad. In functional mode both controls are held low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "the scan chains are stitched by placement after synthesis"

[[coverage.exclude]]
module = "farrow"
text = ["if (y_full > 14'sd1023) begin", "end else if (y_full < -14'sd1024) begin"]
reason = "a cubic Lagrange interpolation inside its window weighs the four 8-bit samples by at most 1.25 in sum, so the value stays within 640 in Q8.2 and never reaches the clamp at 1023 or -1024"

[[coverage.exclude]]
module = "smp_rx"
text = ["end else if (word_ready) begin"]
reason = "the clock gate opens only with dp_clear or word_ready, so the hold branch runs only with scan_en high, which shifts the scan chains and which no functional run applies"

# The lockup latches sit between scan chain segments of different clock trees.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent on the low phase of the clock ahead of them, that hold each chain's data across a change of clock tree in shift"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pin reset asserts every domain at once and is released through a two-stage synchronizer in each of clk_core, smp_clk and spi_sck"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_rx.write_gray", "u_core.u_smp_rx.write_bin[4]", "u_core.u_smp_rx.read_gray"]
reason = "the sample FIFO's Gray-coded pointers cross in two-stage synchronizers; the write pointer's top bit is the same in binary and Gray and synthesis keeps one flop for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.frame_toggle", "u_core.u_spi_regs.ack_toggle"]
reason = "the SPI frame handshake: a toggle for each frame into clk_core and its acknowledge back into spi_sck, each through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.dp_clear"]
reason = "the datapath clear is a level held for many sample clocks, taken into smp_clk through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_rx.fifo_mem"]
reason = "FIFO words are written before the write pointer that covers them, and are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.frame_hold"]
reason = "the held frame changes only after the acknowledge of the previous one, and clk_core takes it only once the synchronized frame toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.read_data"]
reason = "read data is loaded in clk_core one cycle after the acknowledge toggles, and its paths into spi_sck are held to one clk_core period (8.333 ns) by the max_delay, so it is settled about 17 ns after the toggle; spi_sck sees the acknowledge only through the two flops of its synchronizer, at least one spi_sck period (100 ns) later, and shifts read data out only while the synchronized acknowledge equals the frame toggle, on falling edges at least 150 ns after the toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_sb_tx.in_reset"]
to = ["u_core.u_spi_regs.bit_count", "u_core.u_spi_regs.shift", "u_core.u_spi_regs.miso_q"]
reason = "the core's reset flag is an asynchronous clear of the SPI frame logic, held while the core leaves reset and released three clk_core cycles before the first frame can be taken; synthesis merges the equal flags of spi_regs and sb_tx into the one of sb_tx"
