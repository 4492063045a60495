.. ======================================================================
.. reg_port.rst : Section 6.11, register port
.. ======================================================================

6.11 reg_port
-------------

reg_port serves the host's four-phase accesses on clk_cfg and keeps the
settings on three sides. The clk_cfg side holds the register file, which
the host reads back. The clk_core and clk_adc sides each hold a copy of
their own settings, and those copies drive the ``core_*`` and ``adc_*``
outputs from flops of the destination domain. Status and the bit-loading
table are reached by a transfer into the domain that owns them. The
register map and the protocol are those of the interface document,
Section 5.

6.11.1 Structure
~~~~~~~~~~~~~~~~

The table lists the state of each side.

==========  ==========================================================  =====
Side        Contents                                                    Flops
==========  ==========================================================  =====
clk_cfg     register file (74 setting bits), access sequencer, one
            sender toward each domain, two reset partners               about 160
clk_core    57 setting bits, LLR_OVERFLOW, table request registers,
            16-bit response, receiver, reset partner                    about 115
clk_adc     17 setting bits, SAMPLE_OVERFLOW, 16-bit response,
            receiver, reset partner                                     about 45
==========  ==========================================================  =====

Each sender and receiver pair is a toggle handshake that qualifies a held
bus. The sender's bus is an operation code and, for clk_core, the table
address and data, together with the clk_cfg copies of that domain's
settings. The receiver's bus is its 16-bit response. Neither bus has a
reset, so that a reset of either end never changes a bus under the
capture on the other. The four operations are listed below.

=========  ================================================================
Operation  Done in the destination domain
=========  ================================================================
SETTINGS   every setting of the domain is copied from the bus
READ       the selected status is sampled into the response
CLEAR      the sticky overflow bit is cleared, if its bus bit is 1
TABLE      ``table_req`` for one cycle, then wait for ``table_done``
=========  ================================================================

The table lists the crossings of reg_port. As in smp_cdc, each path is
bounded by ``set_max_delay`` of one destination period with the clock
latency ignored, and has no hold check.

=============================================  ====  ======  ======  ===========
Signal                                         Bits  From    To      Scheme
=============================================  ====  ======  ======  ===========
``own_flag``, ``own_ack`` of the four          1     either  other   sync_2ff
``reset_partner`` instances
``u_core_channel.req``                         1     cfg     core    toggle_sync
``u_core_channel.op``, ``access_select``,      88    cfg     core    held bus
``access_clear[0]``, ``access_write``,
``access_addr[8:0]``, ``access_data``,
clk_core setting copies
``u_core_side.ack``                            1     core    cfg     toggle_sync
``u_core_side.response``                       16    core    cfg     held bus
``u_adc_channel.req``                          1     cfg     adc     toggle_sync
``u_adc_channel.op``, ``access_select``,       22    cfg     adc     held bus
``access_clear[1]``, clk_adc setting copies
``u_adc_side.ack``                             1     adc     cfg     toggle_sync
``u_adc_side.response``                        16    adc     cfg     held bus
=============================================  ====  ======  ======  ===========

6.11.2 Accesses
~~~~~~~~~~~~~~~

The sequencer accepts ``cfg_req`` in any cycle in which it is idle and
``cfg_ack`` is 0, latches address and data, and decides which domains the
access needs. The table gives the decision.

====================================  ==================  ===================
Access                                Domains             Operation
====================================  ==================  ===================
read of ID or of any setting          none                clk_cfg copy
write of CTRL                         clk_core, clk_adc   SETTINGS to both
write of DETECT or FRAME              clk_adc             SETTINGS
write of WINDOW to LLR                clk_core            SETTINGS
read of STATUS                        clk_core, clk_adc   READ from both
write of STATUS                       those with a 1      CLEAR
read of DROPS, TIMING or PHASE        clk_core            READ
read of FRAMES or SLIPS               clk_adc             READ
read or write of 0x200 to 0x3FF       clk_core            TABLE
write of a read-only register, any    none                ignored
access to an unlisted address
====================================  ==================  ===================

An access that needs no domain is acknowledged in the second clk_cfg cycle
after ``cfg_req`` rises. For the others, a clk_cfg copy changes only in the
cycle in which a transfer to its domain starts, either the SETTINGS of a
write or the first SETTINGS after a clk_cfg reset, so a held bus never
moves under a transfer. ``cfg_ack`` rises when every domain that the
access needs has returned its acknowledgement. A write has then been taken
by the destination, and a status read carries a value sampled in the
source domain after the request. With both other clocks at 120 MHz,
``cfg_ack`` rises at the 9th or 10th rising edge of clk_cfg at which
``cfg_req`` is 1, and a table access adds the demapper's wait. A STATUS read ORs LLR_OVERFLOW into bit 0 and SAMPLE_OVERFLOW into
bit 1. ``cfg_ack`` falls in the cycle after ``cfg_req`` is seen low.

