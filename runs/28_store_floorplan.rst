Floorplan of the backlog store, run 28
======================================

The backlog store of design review row B-3 adds two ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
SRAMs (784.48 x 626.70 um each) to the chip. Run 28 is the flow to global placement,
``make gpl NUM_CORES=4`` in a separate clone, on the RTL of commit 807f94b with the
floorplan of 8a53362, repeated for each placement tried, and then a trial of the tree
stage. CI ran the same flow on a fresh clone of a14f051 and passed.

Outline
-------

The outline frozen at run 09 (2,578 um die, 1,976,470 um2 of free core) would hold the
two SRAMs and their halos only at a utilization of 1.37. The settings file now derives
the outline again by the floorplan's rule from the netlist with the store:

=====================================  ===============================
Figure                                 Run 28
=====================================  ===============================
cells after scan replacement           1,170,925 um2
free core at 0.56                      2,090,938 um2
twelve macros with their halos         2,665,065 um2
core                                   2,180.64 x 2,181.06 um
die                                    2,907 um square (8,450,649 um2)
utilization, floorplan check           0.5613 (limit 0.565)
early sign-off                         constrained, sdc, exceptions pass
=====================================  ===============================

The die is 27% over the locked area goal, which stands in signoff/pending (row S-5).

Placement
---------

The store is written and read only by the scheduler in the centre, with its pins on one
784 um edge. Two placements were judged at global placement on the layout picture and
the RUDY congestion map. The first put the store's row in the gap above the two state
pairs, which was the more crowded gap. The second, kept, puts the row as high as the
north delay-line pair's pin edge allows, split around the corridor's axis like that pair,
pins facing south to the scheduler. The state pairs move down to just clear the south
pair's pin edge, the taps go to the south-east corner and ``u_eqd`` above them. The
floorplan script now stops (FLW-0906 to FLW-0908) on a plan in which a pin edge faces a
macro at less than the 100 um clearance.

Three placements were run (slow corner, ideal clocks; GRT is the flow's global route on
the placed database without a tree):

=============================  ===========  ===========  ===========  ===========
Figure                         A, low       B, pair      C, kept      run 26
=============================  ===========  ===========  ===========  ===========
WNS / TNS at 3_place (ns)      -2.94/-53.3  -2.47/-49.9  -2.38/-29.5  -0.006
global placement overflow      22.0%        22.1%        22.2%        12.7%
GRT overflow                   29           18,295       0            0
GRT wirelength (m)             8.81         11.23        8.51         6.41
=============================  ===========  ===========  ===========  ===========

B (the store as one pair beside ``u_eqd``) blocks the north pair from the centre. A's
overflow sat over the islands' strap columns under the store's pin edge, which raising
the store (C) cleared.

.. image:: 28_store_floorplan.png
   :width: 400

The map's hot spots lie beside the east state pair and the taps' corner, where the
datapath's units meet.

Clock tree trial
----------------

Two trials of the tree stage did not converge. Their latency padding rounds ended with
leaf means from 2.207 to 3.720 ns (first placement, 10 rounds) and from 2.823 to
3.732 ns (the placement kept, 12 rounds, starting from 1.991 to 4.366 ns), against the
3.15 ns target, the 3.5 ns insertion limit and the 0.6 ns skew limit. The trunk from the
``clk_core`` pad in the middle of the south side now runs about 330 um further to the
north corner leaves. The first trial then stopped in the tree stage's post script::

    Error: cts.tcl, 90 invalid command name "NULL"

The second trial went on past the tree stage, but its routing was not judged here. The
same stages then ran in the main checkout (``make cts NUM_CORES=8`` on commit d3701ee,
46 minutes from synthesis) and gave the same padding rounds, ending with the warning::

    [WARNING FLW-0974] Latency padding stopped at its cap of 12 rounds with the last round's changes untimed.

The tree stage's timing repair then left, on placement parasitics with both corners
loaded::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 1621 hold buffers.
    worst slack max -1.47
    worst slack min -0.01
    tns max -22.50

Its worst endpoint is ``u_uw_est/m1_i[15]``, the estimator's product input from the
delay-line reads, which now travel about 330 um further to the north and south pairs than
in run 26 (-0.01 ns after the tree there). The tree for the larger die, the estimator's
paths and the script error are open. The project's clock tree report on that database
(placement parasitics, slow corner) reads 4.376 ns of insertion and 1.543 ns of skew
against 3.5 and 0.6 ns. Global route after the tree did not reach zero overflow (lowest
7, then 23 to 65 in later passes, over the upper halves of both state pairs and under
``u_bs1``), and was stopped after 14 passes. Routing, the ECO and sign-off of this RTL have not
been judged.
