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

# The grid is fed only from the four core supply pad pairs: one point for each pad, on the
# strap that joins the ring to the pad ring's rail beside it (scripts/flow_power_sources.tcl).
[power]
sources.VDD = [["TopMetal2", 281.00, 1436.99], ["TopMetal2", 1389.00, 2313.00], ["TopMetal2", 963.00, 281.00], ["TopMetal2", 2313.00, 1436.99]]
sources.VSS = [["TopMetal2", 301.00, 1463.65], ["TopMetal1", 1573.00, 2293.00], ["TopMetal1", 1641.00, 301.00], ["TopMetal2", 2293.00, 1463.65]]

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
