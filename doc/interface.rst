.. ======================================================================
.. interface.rst : Ports, registers and outcomes of Newbridge-BBRX
.. ======================================================================

=====================================
Newbridge-BBRX interface, datasheet
=====================================

1. Ports
========

The block has four clock-domain groups of ports. All ports are synchronous
to the clock named in the table except the resets, which are asynchronous
in assertion.

The following table lists every port.

==============  =====  =====  ========  =========================================
Port            Dir    Bits   Edge      Clock and function
==============  =====  =====  ========  =========================================
clk_adc         in     1      west      ADC clock, 120 MHz, forwarded by the AFE
rst_adc_n       in     1      west      clk_adc domain reset, active low
adc_data        in     24     west      two samples, ``[11:0]`` first in time
adc_valid       in     1      west      ``adc_data`` holds a new word
llr_data        out    60     east      twelve 5-bit LLRs, LLR 0 in ``[4:0]``
llr_valid       out    1      east      ``llr_data`` holds a beat
llr_ready       in     1      east      decoder accepts the beat
clk_core        in     1      north     core clock, 120 MHz, chip PLL
rst_core_n      in     1      north     clk_core domain reset, active low
tw_word         out    16     north     timing word to the clock generator
tw_strobe       out    1      north     ``tw_word`` updated, one cycle
clk_cfg         in     1      north     register clock, 50 MHz, host
rst_cfg_n       in     1      north     clk_cfg domain reset, active low
cfg_req         in     1      north     access request
cfg_we          in     1      north     write (1) or read (0)
cfg_addr        in     12     north     word address
cfg_wdata       in     32     north     write data
cfg_rdata       out    32     north     read data, valid while ``cfg_ack`` is 1
cfg_ack         out    1      north     access done
test_mode       in     1      north     test mode, 0 in operation
scan_en         in     1      north     scan shift enable, 0 in operation
scan_in         in     6      north     scan chain inputs
scan_out        out    6      north     scan chain outputs
==============  =====  =====  ========  =========================================

The south edge carries no signals.

2. Sample input
===============

``adc_data`` and ``adc_valid`` are sampled on every rising edge of clk_adc.
A word is taken when ``adc_valid`` is 1. Each 12-bit sample is unsigned
offset binary (0 is the most negative level). The bus is valid from
3.75 ns after a rising edge of clk_adc at the pin to 0.5 ns after the next.
Gaps (``adc_valid`` low) are allowed anywhere and delay the stream without
loss. The stream must follow the frame format of the specification,
Section 2.

2.1 Sample overflow
-------------------

Each symbol of a frame (training and data) is written into one of two
sample buffers, the one that the previous symbol written did not use, and
handed to the core, which frees the buffer once it has read the symbol.
With the clocks as specified a buffer is always free in time. When
clk_core runs slower than specified, for example from a wrongly set PLL,
symbols can arrive faster than the core frees the buffers. A symbol whose
buffer is still held when the symbol starts is dropped whole. The table
gives what is seen at the ports.

=====================  =========================================================
Item                   Outcome of a dropped symbol
=====================  =========================================================
Sample buffers         nothing of the symbol is written, and a buffer that the
                       core is reading is never written
LLR port               no beats, and unlike an LLR-buffer overflow (Section 3.1)
                       no erasures, so the decoder receives fewer beats than
                       the frame carries
``tw_strobe``          none for the symbol
STATUS                 SAMPLE_OVERFLOW is set (Section 5.3)
DROPS                  unchanged, as it counts LLR-buffer drops only
FRAMES                 counts the frame as usual
Next symbol            tries the same buffer again, and carries its own index,
                       so the index of the dropped symbol is missing at the
                       core
=====================  =========================================================

A data symbol starts in the clk_adc cycle two after the last word of the
previous symbol of its frame is on ``adc_data``, and the training symbol
two after its own first word. Let ``e`` be the cycle in which the last
word of a symbol is on ``adc_data``, and ``r`` the clk_core period over
the clk_adc period. The buffer of that symbol is free again from a
cycle between ``e + 6 + 134 r`` and ``e + 7 + 135 r``. A symbol that
needs the buffer is written when the buffer is free in its start cycle and
dropped when the buffer is free only after it, and between the two bounds
either may happen. Without gaps and slips the symbol after next finds the
buffer free for ``r`` up to 1.029 and held for ``r`` from 1.045 on.

