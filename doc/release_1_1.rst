.. ======================================================================
.. release_1_1.rst : Release 1.1, programmable detector floor
.. ======================================================================

==============================================================
Newbridge-BBRX release 1.1, programmable detector floor (ECO)
==============================================================

1. Change
=========

Release 1.1 makes the detector's silence floor a register field. In
release 1.0 a window can hit only when its energy ``L`` reaches 64
(specification, Section 6.1.3). In the product's optical front end,
mains-driven and PWM-dimmed lamps leave a slow residue after DC removal.
Such a residue is almost equal in the two halves of the detector window,
so in silence it passes the ratio test at any THRESHOLD, and its level can
lie well above 64. The receiver then detects frames in silence.

The change is made as an ECO on the signed-off release 1.0 database. The
sources of release 1.0 (``rtl/``, ``tb/``, ``model/``, ``tests/``,
``constraints/`` and the flow scripts) stay as they are, so that
``make signoff`` still rebuilds and signs off release 1.0. The RTL, model
and bench changes are the patch ``eco/floor.patch``, which
``make floor-src`` applies to a copy under ``build/floor/src``.

2. Register field
=================

DETECT (word address 0x002, clk_adc domain) gets the field FLOOR in bits
``[15:8]``. The table gives the field.

===========  ===================================================================
Item         Value
===========  ===================================================================
Bits         DETECT ``[15:8]``, read and write
Reset        0x00, so DETECT still resets to 0x0060
Meaning      a window hits only with ``L >= 64 + 128 FLOOR``
Range        floor of 64 (FLOOR 0) to 32,704 (FLOOR 255) in steps of 128
Taken        like THRESHOLD (interface, Section 5.4)
===========  ===================================================================

``L`` lies between 0 and 28,800 (specification, Section 6.1.3), so the
range covers it, and FLOOR 0xE1 or more ends all detection. FLOOR 0 gives
exactly the floor of release 1.0, so at reset settings every run of the
release 1.0 bench gives the same LLRs, beats and register reads. The
detector compares the register ``max(4E, 3F)``, which holds ``4L``, with
``512 FLOOR + 256``. Both low bytes of that bound are zero, so the test is
a 9-bit comparison of the register's upper bits with ``{FLOOR, 1}``.

A DETECT write waits for clk_adc and is acknowledged once the clk_adc copy
holds it, and the detector uses the new floor from the test of the next
word. Only the search for a frame uses the test, so a write during a frame
or during its peak search leaves that frame unchanged, and the next search
uses the new value. A reset of clk_adc alone clears the clk_adc copy to 0
until reg_port has sent the settings again (interface, Section 7), as for
THRESHOLD.

3. The ECO
==========

3.1 Registers
-------------

The patch adds 16 flops and changes the next state of 9. The patched RTL
is synthesized with the script of release 1.0 (``make floor-synth``), and
the fan-in cones of these registers, back to register outputs, macro
outputs and ports, are copied from that netlist into the database
(``eco/floor_cones.py``, ``eco/floor_splice.tcl``). Register names match
between the two netlists, and gate and net names do not, so the cones are
copied whole. The gates of the old cones that then drive nothing are
removed.

=========================================  =======  ============================
Register                                   Flops    Change
=========================================  =======  ============================
``u_reg_port.floor_level``                 8, new   clk_cfg copy of FLOOR
``u_reg_port.u_adc_side.floor_level``      8, new   clk_adc copy of FLOOR
``u_adc_front.u_detector.scale_loud``      1        floor test against FLOOR
``u_reg_port.access_result[15:8]``         8        DETECT read-back of FLOOR
=========================================  =======  ============================

3.2 Estimate and placement
--------------------------

The estimate counts the cones as the patched synthesis maps them.

=============================  ==============================================
Item                           Estimate
=============================  ==============================================
Flops added                    16 scan flops
Gates added                    about 220, most of them the read-back
                               multiplexer of ``access_result[15:8]``, which
                               is copied whole with the other registers'
                               read-back
Buffers added                  up to 16, for nets that the new loads would
                               take past the fanout limit of 8, and for nets
                               of the new cones that drive more than eight
                               loads (synthesis leaves their buffering to
                               the flow)
