# Gigha-BRX

Gigha-BRX is a 32-carrier TDMA burst demodulator for the handset return link of a
geostationary mobile-satellite payload. A channelizer feeds it 8-bit complex samples at
two per symbol, interleaved by carrier. For each pi/4-QPSK burst the chip finds the
32-symbol unique word, estimates frequency, phase and timing from it, then derotates,
resamples, equalizes and tracks the burst, and sends two 4-bit LLRs per symbol out of the
east port. It is one flat IHP SG13G2 die at 120 MHz with ten SRAMs and a 51-pad ring.

![Routed chip, run 09](runs/09_second_route.png)

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, and the notes for chip
integration, with the hand-off views, are doc/integration.rst. Run records are in runs/.

## Status

The chip is **not signed off**. No whole `signoff run` has passed.

The RTL was frozen at f6053cf. One change has been made since, with its reason in the
specification: `spi_miso` is held low in test mode (19ff0c2). The second full layout
pass (run 09) was built from that RTL with the flow of 164fe74, the final-stage and fill
fixes of 1b45904 and d61743c, and the timing ECO of 4ea6505 (three rounds). The whole `signoff run` on
its final database and GDS gave 25 passes, DRC, LVS and IR among them. Slack failed only
because two hold rows of signoff/pending had nothing left under them; with those rows
removed, `--only slack,clocks,electrical,routing` gives all four open, each miss under its
row. The figures
below come from run 09 (runs/09_second_route.rst) unless they name another run.

Closed:

- specification, interface, design review table and integration notes
- reference model (bit-exact at the soft-bit port) and the generated test cases
- full RTL with LANES = 2, the clock gates, clock muxes, reset synchronizers and scan ports
- the self-checking testbench: twelve runs, all passing against the model, with coverage
  and mutants in CI
- constraints for the func and shift modes; every clock-domain crossing listed with its
  scheme, and the scan lockup latches listed
- the flow from synthesis to the finished GDS: designed floorplan, power grid with the
  SRAM macro grids, scan stitched by placement (four chains), the clock tree with its
  adjustments, tie cells at the SRAM pins, the divider beside its multiplexer, a
  scan-enable chain for the falling-edge flops, repair one corner a session for the
  half-rate paths, antenna repair, fillers after routing, and the timing ECO on the
  routed database (`make eco`)
- the GDS finishing stage (`make gds-final`, seal ring and fill) and the hand-off views
  (`make handoff`)
- the project's own checks, each with a negative test: four-state reset simulation, scan
  shift simulation, clock tree report, hold-buffer share, signal layers, floorplan and
  utilization
- sign-off of run 09: DRC, LVS, IR, antenna, grid, placement, macros, power, equiv, rtl,
  gatesim, structure, crossings, sdc, exceptions, constrained, corners, parasitics,
  bench, coverage, mutants, size, goals and lock pass; every hold check passes

Open:

- slack: setup -0.63 ns at slow in func (25 endpoints); `sb_clk` in shift -2.67 ns, which
  needs the RTL to hold it low in test mode; scan_en to the falling-edge flops at typical
  and fast (-0.03 and -0.06 ns)
- electrical: the constant `test_mode` net is unbuffered (2.86 ns slew), one diode net
  (3.66 ns) and one SRAM output (113 fF against 64 fF)
- clocks: 297 ps clock-pin slew on one leaf at typical; the divider's toggle flop is
  1.33 ns from the mean in shift, against 1.2 ns
- routing: the item counts the 37 pad ports on TopMetal2 as signal nets above Metal5;
  this is a tool row, and `make check-signal-layers` stands in for it (no routed signal
  segment above Metal5)
- clock tree targets: insertion 4.02 ns (3.5), skew 2.11 ns (0.6), smp_clk 2.10 ns (1.0)
- `make signoff` ran whole from a clean checkout of 164fe74 (the sign-off step started
  a second time after an out-of-memory kill), before the fill, strap-cut and feed-point
  fixes and without the ECO; it has not yet run from a clean checkout with the ECO
- the issue rule by shortest symbol period (review row W-3): written and run on the
  branch `issue-rule`, not in the RTL
- the cell count is about twice the plan (runs/00_trial_synthesis.rst gives the cause)

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput (`bench_msym_per_s`) | at least 20.0 at L=2 | 20.0 | run 09, `signoff run` at d2317a8 |
| bench runs | all pass | 17 of 17 items | same run |
| RTL line / branch coverage | 90% / 90% | 99.9% / 99.8% | sign-off coverage, 07da167 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | sign-off mutants, 07da167 |
| cells (logic, no buffers) | about 33,000 planned | 64,333 | runs/07_rtl_timing.rst, f3f5481 |
| synthesized cells with scan | at most 1.5 times the plan | about 125,200 | run 09, sign-off size |
| die / core area | square, core-limited | 6.646 / 3.428 mm2 | run 09 |
| cell area | utilization 0.56 | 1.340 mm2, utilization 0.5606 | run 09 |
| setup after the tree, slow, func | at least 0 | -0.38 ns (flow's session) | run 09 |
| global routing overflow | none | 0 | run 09 |
| detailed routing | no violation | 0 after 2,684 s, 0 antenna | run 09 |
| setup, sign-off, slow, func | at least 0 | -0.63 ns, 25 endpoints | run 09 after the ECO |
| hold, sign-off, every corner and mode | at least 0 | met (+0.05 ns worst) | same run |
| sign-off checks | all pass | 25 passed, slack failed, 3 open, 5 N/A | same run |
| DRC | clean | clean, 3 of 3 items | same run |
| LVS | clean | clean, 27 of 27 items | same run |
| static IR drop per core rail | at most 3% | 0.73% (8.8 mV), fed at the core supply pads | run 09 before the ECO, `signoff --only ir` |
| power | | 99.7 mW on the bench's workload | run 09 after the ECO |
| clk_core insertion delay, slow | at most 3.5 ns | 4.02 ns (half-rate flops) | run 09 after the ECO, sign-off extraction |
| clk_core skew, slow, func / shift | at most 0.6 ns | 2.11 / 1.56 ns | same run |
| smp_clk capture clock, slow | at most 1.0 ns | 2.10 ns | same run |
| hold buffers / cell area | under 8% | 2.07% | same run |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, ImageMagick for the
layout pictures, the IHP SG13G2 kit ($PDK_ROOT) and the `signoff` command. `signoff` is
the project's sign-off: only SIGNOFF PASS from it counts as signed off.

## Tests and builds

The test command is `make ci`, which .ci/run calls after installing what it needs. It runs
the model's self-checks, `signoff run signoff/brx_chip.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run
--early` on the placed database and the floorplan check. It takes about fifteen minutes
on four threads.

`make signoff` rebuilds the chip from a clean checkout: the flow to detailed routing, the
timing ECO, the final stage, the seal ring and fill, then the whole `signoff run` and the
project's own checks (`make checks`, `make check-floorplan`). Other targets: `make cases`
regenerates the test cases from the model, `tb/run.sh` runs the bench outside sign-off,
`make place`, `make cts`, `make route`, `make eco` and `make final` run the flow
(NUM_CORES sets the threads), `make gds-final` adds the seal ring and fill, `make
gds-drc` runs the kit's DRC with density, and `make handoff` writes the views for chip
integration.