At such clk_core periods the symbols also reach the core closer than the
141 cycles of specification Section 3.2. The core takes symbols that
reach it at least 128 clk_core cycles apart, which every stage of the
chain allows, but pilot_track needs 138 (specification, Section 6.6.9).
While symbols reach the core fewer than 138 cycles apart, ``tw_word``,
``tw_strobe``, TIMING, PHASE and slip requests are not defined, a
``tw_strobe`` can come for a training symbol, and a data symbol other than
the first of its frame is rotated by an undefined correction. The first
data symbol of a frame is not rotated, and its LLRs are as specified.
Below 128 cycles no outcome is defined.

The block recovers without a reset. Once clk_core is back within its
specified period, the next frame is detected and received exactly, with
the LLRs and timing words of a frame that follows no overflow. SAMPLE_OVERFLOW stays 1 until it is cleared, and the symbols
lost before remain lost.

3. LLR output
=============

A beat moves when ``llr_valid`` and ``llr_ready`` are both 1 at a rising
edge of clk_core. While ``llr_valid`` is 1 and ``llr_ready`` is 0, the beat
and ``llr_valid`` hold. ``llr_ready`` may be low for any time.

Each data symbol gives its LLRs in bin order (bin 1 to 127) and, within a
bin, in bit order: the in-phase bits from the most significant, then the
quadrature bits from the most significant. A bin with ``b`` bits has
``ceil(b/2)`` in-phase and ``floor(b/2)`` quadrature bits. The LLRs of one
symbol are packed twelve to a beat, LLR ``j`` of a beat in
``llr_data[5j+4:5j]``. A symbol always starts a new beat, and its last beat
is filled with zeros, so a symbol of ``N`` LLRs takes ``ceil(N/12)``
beats. An LLR is a two's complement value from -15 to +15. A positive LLR
means the bit is more likely 0. Pilot bins, bin 0 and bins with 0 bits give
no LLRs. Training symbols give no beats.

3.1 Overflow
------------

The LLR buffer holds four symbols. When a symbol reaches the demapper and
no slot is free, the symbol is dropped whole, ``STATUS.LLR_OVERFLOW`` is
set and ``DROPS`` counts it. In its place in the stream the block sends
exactly the number of beats the symbol would have given, with every LLR 0
(erasures), so that the decoder keeps its count. A slot that the packer is
reading is never overwritten.

4. Timing word
==============

``tw_strobe`` is 1 for one clk_core cycle after each data symbol's pilots
have been measured, and ``tw_word`` changes only in that cycle. The word is
a two's complement sampling-clock correction, as the pilot tracking section
of the specification defines it.

5. Register port
================

5.1 Protocol
------------

An access is a four-phase handshake on clk_cfg. The host raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable and
holds them until ``cfg_ack`` is 1. The block raises ``cfg_ack`` when the
access is done, with ``cfg_rdata`` valid for a read. The host then lowers
``cfg_req``, and ``cfg_ack`` falls at the first rising edge of clk_cfg at
which ``cfg_req`` is 0. The host may raise ``cfg_req`` again once
``cfg_ack`` is 0. ``cfg_rdata`` is 0 while ``cfg_ack`` is 0 and for a
write.

An access waits only for the domains that it needs, as the following
table gives. An access that needs no other domain raises ``cfg_ack`` at the
first rising edge of clk_cfg at which ``cfg_req`` is 1, whatever the state
of clk_core and clk_adc.

=====================================  ======================================
Access                                 Waits for
=====================================  ======================================
read of ID or of any setting           nothing
write of a read-only register, any     nothing, the write is ignored
access to an unlisted address
write of CTRL                          clk_core and clk_adc
write of DETECT or FRAME               clk_adc
write of WINDOW, CLIP, NOISE, LOOP,    clk_core
DD or LLR
read of STATUS                         clk_core and clk_adc
write of STATUS                        the domains whose bit in ``cfg_wdata``
                                       is 1, nothing when both are 0
read of DROPS, TIMING or PHASE         clk_core
read of FRAMES or SLIPS                clk_adc
read or write of BITLOAD               clk_core, then a free cycle of the
                                       bit-loading table (Section 6)
=====================================  ======================================

A write is acknowledged after every domain that it needs holds the new
value. A read of status is acknowledged with a value sampled in its domain
after ``cfg_req`` rose. A read of a setting returns the register file.
That is the value that the domain uses, except while the domain is in
reset and from ``rst_cfg_n`` until the settings sent after it have been
taken, when it is the value that the domain will receive (Section 7).
With clk_core and clk_adc at 120 MHz, ``cfg_ack`` of an access that needs
them rises at the 9th or 10th rising edge of clk_cfg at which ``cfg_req``
is 1, and a BITLOAD access adds the wait for the table.

