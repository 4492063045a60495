.. ======================================================================
.. 08_route_scan.rst : Routed block with scan and the sign-off trial
.. ======================================================================

==============================================
Run 08: routed block with scan, sign-off trial
==============================================

The flow of commit 23c197d (scan, the clock trunk of run 07, the
capacitance margin of design repair) ran from synthesis to GDS with
``make final`` on 8 threads in 88 minutes, while other runs shared the
machine. Global routing had no overflow at 17% usage, design repair after
it fixed 65 setup and 47 hold endpoints, and detailed routing ended with
no violation after 21.5 minutes. Three rounds of antenna repair followed.

::

    Total          2748010        466423           16.97%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 39 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

``signoff run signoff/bbrx.toml`` was then run on it (6 jobs, out folder
``build/signoff-main``) with the constraints of commit af0646c. The
following checks passed: lock, design, bench, size, structure, coverage,
placement, equiv, crossings, antenna, grid, parasitics, corners,
constrained, clocks, exceptions, sdc, gatesim, macros, ir (at the 571 feed
points of each rail) and lvs. The four-state check of the final netlist
passed as well. The misses and their causes follow.

::

    fail fanout/func/slow_1p08V_125C: 9 pins over; worst clkbuf_0_clk_cfg/X 32 (at most 8),
         clkbuf_2_0_0_u_clk_core_trunk_l3_2_1_clock/X 17 (at most 8)
    fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[0], ...
    fail hold/func/slow_1p08V_125C: -0.023593 ns (at least 0),
         u_llr_out.buf_wdata[2]$_DFF_PN0_/Q to u_llr_lo.u_macro/A_DIN[2]
    fail output_hold/shift/slow_1p08V_125C: -0.50865 ns (at least 0),
         u_reg_port.access_data[7]$_DFFE_PP_/Q to scan_out[3]
    fail registers: 1503 of 12232 registers' next states differ from the RTL

The tree builder's upper levels drove up to 32 buffers from one pin, so
every clock net over the kit's fanout of eight is now split behind new
buffers in groups of seven before the branches are balanced. The scan
ports met the first flop and the scan-out gate directly, because the
placer buffers ports before the chains exist, so the stitching script
now adds a buffer at each scan pin. Hold repair had kept 0.05 ns, and
sign-off's extraction left three to five SRAM data pins 10 to 24 ps short,
so the margin is now 0.1 ns. Chain 3 ended in the clk_cfg domain, whose
tree arrives 1.4 ns before the shift clock's mean, so every chain now
starts in the clk_adc or clk_cfg run and ends on clk_core flops. The
shift mode had timed the functional paths into the scan flops' D pins,
which the Liberty leaves unconditioned by SCE. Those checks are disabled
in the shift constraints.

The rtl check found 1,477 registers of the final netlist with no partner
in the RTL and 37 SRAM inputs that differ in its random runs, among them
the sign bits 12 to 14 and 29 to 31 of the sample-buffer write data. These
are bits that synthesis merged into one register, whose copies in the
RTL start from different random states. gatesim and equiv pass. The miss
stays open (signoff/pending). The mutant check was at 25 of 30, as in the
bench runs.

The DRC decks ran flat for over 2 h 40 min on this layout. Seven of their
nine parts (front, back, wells and four of the six extra decks) had
finished by the end of the session, each with no marker in its report.
The parts extra0 and extra4 had not finished, so DRC stays unjudged.