Repeaters added                up to 120, a sg13g2_buf_4 every 350 um on
                               each new load more than 200 um from its
                               driver
Cells added, in total          at most 370 before the closure rounds, and at
                               most 400 with their hold and slew cells
Gates removed                  about 60, the old cones' logic
=============================  ==============================================

Every new cell starts at the median of the cells that it connects to in its
own clock domain. A gate then moves to the median of the registers that it
feeds, so that each cone sits at its register, and a new register to the
median of the gates of its own clock that it drives outside its own cone.
The clk_cfg copy, its write logic and the read-back logic so land beside
``access_result`` in reg_port under the pin gap; the clk_adc copy, its
capture logic and the comparison land beside ``scale_loud`` in the detector
at the west end of the central band. A neighbour on another clock (the held
bus from clk_cfg) does not pull a cell, and a gate that serves cones of
both clocks, such as an inverter of the clk_cfg copy that the read-back and
the clk_adc capture share, stays with the registers of its own clock. The
detailed placer then moves each new cell to the nearest free sites while
every other cell is locked.

The long wires of the ECO are then the inputs of the cones from their
leaves, and the held bus from the clk_cfg copy to the clk_adc copy. A new
load more than 200 um from its net's driver is reached through a chain of
sg13g2_buf_4 repeaters: the first beside the driver, so that the release
1.0 net gains only a short stub, then one every 350 um towards the load.
Loads of one net within 200 um of each other share a chain, at most eight
a chain. Clock and reset pins take the nearest leaf and get no repeater,
and neither does a scan link that a new flop cuts, since the flop only
takes over the link's wire: its new load counts as far only 200 um past
the link's old reach. A net of the new cones with more than eight loads
has its loads, in order along the core, split evenly among sg13g2_buf_2
buffers at the median of their loads.

3.3 Clocks, resets and scan
---------------------------

Each new flop takes the nearest leaf of its own tree, among the leaves of
the flops that share its clock in the netlist, that has fewer than eight
sinks. A flop more than 30 um from that leaf's buffer then moves beside
it, so that the leaf's wire and its slew at every sink grow little, and
its data wires take the distance instead. It takes its reset and scan
enable in the same way from its new place. No clock buffer is added. The clk_cfg flops go into the clk_cfg run of their chain and the
clk_adc flops into the clk_adc run, between the two consecutive flops whose
link the detour lengthens least, so no lockup latch is added. Both runs lie
in chains 3 and 0, which then hold eight flops more than the others. A
link between distant flops runs through hop buffers, so the detour is
measured from the cell that drives the later flop's scan input. The
chains are balanced again by moving flops between chain ends that meet:
scan_stitch.tcl cuts the clk_core flops west to east, so the tail of
chain 0 meets the head of chain 1, the tail of chain 1 the head of
chain 2, the tails of chains 2 and 3, the head of the clk_core run of
chain 3 the tail of chain 4, and the head of chain 4 the tail of chain 5.
A move reconnects three scan inputs whatever the number of flops moved.

3.4 Routing and closure
-----------------------

The nets whose pins changed are routed again incrementally, their antennas
repaired, and the core filled. The closure rounds of release 1.0
(specification, Section 8.7) then run on the result, numbered 4 to 6 so
that the names of release 1.0's round cells stay unique
(``eco/floor_rounds.sh``), followed by the flow's final report and GDS.

``eco/floor_rounds.sh`` repeats the round loop of ``flow/eco.sh``, and the
routing steps at the end of ``eco/floor_splice.tcl`` repeat those of
``flow/eco.tcl``. Release 1.0's flow scripts stay unchanged, since any
change to them would rebuild release 1.0's closure stage, so the copies
are kept in step by hand.

4. Targets
==========

The ECO's own targets are listed in the table, together with those of the
requirements, which hold as for release 1.0. ``signoff/bbrx_floor.toml``
holds the ECO's sign-off configuration. It includes the locked limits of
release 1.0 unchanged and adds a ``[frozen]`` table against the release 1.0
database, whose exceptions name only what the patch must change.

