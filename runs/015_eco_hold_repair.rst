ECO hold repair on the extraction, and a second fresh clone
===========================================================

Run 015 finishes run 014's build with the ECO stages of commits fd80c44 and
251d87d. Run 014 built commit 60bbbe4 from a fresh clone into an empty
build folder, and the flow files that its stages up to routing read are the
same at 251d87d, so ``make handoff`` in that clone, brought to 251d87d,
started again from the first ECO round. Run 016 is a second fresh clone, of
commit 32a8bea, built into another empty build folder on the same machine
at the same time. Every stage ran at eight threads.

Repeatability
-------------

Run 016's stages up to routing gave byte-identical databases to run 014's:

================  ====================
file              SHA-256 (first 16)
================  ====================
``1_synth.v``     ``5307a09d232a1a21``
``2_floorplan``   ``74bd71721cbcec81``
``3_pdn``         ``4d32c28eef16979d``
``4_1_global``    ``187f6ef3732ad9f4``
``4_place``       ``78fe8ea9c4ddc1ea``
``5_cts``         ``799e510c353fc8b4``
``6_route``       ``606983651d99a86b``
================  ====================

Run 013, a fresh clone of commit 57c3755 on this machine, had matched run
011 (built on another machine) up to global routing and its repair, and
differed from detailed routing on. On one machine, detailed routing repeats
exactly.

Cause of run 014's setup loss
-----------------------------

Run 014's first round put a ``sg13g2_dlygate4sd3_1`` of 1.47 ns (slow
corner) on the output of ``u_fft_engine.eo_pos[2]``, and the path from there
into ``u_pilot_unit.phase_a[8]`` fell from +1.0 ns to -0.34 ns. The
registers ``eo_pos`` drive both that path and the address pins of the
carrier buffers, whose clock arrives about 0.3 ns after the registers' at
the fast corner, so their address pins miss hold by up to 0.146 ns. Two
faults let the delay cell through:

* The round timed its repairs on the extraction alone. A net that a repair
  changed then had no parasitics at all (``EST-0027 no estimated
  parasitics. Using wire load models``), so the delay cell was judged on a
  bare pin, not on the long wire that it drives.
* ``repair_timing -hold`` puts its delay cell at a driver and moves every
  load there that misses hold behind it, and it judges setup by the best
  of those loads: in OpenROAD's public source, ``RepairHold::mergeInto``
  takes the maximum of their setup slacks. The installed build's source was
  not read.

The ECO stages now read the extraction after ``estimate_parasitics
-placement`` before each repair, so that unchanged nets keep their extracted
wires and changed nets get a placement estimate. Hold repair keeps the ECO
setup margin, and the endpoints that it leaves get
``sg13g2_dlygate4sd1_1`` cells in front of their own pin, each kept only if
that pin's setup slack stays above the margin (``flow/eco_hold.tcl``).
A trial on run 014's routed database, stopped before routing, showed the
first form of the procedure stop at its first insertion: with one load pin,
``insert_buffer`` takes neither the given cell name nor the net name, and
the path ends that ``find_timing_paths`` returns do not survive edits
(a crash in ``getProperty``). Commit 251d87d finds each delay cell as the
pin's driver and notes the endpoints first. On all 188 hold endpoints of
run 014's routed block under 0.05 ns, that procedure alone met every one
with 210 delay cells, setup unchanged at -0.200 ns.

First ECO round
---------------

The round's own view after each step (extraction with placement estimates
for changed nets):

::

   eco: start setup -0.200 ns, hold -0.146 ns, 4 pins over limits, 16 antenna nets
   eco_electrical: estimated setup -0.296 ns, hold -0.146 ns
   eco_setup: estimated setup 0.044 ns, hold -0.146 ns
   [INFO RSZ-0032] Inserted 50 hold buffers.
   eco_hold: estimated setup 0.044 ns, hold -0.114 ns
   eco_hold: u_carrier_store.g_cbuf[1].u_cbuf.u_macro/A_ADDR[6] hold -0.114 -> 0.078 ns with 2 delay cells, setup 6.782 ns
   eco_hold: u_carrier_store.g_cbuf[0].u_cbuf.u_macro/A_ADDR[6] hold -0.093 -> 0.089 ns with 2 delay cells, setup 6.752 ns
   ...
   eco_hold: 11 endpoints met, 0 left under 0 ns
   eco_edited: estimated setup 0.044 ns, hold -0.010 ns

