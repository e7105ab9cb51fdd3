# Gigha-BRX

Gigha-BRX is a 32-carrier TDMA burst demodulator for the handset return link of a
geostationary mobile-satellite payload. A channelizer feeds it 8-bit complex samples at
two per symbol, interleaved by carrier. For each pi/4-QPSK burst the chip finds the
32-symbol unique word, estimates frequency, phase and timing from it, then derotates,
resamples, equalizes and tracks the burst, and sends two 4-bit LLRs per symbol out of the
east port. It is one flat IHP SG13G2 die at 120 MHz with ten SRAMs and a 51-pad ring.

![Routed chip, run 08](runs/08_first_route.png)

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, and the notes for chip
integration, with the hand-off views, are doc/integration.rst. Run records are in runs/.

## Status

The chip is **not signed off**. No whole `signoff run` has passed.

The RTL is frozen at f6053cf. The first full layout pass (run 08, flow of bd78cc5 with
the final-stage supply fix of f9f7cdc) routed the chip with no router violation and no
antenna violation, and the whole `signoff run` was started on its final database and GDS.
Its misses, each with its figure, are listed in signoff/pending and in
runs/08_first_route.rst. The figures below name their run and commit.

Closed:

- specification, interface, design review table and integration notes
- reference model (bit-exact at the soft-bit port) and the generated test cases
- full RTL with LANES = 2, the clock gates, clock muxes, reset synchronizers and scan ports
- the self-checking testbench: twelve runs, all passing against the model, with coverage
  and mutants in CI
- constraints for the func and shift modes; every clock-domain crossing listed with its
  scheme, and the scan lockup latches listed
- the flow from synthesis to detailed routing: designed floorplan, power grid with the
  SRAM macro grids, scan stitched by placement (four chains), the clock tree with its
  adjustments, the scan enable buffered, repair one corner a session for the half-rate
  paths, antenna repair, fillers after routing
- the GDS finishing stage (`make gds-final`) and the
  hand-off views (`make handoff`)
- the project's own checks, each with a negative test: four-state reset simulation, scan
  shift simulation, clock tree report, hold-buffer share, floorplan and utilization
- on the tree database of run 08: sign-off's size, structure, crossings, equiv, rtl and
  gatesim checks pass

Open:

- sign-off of run 08: slack (setup -0.78 ns at slow in func; hold -0.23 to -0.56 ns into
  clk_half; shift-mode scan enable and spi_miso), electrical (constant SRAM inputs of
  u_st0 unbuffered, 5.3 ns slew), clock-pin slew at typical, and the routing item that
  counts the pad ports on TopMetal2 (a tool row); DRC had not finished
  when this was written
- the timing ECO: its hold round repaired the clk_half crossings but its routing stopped
  (DRT-1010), so the final layout was built without it
- clock tree targets: insertion delay (3.5 ns), skew (0.6 ns) and the smp_clk capture
  clock (1.0 ns) are missed on the tree of run 08; the half-rate flops come 1.5 ns after
  the core flops' mean at the slow corner
- setup at the slow corner between gated branches of the tree (-1.70 ns on the global
  route of run 08, timed one corner a session on placement parasitics)
- the issue rule by shortest symbol period (review row W-3): written and run on the
  branch `issue-rule`, not in the frozen RTL
- review rows W-4 to W-6 (buffer envelope under clock surplus, estimator deadline margin)
- the cell count is about twice the plan (runs/00_trial_synthesis.rst gives the cause)

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput (`bench_msym_per_s`) | at least 20.0 at L=2 | 20.0 | CI, `signoff --only lock,design,bench,coverage,mutants`, a996e6d |
| bench runs | all pass | 12 of 12 | same run |
| RTL line / branch coverage | 90% / 90% | 99.9% / 99.8% | sign-off coverage, 07da167 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | sign-off mutants, 07da167 |
| cells (logic, no buffers) | about 33,000 planned | 64,333 | runs/07_rtl_timing.rst, f3f5481 |
| core / die | square, core-limited | 1849 um / 2575 um | runs/06_final_rtl.rst, 17a8b1b |
| setup after the tree, slow, func | at least 0 | -0.03 ns (flow's session) | runs/08_first_route.rst |
| hold after the tree | at least 0 | +0.08 ns (flow's session) | same run |
| detailed routing | no violation | 0 after 3,022 s, 0 antenna | same run |
| setup, sign-off, slow, func | at least 0 | -0.78 ns, 78 endpoints | same run, `signoff run` |
| hold, sign-off, fast / slow, func | at least 0 | -0.23 / -0.56 ns (into clk_half) | same run |
| sign-off checks | all pass | 22 passed (LVS and rtl among them), 5 failed, 2 N/A, DRC still running | same run |
| clk_core insertion delay, slow | at most 3.5 ns | 4.13 ns (half-rate flops) | same run, sign-off extraction |
| clk_core skew, slow, func / shift | at most 0.6 ns | 2.13 / 1.91 ns | same run |
| smp_clk capture clock, slow | at most 1.0 ns | 2.10 ns | same run |
| hold buffers / cell area | under 8% | 0.8% after the tree | same run |
| static IR drop per core rail | at most 3% | 0.74% (8.9 mV), fed at the core supply pads | run 08, `signoff --only ir`, 9d8ff3b |
| antenna | clean | clean (sign-off antenna) | run 08 |
| LVS | clean | clean, 27 of 27 items | run 08, `signoff run` |
| DRC | clean | running at the time of writing | run 08 |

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
final stage, the seal ring and fill, then the whole `signoff run` and the
project's own checks (`make checks`, `make check-floorplan`). Other targets: `make cases`
regenerates the test cases from the model, `tb/run.sh` runs the bench outside sign-off,
`make place`, `make cts`, `make route`, `make eco` and `make final` run the flow
(NUM_CORES sets the threads), `make gds-final` adds the seal ring and fill, `make
gds-drc` runs the kit's DRC with density, and `make handoff` writes the views for chip
integration.
