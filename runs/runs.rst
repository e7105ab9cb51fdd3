Runs
====

Each run that decided something has a record beside this table. Times are on 6 to 8
threads. WNS and TNS are setup at the slow corner, hold is the worst hold slack at the
fast corner, both from the flow's own reports at the stage reached. Area is the
standard-cell area without fillers.

=======================  ===============  ==========  ==========  ===========  ==========  =====  ============
Run                      Stage reached    WNS (ns)    TNS (ns)    Hold (ns)    Overflow    DRC    Area (um2)
=======================  ===============  ==========  ==========  ===========  ==========  =====  ============
01_trial_stock.rst       global route     -2.07       -12.35      -8.16        10          .      1,286,600
02_tree_first.rst        clock tree       -0.76       -31.16      0.08         .           .      1,612,268
03_islands_overflow.rst  global route     -1.36       -53.99      -1.63        1218        .      1,554,902
04_single_cuts.rst       global route     -0.65       -14.48      -1.16        40          .      1,551,511
=======================  ===============  ==========  ==========  ===========  ==========  =====  ============
