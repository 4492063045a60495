.. ======================================================================
.. smp_cdc.rst : Section 6.2, clk_adc and clk_core crossings
.. ======================================================================

6.2 smp_cdc
-----------

smp_cdc holds every crossing between clk_adc and clk_core. It hands each
finished symbol from adc_front to fft128, returns the slots that fft128
has read, carries slip requests from pilot_track to adc_front, and keeps
each domain informed of the other's resets. The sample buffers themselves
are written on clk_adc and read on clk_core, and their ownership is
passed by the hand-over and the held levels below.

6.2.1 Crossings
~~~~~~~~~~~~~~~

Only three schemes are used: ``sync_2ff`` synchronizers, toggle handshakes
that qualify a held bus, and the sample buffers with this slot hand-over.
``toggle_sync`` is a ``sync_2ff`` followed by two flops. The table lists
every crossing. Each path is bounded by ``set_max_delay`` of one period of
the destination clock with the clock latency ignored, and has no hold
check. A held bus is sampled no earlier than three destination cycles
after its toggle, so one period leaves two periods of margin.

=================================  ====  ======  ======  ====================
Signal                             Bits  From    To      Scheme
=================================  ====  ======  ======  ====================
``u_adc_partner.own_flag``         1     adc     core    sync_2ff
``u_core_partner.own_ack``         1     core    adc     sync_2ff
``u_core_partner.own_flag``        1     core    adc     sync_2ff
``u_adc_partner.own_ack``          1     adc     core    sync_2ff
``hand_req``                       1     adc     core    toggle_sync
``hand_slot``, ``hand_tag``        11    adc     core    held bus, hand_req
``core_hand_seen``                 1     core    adc     toggle_sync
``core_held``                      2     core    adc     sync_2ff each
``slip_req``                       1     core    adc     toggle_sync
``slip_dir``, ``slip_target``,     10    core    adc     held bus, slip_req
``slip_frame``
``adc_slip_seen``                  1     adc     core    toggle_sync
``u_smp_buf0``, ``u_smp_buf1``     32    adc     core    sample buffers
=================================  ====  ======  ======  ====================

6.2.2 Symbol hand-over
~~~~~~~~~~~~~~~~~~~~~~

On ``adc_sym_done`` the clk_adc side stores slot and tag in the held bus,
which has no reset, and toggles ``hand_req``. The clk_core side compares
the synchronized request with its seen level and, on a difference, pulses
``core_sym_start`` for one cycle with ``core_sym_slot`` and
``core_sym_tag`` taken from the held bus. These stay until the next start.
In the same cycle it marks the slot as held and copies the request into
the seen level, which returns as the acknowledgement. A hand-over is open
on the clk_adc side from the toggle until the acknowledgement returns.

6.2.3 Slot release and free slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_held[s]`` is set when slot ``s`` is handed over and cleared by
``core_release`` with ``core_release_slot = s``. Each bit is synchronized
into clk_adc, with reset value 1 there. A slot is free on the clk_adc side
when its synchronized held bit is 0 and no open hand-over names it. The
acknowledgement runs two stages behind the held bits, so a slot that the
core has taken shows held before its hand-over closes, and it never
appears free in between. While the core is seen in reset, both slots are
free, except while the clk_adc side's own reset flag is up. The slots then
follow the held bits, which read 1 until they are synchronized.

The table gives the turnaround of a slot from the ``adc_sym_done`` cycle
``d`` of its symbol. clk_core edges are counted from the first one after
``hand_req`` toggles, which comes up to one clk_core period after it, and
fft128 reads immediately (Section 6.3).

==========================================  ==========================
Event                                       Edge
==========================================  ==========================
``hand_req`` toggled                        clk_adc edge ending ``d``
``core_sym_start``, ``core_held`` set       clk_core edge 5
first read of the slot                      clk_core edge 6
``core_release``                            clk_core edge 134
``core_held`` cleared                       clk_core edge 135
``adc_slot_free``                           second clk_adc edge after
==========================================  ==========================

