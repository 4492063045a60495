.. ======================================================================
.. four_state.rst : Four-state reset check of the netlist
.. ======================================================================

================================================
Newbridge-BBRX four-state reset check, datasheet
================================================

1. Check
========

The four-state check simulates a gate-level netlist of ``bbrx`` in Icarus
Verilog and fails when a control output is unknown (X or Z) after reset.
``make four-state`` runs ``scripts/four_state.sh`` with the testbench
``scripts/four_state_tb.sv`` on ``FOUR_STATE_NETLIST``. That is the final
netlist ``6_final.v`` of the flow once it exists, and the synthesized
netlist ``1_2_yosys.v`` before. The run prints one line for each output and
ends with ``FOUR-STATE PASS`` or ``FOUR-STATE FAIL``. A missing netlist or
model, a compile error, a simulation that stops early and a step that takes
longer than ``FOUR_STATE_TIMEOUT`` (1200 s) all fail the check.

The netlist is compiled with the kit's cell models and UDPs and with the
models of the SRAMs that it instantiates, under ``FUNCTIONAL``. Icarus
ignores the cells' specify blocks, so the simulation has zero delay and the
delayed signals of the timing checks are copies of their pins. The SRAM
models give no initial value to any word or to the read register, so read
data stays unknown until the first read of a written word. The run reports
the unknown read-data bits of every macro at its end, and after reset alone
all of them are unknown.

2. Stimulus
===========

All inputs are driven as the following table gives.

=================================  ==============================================
Input                              Drive
=================================  ==============================================
``clk_core``, ``clk_adc``          8.333 ns, first rising edges at 4.17 ns and
                                   5.87 ns
``clk_cfg``                        20 ns, first rising edge at 13.1 ns
``rst_core_n``, ``rst_adc_n``,     0 from time 0 for eight clk_cfg cycles, then 1
``rst_cfg_n``                      from the next falling edge of the own clock
``adc_data``, ``adc_valid``        0x800800 and 0
``llr_ready``                      1
``cfg_req``, ``cfg_we``            0, except for the read below
``test_mode``, ``scan_en``,        0
``scan_in``
=================================  ==============================================

After the release the receiver idles for 400 clk_core cycles. One read of
the ID register (0x000) then follows, with the four-phase protocol of the
interface datasheet, Section 5.1, and the run ends 20 clk_core cycles later.

3. Checks
=========

Each output is sampled at every falling edge of its clock, from the first
falling edge after the first rising edge that follows the release of its
domain's reset. ``scan_out`` is sampled on clk_core once both other windows
have opened. A checked output fails on any unknown bit in any sample. A
reported output is only counted, because its data may be unknown while its
valid is 0. ``cfg_rdata`` and ``tw_word`` are checked, since the interface
datasheet gives them as 0 while ``cfg_ack`` is 0 and after a core reset.

The outputs are judged as follows.

==============  ==========  ========  ==========================================
Output          Clock       Class     Rule
==============  ==========  ========  ==========================================
``llr_valid``   clk_core    checked   0 or 1
``tw_strobe``   clk_core    checked   0 or 1
``tw_word``     clk_core    checked   every bit 0 or 1
``cfg_ack``     clk_cfg     checked   0 or 1
``cfg_rdata``   clk_cfg     checked   every bit 0 or 1
``scan_out``    clk_core    checked   every bit 0 or 1
``llr_data``    clk_core    reported  unknown bits counted
==============  ==========  ========  ==========================================

Two further checks keep the run honest. At 1 ns, before any clock edge,
some control bits must be unknown, because the reset synchronizers have not
loaded yet. The ID read must be acknowledged within 16 clk_cfg cycles with
``cfg_rdata`` equal to 0x42425258, and ``cfg_rdata`` must be 0 once
``cfg_ack`` has fallen.

4. Failing input
================

``tests/cases/four_state_bad.py`` writes a copy of the netlist in which the
D pin of the flop that drives ``llr_valid`` is left undriven, so that the
flop loads an unknown at every clock edge after its reset ends. It follows
the port back through buffers and inverters to the flop, and reads both the
Yosys and the OpenROAD netlist formats. ``make test-four-state`` runs the
check on that copy and passes only when the check fails with exactly one
``FAIL`` line, for ``llr_valid``.

5. Results
==========

The table gives the runs on the synthesized netlist (about 180,000 cells)
with Icarus 13. Each took about 12 s to compile and 13 s to simulate, in
1.5 GB.

===========================  ===========================================  ==========
Netlist                      Outputs                                      Result
===========================  ===========================================  ==========
``1_2_yosys.v``              every checked output known in every sample,  PASS
                             ``llr_data`` known, ID read 0x42425258
Failing copy                 ``llr_valid`` unknown in 422 of 425 samples  FAIL
===========================  ===========================================  ==========

A netlist written from a placed database with stitched scan chains fails on
``scan_out`` bits 1, 4 and 5. In functional mode each ``scan_out`` pin shows
the last flop of its chain, and those three chains end on datapath flops
without reset (``u_fft128.u_stage3.delay_im``, ``u_chan_est.normal5`` and
``u_equalizer.weight6``), which hold unknowns until data has passed. The
check will therefore fail on ``6_final.v`` until either the chains end on
reset flops or ``scan_out`` is defined for functional mode in the interface
datasheet.

6. Not covered
==============

The check covers only the idle receiver after all three resets released
together. The items below rest on other checks or are open.

=============================================  ==============================================
Item                                           Where it is covered, or why not
=============================================  ==============================================
Outputs under traffic                          ``adc_valid`` stays 0, so no symbol and no
                                               SRAM read of written data is simulated
Reset of one domain alone                      the RTL testbench runs ``reset_adc``,
                                               ``reset_core`` and ``reset_cfg``
Shift mode and ``test_mode``                   the scan shift simulation
Delays and delta order on a clock tree         zero delay, and no SDF is read, so a race
                                               between a buffered clock and its data is not
                                               modelled
=============================================  ==============================================
