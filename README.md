# Gigha-BRX

Gigha-BRX is a 32-carrier TDMA burst demodulator for the handset return link of a
geostationary mobile-satellite payload. A channelizer feeds it 8-bit complex samples at
two per symbol, interleaved by carrier. For each pi/4-QPSK burst the chip finds the
32-symbol unique word, estimates frequency, phase and timing, then derotates, resamples,
equalizes and tracks the burst, and sends two 4-bit LLRs per symbol out of the east port.
It is one flat IHP SG13G2 die at 120 MHz with ten SRAMs and a 51-pad ring.

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst and the notes for chip
integration are doc/integration.rst.

## Status

This tree holds the trial netlist: specification, reference model, full RTL, testbench,
constraints and the flow through detailed placement. Routing, GDS and sign-off are not
done yet, so nothing here is signed off.

## Targets and results

No run has produced layout figures yet. The table is filled from runs/runs.rst as runs
land.

| target | specification | measured | run |
|---|---|---|---|
| throughput (bench_msym_per_s) | 20.0 at L=2 | not yet recorded | |
| core clock at slow corner | 8.333 ns | not yet measured | |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, the IHP SG13G2 kit
($PDK_ROOT) and the `signoff` command, which is the project's sign-off: only SIGNOFF PASS
from it counts as signed off.

## Tests

The test command is `make ci` (what .ci/run calls). It runs the model's self-checks,
`signoff run signoff/brx_chip.toml --only lock,design,bench`, the flow through global
placement, `signoff run --early` on the placed database and the floorplan check.
