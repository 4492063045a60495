.. ======================================================================
.. 06_ci_placement_scan.rst : CI flow with scan, placed timing
.. ======================================================================

==========================================
Run 06: CI from a clean copy, with scan
==========================================

``.ci/run`` was run on a clean copy of the working tree as it stood at
08:30 (scan in the flow, the clear-arc setting out of the SDC), with an
empty HOME, and then ``make place-report`` on its placed database. The run
took 32 min 20 s while a second run shared the machine.

The following lines are from its output.

::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    OPEN  mutants      1 of 2 items passed, 276 s
    [INFO FLW-0949] 6 chains, 13030 flops, 2 lockup latches.
    FLOORPLAN CHECK PASSED
    FLOORPLAN CHECK FAILED: 3 misses        (the planted input, as intended)
    RESET PATHS PASSED
    RESET PATHS FAILED: 11 misses           (5 ns asked, as intended)
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed

The placed timing, at the slow corner with ideal clocks, 3% uncertainty,
5% derates and every flop a scan flop, is given below with run 03 (no
scan) for comparison.

=============================  ==============  ==============
Item                           Run 03          Run 06
=============================  ==============  ==============
Placed cells                   104,368         107,303
Cell area                      1.452 mm2       1.663 mm2
Setup WNS clk_core (ns)        +0.626          +0.416
Setup WNS clk_adc (ns)         +1.325          +1.343
Setup WNS clk_cfg (ns)         +6.249          +6.474
Hold WNS at fast, no tree      -0.334          -0.291
=============================  ==============  ==============

Scan costs clk_core 0.21 ns, as expected from the scan flop's longer setup.
The worst path is still llr_out's erasure count (+0.416 ns), then the LLR
buffer reads into llr_out and chan_est's quotient shift. The shortest
margin from a reset flop to an SRAM pin is 2.04 ns (u_llr_lo, B_MEN).