Hold repair held setup at +0.044 ns, where run 014's round had lost 1.2 ns
on one path. The 11 endpoints that it left were SRAM address and data pins
of the carrier buffers and three equalizer registers, each with more than
6.6 ns of setup slack. The round fixed 245 cells and routed 487 nets again.

The round took 108 minutes with two antenna rounds (12 nets, then 1), while
run 016 routed beside it. Its extraction:

::

   6_1_eco_extracted: WNS 0.000 ns, TNS 0.000 ns (slow corner, func)
   6_1_eco_extracted: hold worst slack -0.054 ns (fast corner, func)
   6_1_eco_extracted: 0 pins over their slew or load limit (slow corner); SRAM outputs' largest load 56.94 fF on u_carrier_store.g_cbuf\[0\].u_cbuf.rdata[51]

Setup was met, where run 014's first round had ended at -0.341 ns. Four hold
endpoints missed, the worst -0.054 ns, each a scan data input (``SCD``) fed
directly by the previous flip-flop of its chain with the capture clock
0.33 ns later (``u_carrier_store.g_cbuf[0].word[23]`` to
``u_sequencer.symbols_count[5]``). The round's own view had read these above
the 0.05 ns margin, so the routed clock and data wires moved them.

Run 016 ran the same first round on its own clone, with the same log lines
and the same extraction: the SPEF files are equal after their date line, and
every cell's master and place and every net's wire length and shape count
are equal. The two ``6_1_eco.odb`` files differ as files. Run 016 was
stopped in its second round to free the cores for the sign-off run.

Second round and the last stage
-------------------------------

The second round started with setup met (+0.063 ns on its extraction view)
and repaired hold only, with a margin of 0.02 ns:

::

   eco: start setup 0.063 ns, hold -0.054 ns, 0 pins over limits, 0 antenna nets
   eco: setup met at the start of round 2, hold repair only
   eco_hold: u_carrier_store.g_cbuf[1].u_cbuf.u_macro/A_DIN[57] hold -0.024 -> 0.049 ns with 1 delay cells, setup 6.971 ns
   eco: 13 cells new, resized or fixed
   eco: 11 nets to route again
   6_2_eco_extracted: WNS 0.000 ns, TNS 0.000 ns (slow corner, func)
   6_2_eco_extracted: hold worst slack 0.028 ns (fast corner, func)
   6_2_eco_extracted: 0 pins over their slew or load limit (slow corner); SRAM outputs' largest load 56.94 fF on u_carrier_store.g_cbuf\[0\].u_cbuf.rdata[51]

It took 70 minutes, with one antenna round for 3 nets. The last ECO stage
found every check met and kept the database (``eco_skew: nothing to repair;
6_2_eco is kept as 6_3_skew``). The finished block and its GDS were written
at 22:45 UTC.

=====================  ==============  ================================  ================================
stage                  finished (UTC)  run 015, extracted                run 014, extracted
=====================  ==============  ================================  ================================
routed (run 014)       15:13           setup -0.200 ns, hold -0.146 ns,  same
                                       4 pins over a limit
round 1                21:21           setup met, hold -0.054 ns,        setup -0.341 ns, hold -0.054 ns,
                                       no pin over a limit               1 pin over a limit
round 2                22:34           setup met, hold +0.028 ns,        setup -0.551 ns, hold +0.025 ns,
                                       no pin over a limit               no pin over a limit
last ECO stage         22:39           kept round 2's database           stopped (RSZ-0074)
finish                 22:45           GDS written                       \-
=====================  ==============  ================================  ================================

Sign-off
--------

The views were committed (143d4f2) and the whole ``signoff run
signoff/portofino_demod.toml -j 8 --record`` ran on the finished block,
with the project's own checks beside it. Every check passed except
``clocks``:

::

   FAIL  clocks       13 of 16 items passed, 890 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.58881 ns (at most 0.5), u_carrier_store.read_stage1[2]_reg/CLK at 3.349, mean 2.76; 4 of 1116 port registers over
           fail slew/func/typ_1p20V_25C: 244.71 ps (at most 150), u_demod_out.read_ptr[0]_reg/CLK; 2 of 11500 pins over
           fail slew/shift/typ_1p20V_25C: 244.71 ps (at most 150), u_demod_out.read_ptr[0]_reg/CLK; 2 of 11500 pins over

The verdict, after 42 minutes (22:57 to 23:39 UTC):

::

   SIGNOFF FAIL portofino_demod (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, levels, faults, record

Its figures (``runs/signoff.csv`` is this run's): setup +0.063 ns and hold
+0.028 ns at their worst corners, 95.9 mW, IR drop 1.09% on VDD and 0.08% on
VSS, no DRC violation in the kit's main decks, LVS 12 of 12 items, gate
simulation 24 of 24, RTL match 7 of 7, coverage 99.9% of lines and 99.5% of
branches, mutants 29 of 30 and 16 of 20 with the extra bench, symbol rate
611 cycles and latency 1,045 cycles.

Both registers are clocked from ``net51901``. Its driver, ``wire51911``, an
``sg13g2_buf_16`` at (1,898.88, 559.44) um, is the one long-wire buffer
that ``repair_clock_nets`` added in the tree stage (``RSZ-0047 Found 1 long
wires``, at its maximum wire length of 1,471 um; it is already in
``5_cts.odb``), and it drives four clock loads up to about 830 um away:
``u_demod_out.read_ptr[0]`` at (2,231.04, 1,062.18) um directly, and the
leaf buffer ``clkbuf_leaf_34_clk_regs`` that clocks
``u_carrier_store.read_stage1[2]``. The long wire sets the slew at the
far pins. The integration report splits the 3.516 ns late arrival of
``read_stage1[2]`` into 1.702 ns of the tree builder's balancing delay
buffers (16), 1.001 ns of tree buffers (8), 0.423 ns of wire and the rest
in the leaf and long-wire buffers, so the balancing sets most of its
lateness. The flow's own checks do not read
clock slew at the typical corner or the port registers' skew, so the build
reached sign-off with them. Run 012's tree, built on the placement before
the floorplan folded constant gates, met both. The three items stand in
``signoff/pending``. No repair was built in this run: a repair changes the
tree stage or adds a clock ECO, and either needs another routing and a
whole sign-off run.

A trial of the tree stage alone on run 014's placed database, with
``repair_clock_nets -max_wire_length 400`` in place of its default, was run
from a scratch copy of the flow and not committed. On placement estimates at
the slow corner it found 53 long clock wires and added 81 buffers, and the
worst clock-pin slew fell from 0.540 ns (at ``u_demod_out.read_ptr[0]``) to
0.140 ns. ``u_carrier_store.read_stage1[2]`` arrived at 3.849 ns against
3.878 ns before, so the port-register skew needs the balancing changed as
well. The stage's setup read -0.035 ns against 0.000 ns.

The project's own checks on the same database, each with its bad case:

================================  ==================================================================
check                             run 015
================================  ==================================================================
``make check-outline``            53.12% of a 4,128.00 x 1,179.36 um die, 105,069 standard cells,
                                  routed; passed
``make check-power``              idle 10.30 mW (11.3%), quarter rate 31.69 mW (34.8%) of 91.07 mW
                                  at full load, typical corner, extracted; passed
``make check-lef``                size, 275 pins, supply pins on TopMetal1, obstructions on Metal1
                                  to Metal5; passed
``make check-views``              every setup, hold and clock-to-output arc within 1.00 ps at slow,
                                  typical and fast; passed
``make scan-shift``               7 x 1,438 and 1 x 1,433 flip-flops, one lockup latch, every chain
                                  shifts; passed
``make reset-xcheck``             passed
reset domains                     no pin-reset register reaches the other clock domain; passed
================================  ==================================================================

The integration report (``make integration-report``) first ran before the
sign-off run had written its IR logs and stopped on the missing
``ir/VSS.log``; it was run again once they existed.