On the clk_core side, a table access registers ``table_we``,
``table_addr = cfg_addr[8:0]`` and ``table_wdata = cfg_wdata[15:0]``,
pulses ``table_req`` one cycle later and holds the three until
``table_done``. ``table_rdata`` is taken in the ``table_done`` cycle, and
the acknowledgement leaves in the next one.

A sticky overflow bit is set by its ``*_overflow_event`` pulse and cleared
by a CLEAR. An event in the same cycle as a CLEAR leaves the bit set.

6.11.3 Resets
~~~~~~~~~~~~~

Each sender keeps a resend flag, which is set by the clk_cfg reset and in
every cycle in which its link is down. The link state comes from a
``reset_partner`` on each end of the link, as in Section 6.2.5. When the link
is up and the flag is set, the sender's next transfer is SETTINGS, before
any other. A transfer that is open when the link goes down is abandoned.
The access behind it stays pending and is sent again after the settings,
which is safe because every operation gives the same result when repeated.
The destination copies its settings from the clk_cfg copies, which have
no reset. Each sender also keeps a defaults flag, which is set by the
clk_cfg reset and cleared when the sender's first SETTINGS starts. In that
cycle the clk_cfg copies of its domain take their reset values, so the
destination receives them in that transfer. While the flag is set, a read
of a setting of that domain returns the reset value and not the copy.

The table gives the outcome of each reset.

=============  ================================================================
Reset          Outcome
=============  ================================================================
rst_cfg_n      The register file reads back its reset values from the first
               access after the reset. An access in progress is abandoned
               without ``cfg_ack``. A transfer that it had started may still
               take effect in its domain. Both other domains keep their
               settings until the first SETTINGS after the reset, which
               carries the reset values. A request raised in the first cycle
               after the reset is taken and served once the settings are out.
rst_core_n     The clk_core copies return to their reset values and
               LLR_OVERFLOW clears. The next transfer to clk_core is
               SETTINGS. An access that needs clk_core is acknowledged only
               after the domain has left reset, taken the settings and
               performed the access. A table access already issued finishes
               with ``table_done`` before it is answered.
rst_adc_n      As rst_core_n, for the clk_adc copies and SAMPLE_OVERFLOW.
               Because RX_EN is 0 in the reset copy, detection waits for the
               settings.
=============  ================================================================

A read of a setting never waits for its domain. While a domain is in
reset it uses the reset values and the read shows the register file,
which the domain takes again before any other transfer.

After a clk_cfg reset, the first access that needs clk_core or clk_adc
passes the stages below before ``cfg_ack`` rises. Edges are rising edges
of clk_cfg, counted from 1 at the first after ``rst_cfg_n`` rises, and
each is the earliest that the synchronizer depths allow with the partner
at 120 MHz. The partner has held its acknowledgement since the reset
asserted, so the count does not depend on the length of the reset or on
when ``cfg_req`` rose. The last row is the bound of the interface
document, Section 7.

=========================================  ====  =================================================
Stage                                      Edge  Reason
=========================================  ====  =================================================
internal clk_cfg reset ends                3     two capture flops and the release flop of
                                                 ``reset_sync``
partner's acknowledgement seen             5     ``sync_2ff`` in ``reset_partner``, first clocked
                                                 at edge 4
own reset flag cleared                     6     flag flop
acknowledgement seen low                   8     the partner's ``sync_2ff`` sees the flag low
                                                 within 16.7 ns, before edge 7, then
                                                 ``sync_2ff`` on clk_cfg
SETTINGS request toggled                   9     link up after edge 8, and the clk_cfg copies
                                                 take their reset values
SETTINGS acknowledged                      14    five partner edges (``toggle_sync`` and the
                                                 acknowledgement flop), 33.3 ns at the least,
                                                 taken at edge 11, then four stages of
                                                 ``toggle_sync`` on clk_cfg
access request toggled                     16    in-flight flag cleared at edge 15
access acknowledged                        21    as for SETTINGS
access no longer pending                   22    pending flag
``cfg_ack`` rises                          23    sequencer state
=========================================  ====  =================================================

A reset flag that cleared without waiting for the acknowledgement would
bring the link up two edges earlier.

6.11.4 Assertions
~~~~~~~~~~~~~~~~~

One assertion on the clk_core side fires for ``table_done`` without a
table access in progress.

6.11.5 Size
~~~~~~~~~~~

Yosys with the slow-corner library gives 1,387 cells, of which 335 are
flops.
