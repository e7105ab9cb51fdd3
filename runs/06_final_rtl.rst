Flow from the session's last RTL
================================

This run rebuilt the chip from synthesis on the RTL of commit 17a8b1b, with the flow's
scripts as committed at that time (tree adjustment, single cuts on the upright SRAMs,
global routing allowed to finish with overflow). It was started with
``make final NUM_CORES=6 BRX_WORK=build/final``.

Stage times on 6 threads: synthesis 1:03, floorplan 0:51, global placement 5:33, resize
2:20, detailed placement 1:52, tree and repair 6:01, global routing 13:23 plus pin
access 3:04.

Floorplan and placement::

    Core 1849.44 x 1848.42 um, die 2575 um, utilization 0.5603

Placed timing, slow corner, func, ideal clocks and placement parasitics (a session of
our own on ``3_place.odb``, one corner loaded):

==========  ========  ===========  ===================================================
group       WNS (ns)  TNS (ns)     worst path
==========  ========  ===========  ===================================================
clk_core    -0.61     -8.26 (28)   ``u_nco_rot/i_sin_high[1]`` to ``u_eq_lms/fir_sample[1]``
sb_clk      -1.01     .            ``sb_data[9]``: ideal clocks leave out the forwarded clock's path
==========  ========  ===========  ===================================================

The clk_core figure misses the trial target of -0.42 ns by 0.19 ns. The sb_clk figure
is not the chip's: with ideal clocks the data carries the pad and tree delays and the
forwarded clock does not; after the tree the same port had +3.94 ns (run 05).

The recovery paths from the reset synchronizers met with 1.57 ns. Synthesis merged the
per-unit reset synchronizers of commit d48d327 into one, since their flops are equal, so
one synchronizer drives every unit's reset through a buffer chain. Keeping them apart
needs a keep attribute; it is left open.

After the tree the flow's two-corner session reported -1.55 ns setup and -2.05 ns hold
and inserted 2,050 hold buffers. As run 05 explains, the divided clock takes the slow
latency at the fast corner in that session, so part of this repair is for misses that a
one-corner session does not see.

Global routing ended with 7 overflows (1 on Metal4, 6 on Metal5)::

    Metal4          863644        250272           28.98%             0 /  1 /  1
    Metal5         1301801        110182            8.46%             1 /  0 /  6
    Total          3360151        831098           24.73%             1 /  1 /  7

Open: the placed setup miss above, the hold buffers added for the two-corner artefact,
the overflow, and everything after global routing.