=====================================  ==========================================
Target                                 Value
=====================================  ==========================================
Cells of release 1.0 moved             none (goal ``cells_moved`` at most 0)
Cells added                            at most 400 (goal ``cells_added``)
Cells removed                          stated in the run record, each named in
                                       the ``[frozen]`` exceptions
Nets rerouted                          stated in the run record
Ports, pins, pin order, outline        unchanged (``[frozen]``)
Clock tree                             unchanged but for the new sinks
Setup and hold, both modes             as release 1.0, the locked limits
Scheduled offsets                      within 0.15 ns of the written values
Hold buffers                           under 8% of the standard-cell area
Insertion delay and skew               clk_core 2.7 ns and 0.6 ns, clk_adc 2.7 ns
                                       and 0.5 ns
Static IR drop                         2.5% a rail
Mutants                                the bars of release 1.0 on the patched
                                       design
=====================================  ==========================================

5. Verification
===============

The bench of release 1.1 is the release 1.0 bench with the patch. Sign-off
allows twelve runs, so a run may now hold several cases (``+test=a,b``),
separated by a reset of all three domains. The cases back_to_back and
profiles share one run, and so do slip_short and slip_long. Their case
files and checks are those of release 1.0. The run ``registers`` reads
back DETECT with FLOOR written, so its expected read-back changes
(0xFFA5 after the all-ones pattern). The bench takes the folder of its
cases from ``+cases``, since the patched copy lies under ``build/``. The
patch carries the case files that the patched generator
(``model/gen_cases.py``) writes, and the generator reproduces every
release 1.0 case byte for byte. The table lists the new runs.

==================  ==========================================================
Run                 Checks
==================  ==========================================================
floor               A slow residue (a 200-code, 2,048-sample sine) on silence
                    gives ``L`` up to 512. With FLOOR 0 it alone is detected,
                    with FLOOR 8 (``L >= 1,088``) nothing is detected over
                    4,400 cycles, and real frames on the residue are received
                    with exact LLRs. DETECT writes during a frame leave that
                    frame exact and change the next search. Bursts that repeat
                    every 128 samples put ``L`` at 56, 64, 1,080 and 1,088,
                    either side of the floor at FLOOR 0 and 8. A DETECT read
                    or write comes in the first clk_cfg cycle after each reset
                    ends, and read-back and detection show the value in use.
core_slow_recovery  Four frames of four data symbols, with clk_core 8% slow
                    (8.9996 ns) in frames 0 and 2. Each slow frame loses data
                    symbol 1 at the sample buffers and then delivers two more
                    data symbols. The run checks the outcome of interface
                    Section 2.1 (beats of the kept symbols, SAMPLE_OVERFLOW,
                    DROPS, FRAMES) and that frames 1 and 3 are exact.
==================  ==========================================================

In core_slow_recovery the equalizer's check that data symbol ``m`` uses the
rotation update of symbol ``m - 1`` fired in both slow frames, once because
symbol 1 never reached the core and once because symbol 3 came 133 cycles
after symbol 2, under the 138 that pilot_track needs. Interface Section 2.1
leaves the rotation undefined in both cases, and the block recovers. The
patch ``eco/rotation_check.patch`` therefore limits that assertion to a
symbol whose predecessor ``m - 1`` was the last symbol started, at least 138
cycles earlier. It changes no synthesized logic (the equivalence check
proves the netlist against the patched synthesis).

The bench fix of the patch concerns the first access after a clk_cfg
reset. The bench raised it after the second clk_cfg edge following
``rst_cfg_n``, while the internal reset ends at the third (reg_port unit
document, Section 6.11.3). An access that needs no other domain is then
acknowledged one edge later than the bench allowed. No release 1.0 run made
such an access.

6. Build and sign-off
=====================

``make signoff-floor`` builds release 1.0 to GDS with its closure ECO
stage, the patched copy, its synthesis, the functional ECO and its closure
rounds, and then runs sign-off at the release bars (with ``RECORD=1`` the
record first, in a run of its own) and the own checks on the ECO's
database: scan shift through all six chains, the four-state simulation,
the clock report at three corners and the reset paths. ``make
handoff-floor`` and ``make handoff-checks-floor`` write and check the
hand-off views of release 1.1 in ``build/handoff-floor``.
