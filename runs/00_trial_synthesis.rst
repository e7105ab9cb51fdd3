Trial synthesis and the lane count
==================================

The first synthesis of the whole chip at full size set the lane count. The flow's
hierarchical synthesis (``make synth-units``, commit c769cb0, buffers and pads left out
of the count) gave:

=========  ========  ======  ==========  ==========
Unit       Cells     Flops   Area (um2)  Plan cells
=========  ========  ======  ==========  ==========
sched      20,966    3,520   322,910     1,500
uw_est      9,919      731   117,505     4,500
eq_lms      8,446      462   101,163     6,500
farrow      7,716      370    87,065     4,000
spi_regs    3,153    1,152    75,495     2,400
loops       4,850      707    73,635     2,500
dly_line    2,849      661    51,232     1,800
nco_rot     4,836       93    48,824     3,500
uw_det      3,408      286    43,787     2,500
smp_rx      2,444      467    39,296     1,200
demap       1,201       73    13,726       400
sb_tx         556      121     9,564       700
total      70,366    8,652   985,368    32,000
=========  ========  ======  ==========  ==========

After scan replacement the floorplan measured 1,136,302 um2 of standard cells, which
sized the core at 1864.32 x 1863.54 um and the die at 2590 um for 56% utilization (same
run).

Lane count
----------

We synthesized the equalizer alone with both lane counts (Yosys ``synth``,
``dfflibmap`` and ``abc`` on the slow library, eq_lms at commit 1f26be0):

======  ======  ==========
LANES   Cells   Area (um2)
======  ======  ==========
1       5,349   72,337
2       7,545   96,750
======  ======  ==========

One lane saves 2,196 cells, about 3% of the chip, and halves the throughput to
10 Msym/s. Neither count comes near the planned 33,000 cells, so we keep LANES = 2 and
the 20 Msym/s of the plan. The size comes from the scheduler's symbol queue (16 entries of
98 bits, five samples each since the look-ahead fix of the second review) and its
per-carrier burst state, and from the estimator's four multipliers and CORDIC.

Not done: no attempt to shrink the scheduler by restructuring; it stays an open item.
