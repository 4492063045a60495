.. ======================================================================
.. design_review.rst : Review findings of the Newbridge-BBRX plan
.. ======================================================================

===========================================
Newbridge-BBRX design review, findings
===========================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second review later added four cases (C1 to C4). Each finding below holds
for the plan as it stood. The table gives the failing case, its severity,
the fix and the run or check that covers it. Run names are the testbench
runs of the verification plan (``verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset of one domain alone after an odd number of hand-overs flips
       its toggle, and the partner takes the flip as a transfer: a
       half-written buffer is transformed, a phantom register write lands,
       or a release arrives that was never sent.
     - high
     - Each domain's reset state is synchronized into its partners. A
       receiver leaving reset takes the request level as seen, and a sender
       drops a pending transfer while its partner is in reset
       (specification 7.1, units 6.2 and 6.11).
     - runs reset_adc, reset_core, reset_cfg at both toggle parities, with
       an access in the first cycle after release
   * - R2
     - With rst_core_n held alone, the register port acknowledges a
       bit-loading write that is lost, and the core's settings return to
       reset values while read-back shows the host's.
     - high
     - An access that needs a domain in reset waits until that domain is
       out of reset and has received every setting again (interface 5.1
       and 7).
     - runs reset_core and reset_adc (accesses during the reset, read-back
       after it)
   * - R3
     - A weight word of 2 WL + 8 bits overflows 32 bits at WL 13 and 14,
       and at WL 12 an LMS increment of a sixth of an LSB rounds away.
     - high
     - Every memory word format is fixed for WL 11 to 14. The weight is an
       11-bit mantissa pair with a shared exponent, and the update uses
       dithered rounding (units 6.5 and 6.9).
     - run tracking, and the bench built at WL 14 as well as at the chosen
       WL 11
   * - R4
     - Back-to-back frames: training writes and decision-directed writes
       need weight port A in the same cycles, and one write a cycle is
       lost.
     - medium
     - One arbiter on port A. Training wins, updates are suspended from
       the first training write until the bank swap, and each write
       carries its bank (unit 6.5).
     - run back_to_back
   * - R5
     - With clk_adc 100 ppm fast, a slip and a late synchronizer, symbols
       reach the core 141 cycles apart, not 144, and a write-back up to
       143 cycles after its read meets the next read.
     - medium
     - The minimum spacing of 141 cycles is derived (specification 3.2)
       and every stage is budgeted under it. A write-back lands 22 cycles
       after its read (unit 6.9).
     - runs slip_short and slip_long; the top-level assertion that no
       weight address is read and written in one cycle
   * - R6
     - The pilot correction reaches the rotator at bin 8 of the next
       symbol, so one symbol is rotated with two corrections.
     - medium
     - The update is held and loaded at the first bin of the next symbol.
       The pilots of data symbol n correct symbol n + 1 (units 6.6 and
       6.7).
     - assertions in equalizer (holding register changes only at a first
       bin) and pilot_track (28-cycle loop budget), on every run
   * - R7
     - The first macro rows did not fit a 3,400 um core and two macros
       overlapped.
     - high
     - Rows repacked with 40 um channels and a 445 um pin gap, positions
       derived from the core width by script (specification 8).
     - the CI floorplan check and the placed layout picture
   * - R8
     - The unit estimates did not add up to the planned size, and the
       area model left out scan, the clock tree and repair buffers.
     - medium
     - The first synthesis replaced the estimates. It gave far more cells
       than planned at every WL, so WL was set to 11 and the planned size
       corrected (specification 8.1).
     - first synthesis, recorded in runs/
   * - R9
     - The adc_capture offset was sized from the tree mean instead of the
       clk_adc pin, and one value in nanoseconds cannot hold at both
       corners.
     - medium
     - The group is bounded by its arrival after the pin, with a value at
       every corner (specification 7.3).
     - the offset check after routing at every corner, and adc input hold
       slack in sign-off
   * - R10
     - In shift mode the reset synchronizer's scan flops drive the domain
       reset and clear it in mid-shift.
     - medium
     - reset_sync bypasses to the reset port in test_mode (specification
       7.1).
     - scan shift simulation through all six chains
   * - C1
     - rst_core_n pulses for 4 ns while reg_port waits for a clk_core
       answer. The internal reset can fall between two clk_cfg edges, so
       reg_port never sees it and the access hangs.
     - high
     - Each domain holds a reset-occurred flag until every partner has
       acknowledged it, and no transfer starts before then (units 6.2 and
       6.11).
     - run reset_core (4 ns pulse during a pending access)
   * - C2
     - A symbol dropped on LLR-buffer overflow leaves the decoder a whole
       symbol of LLRs out of step for every later codeword.
     - high
     - Every symbol starts a new beat, and a dropped symbol is replaced in
       place by the same number of beats of zero LLRs (interface 3.1).
     - run overflow (erasure beats at the dropped symbol's place)
   * - C3
     - A reset of the sending domain alone drops its toggle while the
       receiver runs, and the toggle can resolve a cycle ahead of the
       partner's reset state, so a transfer is created.
     - medium
     - The synchronized request is delayed two flops more than the
       partner's reset state, and while that state shows reset the
       request level is taken as seen (unit 6.2).
     - run reset_adc with the toggle at 1; the smp_cdc assertion on a
       transfer while the partner is in reset
   * - C4
     - An asynchronous reset assertion moves the bit-loading table's
       address and enable pins inside their setup window and can corrupt
       the table, which no reset restores.
     - medium
     - reset_sync captures the port asynchronously and asserts the
       internal reset from a clocked flop, so the path through the
       cleared flops to the SRAM pins is timed (specification 7.1).
     - ``make reset-paths``, the setup check from each reset flop through
       the cleared flops to every SRAM pin (run 03); run reset_core with
       read-back of the whole profile

1.1 Found during implementation
-------------------------------

The crossing work found one more case, which is open. The table gives it
in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - rst_cfg_n is asserted in the clk_core cycle that captures a
       bit-loading write from reg_port. The held bus on the clk_cfg side
       has an asynchronous reset, so the core can capture a mix of old
       and cleared address and data bits and write a wrong entry, which
       no reset restores.
     - medium
     - The held bus (``access_write``, ``access_addr``, ``access_data``,
       ``access_op``, ``access_select``, ``access_clear`` and the
       channels' ``op``) is kept out of the clk_cfg reset, so a capture
       takes the whole transfer or, with the link already down, none
       (unit 6.11).
     - run reset_cfg_capture: 48 rst_cfg_n pulses across the clk_core
       capture of table writes, three of them on its edge, each entry old
       or new and no other entry changed. Zero-delay simulation cannot
       show a mix, and the run also passes on the port before the fix
       (verification plan, Section 4.5).
       The setting copies that travel on the same transfer are E14.

Implementation and closure found four more cases. The table gives them in
the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I2
     - The ECO stage timed the routed block in one session with both flow
       corners and parasitics extracted in that session, which never
       reach the timer. It read -0.228 ns of hold at
       ``u_weights.u_macro/A_ADDR[7]`` where sign-off reads +0.387 ns
       (slow) and +0.071 ns (fast), so it could miss a fix or make a
       wrong one.
     - medium
     - One timing session a corner, with sign-off's extraction read back
       through a SPEF file and the project's constraints (specification
       8.7).
     - run 12: the stage's figures equal sign-off's at every corner
   * - I3
     - The tree hook places the sram_read sinks from placement
       estimates, and routing moved them by up to 0.2 ns at the slow
       corner. Run 10 routed them 0.367 ns apart, and run 11 left one
       0.138 ns from its written value, so a rebuild could leave a sink
       outside 0.15 ns.
     - medium
     - The ECO stage measures every scheduled sink after routing at each
       corner and brings any that lies over 0.06 ns from its written
       value nearer (specification 7.3 and 8.7).
     - own clock report of runs 12 and 13
   * - I4
     - With clk_core slower than specified, symbols arrive faster than the
       core frees the sample buffers. The outcome at the ports was not
       specified, and a fault that never marks slot 0 as held passed
       every run.
     - low
     - The interface document states the outcome of a dropped symbol
       (interface, Section 2.1). A data symbol dropped ahead of another
       of its frame makes the equalizer's assertion fire, so the later
       symbols of that frame have no defined LLRs.
     - run overflow: three frames at 8% slow each drop their last symbol
       in slot 0 and slot 1. A drop followed by another data symbol of
       the frame is not run.
   * - I5
     - After a clk_cfg reset, the first access that needs clk_core or
       clk_adc could be acknowledged before the partner's acknowledgement
       of the reset came back, and no run would notice, since no bound
       was stated.
     - low
     - The interface document gives the bound, 23 clk_cfg edges after
       ``rst_cfg_n`` rises (interface, Section 7).
     - runs reset_cfg and reset_cfg_capture fail an earlier ``cfg_ack``

1.2 Found in the review of release 1.0 and during release 1.1
--------------------------------------------------------------

The review of release 1.0 found three cases (F1 to F3). The work on
release 1.1, the detector floor made as an ECO (``release_1_1.rst``), found
ten more (E1 to E10). The table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The Liberty models of release 1.0 give each output one
       clock-to-output arc, from the late arrival, and leave out the 5%
       derates, so a chip that reads them is optimistic in its hold check
       by up to 0.154 ns.
     - high
     - A late and an early model for each mode and corner, every value
       timed again with the derates, early arcs from early arrivals
       (integration notes, Sections 2.2 and 2.4).
     - ``make handoff-arcs`` compares both edges of every compared port
       with flat timing and fails where a model is the more optimistic;
       ``make test-handoff-arcs`` shows it failing on a planted early
       model. Run 13's database: all 48 edges pass, the release 1.0
       models fail all 48. The models of release 1.1, written from run
       15's database, pass all 48 (``make handoff-checks-floor``)
   * - F2
     - Run 13 was built across three commits, with one step by hand, so
       no single command at one commit gave its record.
     - medium
     - ``make signoff-floor`` builds release 1.0 to GDS, its closure ECO
       stage, the functional ECO and its rounds, signs off at the release
       bars (with ``RECORD=1`` the record first) and runs the own checks.
     - open: run 15 built release 1.0's closure stage and the whole
       functional ECO with no step by hand, but in two commands (27f983a,
       then 0c47b08 for the record run) in a clone whose release 1.0 flow
       stages were built at b8d0e8d, and it ended SIGNOFF FAIL on ``rtl``
       (``runs/15_release_1_1.rst``)
   * - F3
     - With clk_core slow, a dropped sample-buffer symbol followed by
       another data symbol of the same frame fires the equalizer's
       rotation-update assertion, so no run covers it, and whether the
       block recovers was not stated.
     - medium
     - Interface Section 2.1 states the outcome at the ports and that the
       next frame is received exactly. The assertion is limited to a
       symbol whose predecessor was the last symbol started, at least 138
       cycles earlier (unit 6.7); no synthesized logic changes.
     - run core_slow_recovery: frames 1 and 3 after two slow frames are
       exact
   * - E1
     - Synthesis of the patched RTL gives one unchanged register another
       cell suffix (``access_select[1]``, an enable found), so matching
       registers by full name fails.
     - low
     - Registers are matched by name without the suffix, and the
       equivalence check proves the result (``eco/floor_splice.tcl``).
     - sign-off ``equiv`` on the ECO's database
   * - E2
     - Six leaf nets of the new cones already drive eight loads, the
       fanout limit.
     - low
     - One load, a new cell's or a scan input where there is one, moves
       behind a new buffer (``release_1_1.rst``, Section 3.2).
     - sign-off ``electrical`` (fanout) on the ECO's database
   * - E3
     - The eight new flops of each clock join chains 0 and 3, which then
       hold eight flops more than the others.
     - low
     - Flops move between chain ends that meet until the chains differ by
       one flop at most (``release_1_1.rst``, Section 3.3).
     - own scan shift through all six chains, and ``crossings`` (no chain
       ends on a synchronizer's first stage)
   * - E4
     - The new cones' inputs and the held bus from the clk_cfg copy to the
       clk_adc copy span up to 2 mm, and a gate that both clocks' cones
       share pulled the clk_cfg copy halfway: its clock and reset leaves
       lay 620 to 740 um away (run 14, trial splice).
     - medium
     - Gates at their registers and a shared gate with its own clock's
       registers, new registers at their loads, and a repeater every
       350 um on each new load more than 200 um from its driver
       (``release_1_1.rst``, Section 3.2).
     - run 15: 107 repeaters in 31 chains, routed without violations;
       sign-off ``electrical`` 19 of 19 and ``slack`` 36 of 36 on the
       ECO's database, setup +0.408 ns as in release 1.0
   * - E5
     - The bench raised the first access after a clk_cfg reset after the
       second clk_cfg edge, while the internal reset ends at the third,
       so an access that needs no other domain was acknowledged one edge
       later than the bench allowed.
     - low
     - The bench follows the reg_port unit document, Section 6.11.3.
     - run floor (DETECT access in the first cycle after each reset)
   * - E6
     - Sign-off takes at most twelve bench runs, and release 1.1 adds two.
     - low
     - A run may hold several cases, separated by a reset of all three
       domains (back_to_back with profiles, slip_short with slip_long).
     - sign-off ``bench`` of the patched copy
   * - E7
     - Synthesis leaves buffering to the flow, so three nets of the new
       read-back cone drive 16, 16 and 14 loads against the fanout limit
       of 8 (run 14's trial: sign-off ``electrical`` failed fanout at
       every corner and mode).
     - medium
     - The splice splits such a net's loads evenly among sg13g2_buf_2
       buffers at their median (``release_1_1.rst``, Section 3.2).
     - run 15: three nets, six buffers; sign-off ``electrical`` 19 of 19
       (fanout at every corner and mode) on the ECO's database
   * - E8
     - The clk_adc copy takes the nearest clk_adc leaves with room, 66 to
       156 um from their drivers, and the clock slew at a sink of one of
       them reached 198.8 ps at the typical corner against 150 (run 14's
       trial, before closure rounds).
     - medium
     - A new flop more than 30 um from its leaf's buffer moves beside it
       (``release_1_1.rst``, Section 3.3), so that the closure rounds need
       not split a leaf, which would add a clock buffer that the
       ``[frozen]`` clock tree of ``signoff/bbrx_floor.toml`` does not
       except.
     - run 15: 12 of 16 new flops moved beside their leaves' buffers; no
       clock sink over the rounds' aim of 135 ps at any corner, so no leaf
       was split; sign-off ``clocks`` 13 of 13 and ``frozen`` 7 of 7
   * - E9
     - The record run of ``make signoff-floor`` ran release 1.0's list of
       checks, which has no ``frozen``, so the goals ``cells_moved`` and
       ``cells_added`` had no figure and the record ended with an error
       (run 15a).
     - low
     - The record run of release 1.1 adds ``frozen`` (``eco/floor.mk``,
       0c47b08).
     - run 15b: record run passes, goals 9 of 9
   * - E10
     - On the patched RTL the ``rtl`` check leaves ten registers that
       release 1.0's synthesis merged or recoded without a partner
       (``log_denominator5[6]`` of chan_est, ``product_low[1]`` to ``[9]``
       of pilot_track), and counts ``scale6``, which the first feeds, as
       different; on release 1.0's RTL the same netlist passes.
     - high
     - The ten registers are listed as retimed in
       ``signoff/bbrx_floor.toml`` (f8af2dc).
     - open: run 15 fails ``rtl`` 5 of 6; with the list, ``rtl`` alone
       passes 7 of 7 on run 15's database, with scale6[5:3] never changed
       in its random cycles and 153 points on random cycles (release 1.0:
       14); no whole sign-off has run with it

1.3 Found after release 1.1
---------------------------

Four faults of the RTL of releases 1.0 and 1.1 were found after release
1.1 was laid out (E11 to E14). The bit-true model mirrored the first two,
so the generated cases agreed with them. Each is mended in the RTL, the
model and the generator together, and a new layout run takes them
(specification, Section 8.1). The table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E11
     - The six detector term registers add a stage that the valid chain
       lacks, so the test carried with word ``q`` is that of the window
       closed by word ``q - 1``. Every training window starts two samples
       late, and after a gap in ``adc_valid`` the last word is tested only
       when the next one arrives.
     - high
     - The terms are formed without a register, and the word totals are
       the first register after the line, so the test of word ``q``
       stays at ``c + 7`` (unit 6.1.3).
     - every run with exact files, and run ``low_level`` (three frames at
       250 codes rms and 40 dB); all failed on the first timing word
       before the fix
   * - E12
     - A frame that follows another at once: while the earlier half of
       the window still holds the previous frame's data symbol, ``P``
       stalls on the ramp, six words pass without a move, and the
       training window starts up to 60 samples early (153 bits of one
       symbol wrong in the failing case).
     - high
     - The plateau search follows ``3D = 3E + 3F - 6P``, which falls with
       every word on the ramp, with the margin ``floor(E / 32)`` (unit
       6.1.4, with its figures for frames back to back).
     - run ``follow_on`` (six frames of one data symbol without a gap,
       35 dB), exact LLRs; it failed before the fix
   * - E13
     - A slip request from a frame cut by a clk_adc reset reaches clk_adc
       in the next frame with the same parity, and the assertion on
       requests more than eight symbols ahead stops the simulation,
       although interface Section 7 makes the reset legal.
     - low
     - Both slip-request assertions skip the first 432 cycles after a
       clk_adc reset, the latest that such a request can arrive (unit
       6.1.9). No synthesized logic changes.
     - run ``slip_reset`` (a clk_adc reset after data symbol 16 of a
       frame with a 100 ppm offset); it stopped on the assertion before
       the fix
   * - E14
     - rst_cfg_n clears the clk_cfg setting copies, which clk_core and
       clk_adc capture without a synchronizer, at an edge unrelated to the
       capture, so a capture can take a mix of written and reset bits and
       use it until the settings are sent again.
     - medium
     - The copies have no reset. The first SETTINGS after a clk_cfg reset
       loads them with the reset values as it launches, and read-back
       shows the reset values until then (unit 6.11).
     - sign-off ``crossings`` on the synthesized netlist: with the copies
       listed as data that may change at any time it failed (17 of 19)
       before the fix, and with them held by the channel it passes 19 of
       19 after. Zero-delay simulation cannot show a mix.

1.4 Found after release 1.2
---------------------------

Two faults were found in release 1.2's layout and bench, one in each.
Neither changes the RTL. The table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E15
     - In run 17's GDS, read with the SRAMs' own metal and gates, three
       address nets of the LLR buffers carry 255 to 269 of cumulative
       metal on Metal3 over gate area, against 200. The router's
       antenna check sees no macro wire beyond the pin, and the kit's
       deck takes a driver that only a higher metal joins as a diode.
     - high
     - A diode beside every SRAM input and every gate that an SRAM
       drives, added ahead of global routing, and by each ECO round
       where an edit has left a pin without one within 40 um
       (specification, Section 8.8).
     - ``sram-diodes`` and ``antenna-strict`` on the final block, each
       with its planted failure in CI
   * - E16
     - No case gives a bin a gain under 39, so the demapper's rule for
       a ``g K`` under 256 is never reached, and a demapper that drops
       the last bit of such a ``g K`` passes the bench.
     - medium
     - Profile 0 of run ``profiles`` puts bins 97 to 127 at bin gains 7
       to 13 (verification, Section 4.7).
     - run ``profiles``, exact LLRs; with the last bit dropped it fails
       at frame 0, data symbol 0, beat 81

2. Not a fault
==============

One reviewer read the cell ceiling of 64,000 as a limit on synthesis
beyond sign-off's ratio of 1.5. The ceiling is the planned-size setting,
and the synthesized netlist may hold 1.5 times it, so nothing changed.
One total of 0.97 mm2 of SRAM was wrong: the nine LEF outlines give
0.878 mm2.