5.2 Register map
----------------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes,
and are acknowledged. Bits not listed read 0.

=========  =========  ======  =======  ======  ===============================================
Address    Name       Access  Domain   Reset   Fields
=========  =========  ======  =======  ======  ===============================================
0x000      ID         RO      cfg      note 1  ``[31:0]`` 0x42425258
0x001      CTRL       RW      both     0x2     ``[0]`` RX_EN (adc), ``[1]`` TRACK_EN (core),
                                               ``[2]`` DD_EN (core), ``[5:4]`` PROFILE (core)
0x002      DETECT     RW      adc      0x60    ``[7:0]`` THRESHOLD, note 2,
                                               ``[15:8]`` FLOOR, note 3
0x003      FRAME      RW      adc      0x08    ``[7:0]`` FRAME_LEN, data symbols a frame, 1 to 255
0x004      WINDOW     RW      core     0x04    ``[4:0]`` ADVANCE, words of prefix taken, 0 to 16
0x005      CLIP       RW      core     0x00    ``[7:0]`` KAPPA, clipping noise ratio in 1/256
0x006      NOISE      RW      core     0x0010  ``[15:0]`` NOISE_FLOOR
0x007      LOOP       RW      core     0x2121  ``[3:0]`` phase KP, ``[7:4]`` phase KI,
                                               ``[11:8]`` timing KP, ``[15:12]`` timing KI
0x008      DD         RW      core     0x6     ``[3:0]`` STEP
0x009      LLR        RW      core     0x0     ``[3:0]`` SHIFT
0x010      STATUS     R/W1C   both     0x0     ``[0]`` LLR_OVERFLOW (core),
                                               ``[1]`` SAMPLE_OVERFLOW (adc)
0x011      DROPS      RO      core     0x0     ``[15:0]`` symbols dropped at the LLR buffer
0x012      FRAMES     RO      adc      0x0     ``[15:0]`` frames detected
0x013      SLIPS      RO      adc      0x0     ``[15:0]`` sample slips applied
0x014      TIMING     RO      core     0x0     ``[15:0]`` last ``tw_word``
0x015      PHASE      RO      core     0x0     ``[15:0]`` common phase estimate
0x200-3FF  BITLOAD    RW      core     none    entry of profile ``addr[8:7]``, bin ``addr[6:0]``
=========  =========  ======  =======  ======  ===============================================

Note 1: the ID is constant. Counters stop at 0xFFFF.

Note 2: THRESHOLD is in units of 1/128 of the detector's window energy.
The reset value 0x60 asks for a normalized correlation of 0.75. Values
below 0x50 are not recommended, because they can detect the tail of a
frame whose data bins are weak (specification, Section 6.1.3).

Note 3: a window hits only when its energy ``L`` is at least
``64 + 128 FLOOR``, which covers the whole range of ``L`` (0 to 28,800).
The reset value 0 gives a floor of 64, and FLOOR 0xE1 or more ends all
detection. FLOOR is raised above a slow residue that ambient light leaves
in silence, whose two window halves are nearly equal, so that it passes
the ratio test at any THRESHOLD (specification, Section 6.1.3).

A bit-loading entry is ``[3:0]`` bits of the bin (0 to 10, larger values act
as 10) and ``[15:4]`` the bin gain. The bit-loading table is not reset.
SLIPS counts the slips applied. A slip request that adc_front drops, for
example one that names a symbol of another frame, is not counted.

5.3 Status bits
---------------

LLR_OVERFLOW is set by a symbol dropped at the LLR buffer (Section 3.1)
and SAMPLE_OVERFLOW by a symbol dropped because its sample buffer is held
(Section 2.1). Each stays 1 until a STATUS write with a 1 in its bit
reaches its domain. A write with a 0 in a bit leaves that bit unchanged.
When an overflow occurs in the same cycle in which the clear arrives, the
bit stays 1. A STATUS read returns both bits, each sampled in its own
domain.

5.4 When settings take effect
-----------------------------

The table gives, for each setting, when the receiver uses a new value.

==============  ============================================================
Setting         Used from
==============  ============================================================
RX_EN           the next detection, and a frame in progress continues
THRESHOLD       the next sample
FLOOR           the next sample
FRAME_LEN       the next detected frame
ADVANCE         the next symbol that fft128 starts, and in chan_est the next
                training symbol's first bin
