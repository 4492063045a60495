.. ======================================================================
.. 11_eco.rst : ECO stage on the routed block of run 10
.. ======================================================================

=============================================
Run 11: ECO stage on the routed block of run 10
=============================================

``make eco`` (``flow/eco.tcl``) read the final database of run 10 in the
flow variant ``eco``, made the edits of the specification's Section 8.7,
routed the touched nets, repaired their antennas and filled, and the
flow's own final report and GDS steps ran on the result. ``make signoff``
then ran the whole sign-off and the own checks on it.

First attempt
=============

The first ECO database (six edits) went through ``signoff run``, which
printed, among passes of slack (36 of 36) and electrical (19 of 19)::

    FAIL  clocks       11 of 13 items passed, 719 s
        fail slew/func/typ_1p20V_25C: 190.35 ps (at most 150),
             u_reg_port.u_adc_side.rx_enable$_DFFE_PN0P_/CLK; 1 of 13032 pins over
    FAIL  routing      5 of 10 items passed, 1161 s
        fail rules/Min_Area/Metal2: 18056 in .../routing/violations.txt
        note: no wire has a patch: extract_parasitics drops them, so write
              the database and the DEF before it

The ECO script had extracted parasitics for its own timing report before
it wrote the database, which dropped the router's min-area patches from
every wire. It now writes the database first. The second slew pin is on
the sister net of the first one mended (clknet_4_14), whose three far
loads lie 650 to 750 um east of the driver; run 10's sign-off had counted
"2 of 13032 pins over" and named only the worst. A seventh edit drives
those three from a buffer halfway. That run was stopped before its DRC.

ECO
===

RESULTS
