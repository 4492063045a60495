.. ======================================================================
.. runs.rst : Table of flow runs of Newbridge-BBRX
.. ======================================================================

======================
Newbridge-BBRX runs
======================

Each row is one run of the flow. WNS and TNS are setup slack of clk_core
at the slow corner, hold is the worst hold slack at the fast corner, all
in ns. Runs 08 to 11 and 13 give sign-off's figures with extracted parasitics,
and run 12 those of the ECO stage's own timing, which equal sign-off's;
run 08's hold is its worst over corners (slow). Run 14 gives sign-off's
figures on a trial splice of release 1.1 on the flow's final database of
release 1.0, before any closure round. Overflow is global-route overflow and DRC the router's violation
count. Area is the standard-cell area after the last stage, without
macros. A dash means the run did not reach the stage that gives the
figure. The records beside this table describe each run.

=====  ==========  =========  =========  ======  =======  ========  =====  ==========  ===================
Run    Commit      Stage      WNS        TNS     Hold     Overflow  DRC    Area (mm2)  Note
=====  ==========  =========  =========  ======  =======  ========  =====  ==========  ===================
01     9bba451     synthesis  -          -       -        -         -      1.273       WL 11 and 12 counts
02     snapshot    placement  +0.567     0.0     -0.335   0         -      1.455       ideal clocks, WL 12
03     10c725d     placement  +0.626     0.0     -0.334   0         -      1.452       ideal clocks, WL 11
04     76a0605     final      +0.591     0.0     -0.287   0         0      1.598       trial, no scan
05     76a0605     tree       -0.070     -0.16   -0.539   0         -      1.792       scan, first tree
06     tree 08:30  placement  +0.416     0.0     -0.291   -         -      1.663       CI with scan
07     5974807     tree       +0.520     0.0     -0.361   -         -      1.795       trunk trial B, no repair
08     23c197d     final      +0.281     0.0     -0.024   0         0      1.803       scan routed, sign-off trial
09     03e2718     final      +0.481     0.0     +0.009   0         0      1.804       clean rebuild, sign-off
10     33faecd     final      +0.408     0.0     -0.005   0         0      1.808       clean make signoff
11     f16a557     ECO        +0.408     0.0     +0.021   -         0      1.808       SIGNOFF OPEN
12     7cbc52c     ECO        +0.408     0.0     +0.052   -         0      -           ECO rounds, trial
13     5f30e3f     ECO        +0.408     0.0     +0.053   -         0      1.808       SIGNOFF PASS, release
14     349a2d3     splice     +0.408     0.0     -0.005   -         0      -           1.1 trial, before rounds
15     0c47b08     ECO        +0.408     0.0     +0.052   -         0      1.812       1.1, SIGNOFF FAIL rtl
17     0ed91eb     ECO        +0.395     0.0     +0.052   -         0      1.808       1.2, SIGNOFF PASS
18     6f8a58c     ECO        +0.352     0.0     +0.047   -         0      1.819       1.2, diodes, PASS
19     3ccac3c     ECO        +0.351     0.0     +0.045   -         0      1.819       1.2, one make, PASS
=====  ==========  =========  =========  ======  =======  ========  =====  ==========  ===================
