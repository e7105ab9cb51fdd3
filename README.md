# Gigha-BRX

Gigha-BRX is a 32-carrier TDMA burst demodulator for the handset return link of a
geostationary mobile-satellite payload. A channelizer feeds it 8-bit complex samples at
two per symbol, interleaved by carrier. For each pi/4-QPSK burst the chip finds the
32-symbol unique word, estimates frequency, phase and timing, then derotates, resamples,
equalizes and tracks the burst, and sends two 4-bit LLRs per symbol out of the east port.
It is one flat IHP SG13G2 die at 120 MHz with ten SRAMs and a 51-pad ring.

![Placed chip, run 05](runs/05_route_placed.png)

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, and the notes for chip
integration are doc/integration.rst. Run records are in runs/.

## Status

The chip is **not signed off**. Nothing here has passed a whole `signoff run`.

Done:

- specification, interface, design review table and integration notes
- reference model (bit-exact at the soft-bit port) and the generated test cases
- full RTL with LANES = 2, the clock gates, clock muxes, reset synchronizers and scan ports
- the self-checking chip testbench: twelve runs, all passing against the model
- constraints for the func and shift modes
- the flow through detailed placement on the designed floorplan, with scan replacement,
  the power grid with the SRAM macro grids, and the floorplan check in CI
- scan stitching (four chains), the clock tree and global routing
- the project's own checks: four-state reset simulation, scan shift simulation, clock
  tree report and hold-buffer share, each with a negative test

Open:

- detailed routing, GDS and a whole `signoff run` in both modes (no routed database yet)
- clock targets: insertion delay, skew and the `smp_clk` capture clock (see the table)
- setup misses after the tree on the current RTL are not measured yet (runs 05 and 06 used older RTL)
- placed figures of run 07 come from a frozen copy of the flow and need confirming
- global routing ends with 39 overflows along the loop-state SRAMs' strap columns
- the issue rule by shortest symbol period (review row W-3) is decided but not in the RTL
- mutants: 25 of 30 caught against a bar of 26 at d48d327; tests for the survivors landed in a7e4db2 and the run has not been repeated
- RTL freeze has not been declared
- the cell count is about twice the plan (runs/00_trial_synthesis.rst gives the cause)

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput (`bench_msym_per_s`) | at least 20.0 at L=2 | 20.0 | `signoff --only lock,design,bench`, a0dd32e |
| bench runs | all pass | 12 of 12 | same run |
| RTL line / branch coverage | 90% / 90% | 99.1% / 97.9% | `signoff --only ...,coverage,mutants`, d48d327 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 25 of 30 / 15 of 20 | same run |
| cells (logic, no buffers) | about 33,000 planned | 64,333 (70,366 at the first synthesis) | runs/07_rtl_timing.rst, f3f5481 |
| placed setup slack, slow, func | at least -0.42 ns at this stage | -0.088 ns (TNS -0.45 ns) | runs/07_rtl_timing.rst, f3f5481 |
| utilization at the floorplan | 56% | 56.2% | runs/00_trial_synthesis.rst, c769cb0 |
| core / die | square, core-limited | 1864 um / 2590 um | same run |
| setup slack, slow, func, after the tree | at least 0 | -0.54 ns | runs/05_route.rst |
| hold slack, fast, after the tree | at least 0 | +0.02 ns | runs/05_route.rst |
| clk_core insertion delay, slow | at most 3.5 ns | 3.50 ns (placement parasitics) | runs/05_route.rst |
| clk_core skew, slow, func | at most 0.6 ns | 2.21 ns | runs/05_route.rst |
| smp_clk capture clock, slow | at most 1.0 ns | 2.06 ns | runs/05_route.rst |
| hold buffers / cell area | under 8% | 1.32% | runs/05_route.rst |
| static IR drop per core rail | at most 3% | not measured | |
| DRC, LVS, antenna | clean | not run | |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, ImageMagick for the
layout pictures, the IHP SG13G2 kit ($PDK_ROOT) and the `signoff` command. `signoff` is
the project's sign-off: only SIGNOFF PASS from it counts as signed off.

## Tests and builds

The test command is `make ci`, which .ci/run calls after installing what it needs. It runs
the model's self-checks, `signoff run signoff/brx_chip.toml --only lock,design,bench`
(with coverage and mutants once their bars pass), the flow through global placement,
`signoff run --early` on the placed database and the floorplan check. It takes about
ten minutes on four threads.

Other targets: `make cases` regenerates the test cases from the model, `tb/run.sh` builds
and runs the bench outside sign-off, `make place`, `make cts`, `make route` and
`make final` run the flow (NUM_CORES sets the threads), `make gds-final` adds the seal
ring and fill, `make checks` runs the project's own checks, and `make signoff` runs the
whole sign-off.