With ``r`` the clk_core period over the clk_adc period, the slot is
therefore free again from a clk_adc cycle between ``d + 2 + 134 r`` and
``d + 3 + 135 r``. With ``d`` four cycles after the symbol's last word on
the pins, this is the release time of the interface document, Section 2.1,
and a slot is never free while fft128 reads it.

6.2.4 Slip requests
~~~~~~~~~~~~~~~~~~~

``core_slip_req`` stores direction, target and frame parity in a held bus
and toggles ``slip_req``. The clk_adc side pulses ``adc_slip_valid`` for
one cycle with ``adc_slip_dir``, ``adc_slip_target`` and
``adc_slip_frame`` on the difference and returns its seen level. A
request made while the previous one is open is dropped. smp_cdc does not
look at the frame parity, which adc_front checks (Section 6.1.6).

6.2.5 Reset partnership
~~~~~~~~~~~~~~~~~~~~~~~

Each side has a ``reset_partner``. Its own flag is set by every reset of
its domain, however short, and is cleared only when the partner's
synchronized copy of it has come back as an acknowledgement. A side
treats the link as down while its own flag is set, while its
acknowledgement is still high, or while the partner's flag shows.

While the link is down a receiver copies the synchronized request into its
seen level every cycle, so a level that changed because the sender was
reset counts as already seen, and a receiver leaving reset takes the
request level as seen. A sender starts no transfer while the link is down.
The request reaches the receiver two flops after the partner's flag, so a
toggle cleared by a reset always arrives inside the down period, even when
the two synchronizers resolve a cycle apart. The down period lasts at
least four synchronizer stages of the receiver's own clock, which covers
the four stages of the request path after the receiver's own reset.

The table gives the outcome of each reset.

=====================  ========================================================
Case                   Outcome
=====================  ========================================================
rst_adc_n alone        The core takes no new symbol. A hand-over whose toggle
                       reached the core before the reset flag is taken and
                       completes, because its bus has no reset. Any other is
                       lost with the frame that it belongs to. Slots held by
                       the core stay held, and clk_adc sees them as held
                       from reset until the held bits are synchronized.
                       Slip requests in flight are dropped.
rst_core_n alone       The core holds no slot, and clk_adc sees both slots
                       free while the core's flag shows. A hand-over that
                       ends while the link is down, or while an earlier one
                       is open, is dropped with no symbol at the core,
                       because the core ignores it. No slip is created.
A transfer open when   The receiver takes it only if its request arrives
the partner is reset   before the partner's flag. It is never taken twice.
=====================  ========================================================

6.2.6 Latency
~~~~~~~~~~~~~

The table gives the delays from the cycle in which the first signal is 1
to the cycle in which the second one is, in cycles of the receiving clock.
The spread comes from the phase of the two clocks and from a synchronizer
that resolves one cycle late.

=========================================  ========================
Path                                       Cycles
=========================================  ========================
``adc_sym_done`` to ``core_sym_start``     5 to 7 clk_core
hand-over open on clk_adc                  10 to 12 clk_adc
``core_release`` to ``adc_slot_free``      3 to 4 clk_adc
``core_slip_req`` to ``adc_slip_valid``    5 to 7 clk_adc
=========================================  ========================

A hand-over is closed well before the next one, which comes at least 143
clk_adc cycles later. Because the hand-over synchronizer may resolve one
symbol late and the next on time, successive ``core_sym_start`` pulses can
be one cycle closer than their ``adc_sym_done`` pulses, which gives the
141-cycle minimum of Section 3.2.

6.2.7 Assertions
~~~~~~~~~~~~~~~~

One assertion fires for ``adc_sym_done`` while a hand-over really sent is
still open, one for ``core_slip_req`` while a slip really sent is still
open, and one for ``core_release`` of a slot that the core does not hold.

6.2.8 Size
~~~~~~~~~~

Yosys with the slow-corner library gives 163 cells, of which 81 are flops.
