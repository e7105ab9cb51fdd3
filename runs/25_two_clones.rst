Two clean clones at different paths, run 25
============================================

A clean-checkout ``make signoff`` of 8893b80 on a second machine ended in SIGNOFF FAIL
(setup -0.073 ns at ``u_loops/issue_flags[3]``, clock tree report over its limits), and
its routed database already differed from run 24's before the ECO. This run looks for the
first stage whose output depends on where the checkout lies.

Two clones of the same commit were made with ``git clone``, one at
``/var/cache/gigha-brx/det_a/gigha`` and one at ``/var/cache/gigha-brx/det_b/x/y/brx``,
each with a plain ``build/`` folder, and the flow was run in both, stage by stage, on
4 threads: ``make synth``, ``make floorplan``, ``make place``, ``make cts`` and then the
flow's global routing target.

Cause
-----

In clones of 8893b80 the synthesized netlists differed in their 8,745 source attribute
lines, which carry the clone's path relative to the flow's folder::

    (* src = "../../../var/cache/gigha-brx/det_a/gigha/rtl/brx_chip.sv:2.8" *)
    (* src = "../../../var/cache/gigha-brx/det_b/x/y/brx/rtl/brx_chip.sv:2.8" *)

Without those lines the netlists were equal (md5 ``5a20f780``, the digest that the second
machine's rebuild gave), and so were the floorplans. The flow was stopped there.

Fix
---

Synthesis now runs with ``SYNTH_REPEATABLE_BUILD = 1``, which takes the source attributes
off the design before it is synthesized (commit 6ba4cef). 231 attribute lines remain, all
naming Yosys's own ``techmap.v`` in its installation. ``make check-netlist-paths``, now
part of ``make ci``, fails a netlist that names the checkout, a relative folder or an RTL
file, and its negative target fails it on one such attribute. The netlist without
attribute lines is unchanged (``5a20f780``).

Result
------

Clones of 6ba4cef, whose flow through global routing is that of the later commits of
this branch:

=================================================  ================================  ================================
Stage output                                       ``det_a/gigha``                   ``det_b/x/y/brx``
=================================================  ================================  ================================
``1_2_yosys.v``, whole                             528a5b46bceeb0e4a4e1b086c3a4d66d  528a5b46bceeb0e4a4e1b086c3a4d66d
``1_2_yosys.v`` without ``src`` lines              5a20f780b52fd479b05252c45528ae83  5a20f780b52fd479b05252c45528ae83
``write_def`` of ``2_floorplan.odb``, no ``#``     f6b8d9301633110e2e9137cbf4c0f392  f6b8d9301633110e2e9137cbf4c0f392
``2_floorplan.odb``                                28f196342e1e43556735ef82ddc63452  28f196342e1e43556735ef82ddc63452
``3_3_place_gp.odb``                               c31838edd19ff742ef68b135b0fca930  c31838edd19ff742ef68b135b0fca930
``3_4_place_resized.odb``                          fbbdca76978fe07ec2d49a431cd193b5  fbbdca76978fe07ec2d49a431cd193b5
``3_5_place_dp.odb``                               b7c3bce838330723fc3f015af520be1b  b7c3bce838330723fc3f015af520be1b
``4_1_cts.odb``                                    1c1e5c18bc27bd50a01ea1e38b940fe0  1c1e5c18bc27bd50a01ea1e38b940fe0
``5_1_grt.odb``                                    926b23f5f35d27698d0f0b371f951512  04cab3f709c62377cf6b3bb3406b2fe9
``write_def`` of ``5_1_grt.odb``, no ``#``         4b47928d9bf32b3ccf794e0f63ed41e0  4b47928d9bf32b3ccf794e0f63ed41e0
=================================================  ================================  ================================

The tree stage read ``worst slack max -0.01``, ``worst slack min 0.06`` and ``tns max
-0.01`` in both clones. ``write_def`` of each placed and routed stage, without comment
lines, gives the digests of the second machine's rebuild of 8893b80 on 8 threads::

    3_3_place_gp  27f16525816a47b25229d70834b2595f
    3_5_place_dp  c53029f179f4e47c9caeb75b027bc249
    4_1_cts       9298a5af197937c462ff4d2bb15a8177
    5_1_grt       4b47928d9bf32b3ccf794e0f63ed41e0

so that rebuild and these clones are the same chip through global routing, whatever the
path and thread count.

The global routing databases differ as files, but not as designs: their DEF, their
713,981 route guides and every line of their stage logs apart from times are the same.
Global routing was then run a second time in each clone, and each clone's second
database differed from its own first one (``4c53b6a5`` against ``926b23f5`` in
``det_a/gigha``, with file sizes of 80,062,825 to 80,062,969 bytes over the four runs),
while the DEF was again ``4b47928d``. So the difference does not come from the path. It
is data that the tool writes in a different order from run to run, which the stage's
pin access step on 4 threads is the likely source of, and no script of the project
touches it.

Not checked
-----------

- Whether that order changes detailed routing. The second machine's routed database
  differed from run 24's, and detailed routing reads the pin access data.
- Detailed routing, the ECO and sign-off were not run in these clones. The capture
  delay's bound and the wider slew check came later on this branch and wait for the next
  full run.
- ``make floorplan`` and ``make place`` started within five minutes of the clone
  synthesized again, because flow/stamp.sh dates results that still match their inputs
  five minutes back, before the clone's own files. The netlist came out the same, so
  only time was lost.