KAPPA, NOISE    the next training symbol's first bin
LOOP, TRACK_EN  the next symbol that pilot_track starts
DD_EN, STEP     WL + 13 cycles after the equalizer starts a data symbol
PROFILE, SHIFT  WL + 10 cycles after the equalizer starts a data symbol
BITLOAD entry   the next read of that entry by the demapper
==============  ============================================================

PROFILE and ADVANCE should be changed between frames, and a profile in use
should not be rewritten, because a symbol can then mix old and new
entries, and a training symbol can be transformed with one advance and
estimated with another.

THRESHOLD and FLOOR act only in the search for a frame. A DETECT write
during a frame or during its peak search leaves that frame unchanged, and
the next search uses the new values.

6. Shared resources
===================

Requests meet in five places. The outcome of each is fixed as follows.

============================  ================================================
Resource                      Outcome
============================  ================================================
Bit-loading table             A register access waits for a cycle in which
                              the demapper does not read the table, and is
                              acknowledged after it. The demapper is never
                              delayed. A demapper read after the write cycle
                              sees the new entry.
Weight memory port A          Training writes win. Decision-directed updates
                              are suspended from the first training write of
                              a frame until the bank swap at the next symbol
                              boundary, and each write carries the bank it was
                              read from. A read and a write never meet on one
                              address in one cycle.
Sample buffers                A buffer that the core holds is never written. A
                              symbol that needs it is dropped (Section 2.1).
LLR buffer full               Section 3.1.
A domain in reset             Section 7.
============================  ================================================

7. Resets
=========

Each reset port clears its own domain only. A reset of any length is
honoured, and the domain stays in reset for at least two of its own clock
cycles after the port rises. No port accepts a transfer while the logic
behind it is in reset. The table gives what is seen at the other ports
when one domain is reset alone.

==============  ==============================================================
Reset           Outcome
==============  ==============================================================
rst_adc_n       Detection restarts and a frame in progress is abandoned. No
                later symbol of that frame reaches the core. A symbol whose
                hand-over to the core was under way when the reset came may
                reach the core or not, and never reaches it twice. Symbols
                already handed over complete and give their beats. Slip
                requests on their way to clk_adc are dropped. FRAMES, SLIPS
                and SAMPLE_OVERFLOW read 0. Detection starts again only after
                the register file has sent the clk_adc settings again. A
                register access that needs clk_adc waits for that and is then
                completed.
rst_core_n      Every symbol in the core is lost, ``llr_valid`` is 0, the LLR
                buffer is empty, ``tw_word`` is 0 and the loops restart.
                DROPS, TIMING, PHASE and LLR_OVERFLOW read 0. A symbol whose
                hand-over ends while clk_core is in reset, or while its reset
                is being acknowledged by clk_adc, is dropped and never reaches
                the core. After the reset the core ignores data symbols until
                the next training symbol. Settings are sent again from the
                register file before any other transfer. A register access
                that needs clk_core, a BITLOAD access included, waits and is
                then completed.
rst_cfg_n       The register file returns to its reset values, and a read of a
                setting returns them from the first access after the reset.
                An access in progress is abandoned without ``cfg_ack``,
                although a write that it had passed to another domain may
                still take effect there, which matters for BITLOAD because
                the table is not reset. Until the register file sends the
                settings again, each other domain keeps the settings that it
                held, or those of a write that had been passed to it, never
                mixed with reset values. It then receives the reset values.
==============  ==============================================================

In the first cycle after a domain's internal reset ends, its ports accept
transfers. A register request raised in that cycle is served, a word with
``adc_valid`` 1 is taken, and ``llr_ready`` is honoured.

After a clk_cfg reset, an access that needs clk_core or clk_adc waits
until that domain has acknowledged the reset and has received its
settings again. With clk_cfg at 50 MHz and clk_core and clk_adc at
120 MHz, ``cfg_ack`` of such an access rises at the 23rd rising edge of
clk_cfg after ``rst_cfg_n`` rises at the earliest, however early
``cfg_req`` rose. Section 6.11.3 of the specification derives the figure.

8. Test
=======

``test_mode`` and ``scan_en`` are 0 in operation. In shift mode both are 1,
the three resets are inactive, and a 25 MHz scan clock drives all three
clock ports. Each of the six chains starts at ``scan_in[i]`` and ends at
``scan_out[i]``. Until scan is inserted, ``scan_out`` is 0.
