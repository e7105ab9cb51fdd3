Runs
====

Each run that decided something has a record beside this table. WNS and TNS are setup,
and hold the worst hold slack, from the flow's own report after the tree's timing repair.
That session holds both corners, where the divided clock takes the slow corner's latency
at the fast corner too, so its hold figure is pessimistic (the records give the figures
timed one corner at a time where they were measured). Overflow is from the last global
routing round reached. Area is the standard-cell area without fillers after the tree.

=========================  ===============  ==========  ==========  ===========  ==========  =====  ============
Run                        Stage reached    WNS (ns)    TNS (ns)    Hold (ns)    Overflow    DRC    Area (um2)
=========================  ===============  ==========  ==========  ===========  ==========  =====  ============
00_trial_synthesis.rst     synthesis        .           .           .            .           .      985,368
01_trial_stock.rst         global route     -2.07       -12.35      -8.16        10          .      1,286,600
02_tree_first.rst          clock tree       -0.76       -31.16      0.08         .           .      1,612,268
03_islands_overflow.rst    global route     -1.36       -53.99      -1.63        1218        .      1,554,902
04_single_cuts.rst         global route     -0.65       -14.48      -1.16        40          .      1,551,511
05_route.rst               global route     -0.65       -9.89       -1.19        39          .      1,548,600
06_final_rtl.rst           global route     -0.61       -8.26       .            7           .      .
07_rtl_timing.rst          placement        -0.09       -0.45       .            .           .      .
08_first_route.rst         detailed route   -0.03       -0.03       0.08         0 (DRT)     0      .
09_second_route.rst        sign-off         -0.38       -1.78       0.08         0           0      .
10_closure_rtl.rst         clock tree       -0.01       -0.01       0.08         .           .      1,327,943
11_closure_grt.rst         global route     0.01        0.00        0.08         0           .      1,299,794
12_balanced_tree.rst       clock tree       -0.01       -0.01       0.07         .           .      1,322,202
13_release.rst             sign-off         -0.01       -0.01       0.07         0           0      1,322,202
14_falling_edge_tree.rst   detailed route   -0.01       -0.01       0.06         0           0      .
15_clean_run.rst           sign-off         -0.01       -0.01       0.06         0           0      .
16_wire_estimate.rst       detailed route   -0.01       -0.01       0.06         0           0      .
17_clock_eco.rst           clock ECO round  .           .           .            0           0      .
18_eco_stop.rst            ECO round 2      -0.01       -0.01       0.06         0           0      .
19_eco_clock.rst           sign-off         -0.01       -0.01       0.06         0           0      .
20_eco_tests.rst           ECO rounds       .           .           .            0           0      .
21_clean_eco.rst           sign-off         -0.01       -0.01       0.06         0           0      .
22_clean_margin.rst        sign-off         -0.01       -0.01       0.06         0           0      .
23_skew_repair.rst         sign-off         -0.01       -0.01       0.06         0           0      .
24_clean_run.rst           sign-off         -0.01       -0.01       0.06         0           0      .
25_two_clones.rst          global route     -0.01       -0.01       0.06         0           .      .
26_two_clean_runs.rst      sign-off         -0.00       -0.00       0.05         0           0      .
28_store_floorplan.rst     clock tree       -1.47       -22.50      -0.01        .           .      .
29_store_north.rst         detailed route   -0.08       -0.32       -0.02        0           0      .
32_router_abstracts.rst    global route     -0.08       -0.32       -0.02        0           .      .
33_two_clean_runs.rst      ECO round 2      -0.06       -0.20       0.08         0           0      .
=========================  ===============  ==========  ==========  ===========  ==========  =====  ============
