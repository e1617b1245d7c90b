ECO on sign-off's views, and two whole sign-off runs
===================================================

Run 009's routed block read differently in the flow and in sign-off: setup
-0.08 ns in the flow's extraction against -0.175 ns in sign-off, hold +0.03 ns
at the fast corner against -0.142 ns, and 13 slew misses for repair_design
against sign-off's 165. Its ECO round, repairing the flow's view, met hold
and load but rerouted the reset tree. This run finds the causes, takes run
009's routed database (``6_route``, commit 03aaa61) through an ECO stage that
times what sign-off times, and runs the whole sign-off on run 009 without an
ECO and on this run.

Whole sign-off run on run 009 (no ECO)
--------------------------------------

``signoff run signoff/portofino_demod.toml -j 8 --record`` on run 009's
finished database without the ECO (``7_finish`` from ``6_route``), with the
kit's extra DRC rules left out (``[decks] extra_rules = false``, as a release
of over 10,000 cells runs them; run 008's whole run had stopped in one of
them at the 180-minute time-out). It completed in 50 minutes:

::

   PASS  design, size, bench, structure, placement, antenna, crossings, coverage, grid, equiv,
         parasitics, corners, macros, exceptions, constrained, clocks, sdc, gatesim, power,
         routing, ir, lvs (2844 s), drc (2978 s), goals
   OPEN  electrical   slew/func/slow_1p08V_125C: 165 pins over; worst _111086_/A1 2.693 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 6 pins over; worst hold53998/X 398.5 fF (at most 300)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.17536 ns, u_cir_unit.read_pos[0]_reg/Q to
                      u_cir_unit.z_re[13]_reg/D; 4 of 23741 endpoints
                      hold/func/fast_1p32V_m40C: -0.14227 ns, u_fft_engine.u_token_s1.age[8]_reg/Q to
                      u_fft_engine.u_fft_delay0.u_macro/A_MEN; 91 endpoints (typical -0.11573, slow -0.10238)
   OPEN  mutants      83.333 % (at least 85), 25 of 30 caught
   OPEN  rtl          2 of 11574 registers' next states differ: u_equalizer.mu_error[7], u_equalizer.mu_error[8]
         drc          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
                      note: density was not checked
   SIGNOFF OPEN portofino_demod (not signed off): 24 passed; open: mutants, rtl, slack, electrical

Every miss of that run stood in ``signoff/pending`` with its figure.

Why the flow and sign-off disagreed
-----------------------------------

Three sessions timed run 009's routed database alone, each with one corner's
views, the functional SDC and a SPEF (``/tmp`` scripts, not kept):

::

   cell views            parasitics                      hold (fast)  hold (slow)  setup (slow)
   flow platform's copy  sign-off's fast / slow SPEF     -0.1423      -0.1024      -0.1754
   kit's libs.ref        sign-off's fast / slow SPEF     -0.1793      -0.1692      -0.3465
   kit's libs.ref        flow's nominal SPEF             -0.1600      -0.2392      -0.0772

Two differences, then. Sign-off times the cells with the flow platform's copy
of the kit's Liberty (revision 0.1.3), the flow with the kit's own (0.1.4);
the platform's copy reproduced sign-off's figures to the picosecond. And
sign-off reads the kit's nominal extraction rules at 1.12 times their
capacitance at the slow corner and 0.88 times at the fast one, where the
flow's ECO read nominal capacitance at both. The slew misses were not a
margin question either: 163 of the 165 were the loads of two ``sg13g2_inv_1``
behind tie cells, driving 82 and 79 gate inputs with a constant, which
repair_design passes over.

One difference was not traced: timed alone at the fast corner, the kit's views
and the nominal SPEF read hold at -0.160 ns, where run 009's ECO session, with
both corners loaded, had read +0.03 ns. It was left there, because the flow's
two-corner session on the new views reads sign-off's figures (round 1 below
starts at -0.175 ns setup and -0.142 ns hold, as sign-off did).

Changes (the flow of this run's commit)
---------------------------------------

- Every stage reads the cells' timing views from the flow platform's copy, and
  the SRAMs' from the kit (the platform's SRAM views give each data output a
  maximum load of 6.4e-14 pF, which stopped repair with RSZ-0169 on the first
  try).
- The extraction step writes, beside the nominal SPEF, a slow copy at 1.12
  and a fast copy at 0.88 times the capacitance, and times the stage on them.
- The ECO reads those two SPEFs; it keeps the reset tree from ``rst_n`` (155
  nets and 154 buffers marked ``dont_touch`` during repair); after
  repair_design it gives the driver of any net still over the slew limit the
  largest inverter or buffer; after detailed routing it repairs antennas in up
  to three rounds.
- A second ECO round repairs what the first round's routing left, on the
  extraction of its result, with a hold margin of 0.02 ns.

The ECO stages were run one by one, with the scripts of this run's commit, on
run 009's ``6_route``; the stages before it are run 009's (commit 03aaa61,
whose cell views were the kit's).

ECO round 1
-----------

::

   6_route_extracted: WNS -0.175 ns, TNS -0.404 ns (slow corner, func)   (sign-off: -0.17536)
   eco: reset tree kept, 155 nets and 154 buffers
   [INFO RSZ-0034] Found 25 slew violations.   [INFO RSZ-0038] Inserted 13 buffers in 51 nets.
   eco: _110569_ sg13g2_inv_1 -> sg13g2_inv_8 for slew
   eco: _108604_ sg13g2_inv_1 -> sg13g2_inv_8 for slew
   setup   final | 0 | 55 | 0 | 0 | 4 | +0.0% | 0.137 | ... (sizing only)
   hold    0 | ... | -0.142 | -2.728 | u_fft_engine.u_fft_delay0.u_macro/A_MEN
           final | 0 | 230 | 0 | +0.1% | 0.042 | 0.000 | u_sequencer.ev_index_err[0]_reg/RESET_B
   eco: 309 cells new, resized or fixed
   eco: 600 nets to route again
   detailed route: 3528, 2419, 2386, 5, 1, 0 violations
   [INFO ANT-0002] Found 7 net violations.   antenna round 1: 14 diodes; route 143, 13, 7, 0; 0 nets
   6_1_eco_extracted: WNS 0.000 ns, TNS 0.000 ns (slow corner, func); worst hold -0.02 ns (fast)

The round took 62 minutes, half of it in the two detailed routes. Sign-off on
its finished database, ``--only slack,electrical,antenna,clocks``:

::

   PASS  antenna, clocks
   OPEN  slack       hold/func/fast_1p32V_m40C: -0.015681 ns, u_carrier_store.g_cbuf[0].word[16]_reg/Q to
                     u_sequencer.ch_first[4]_reg/SCD; 1 of 23741 endpoints      setup +0.1821 ns
   OPEN  electrical  slew/func/slow_1p08V_125C: 1 pins over; u_carrier_store.g_cbuf[1].u_cbuf.u_macro/A_DIN[60]
                     0.8063 ns (at most 0.5952)

Setup went from -0.175 ns to +0.182 ns, hold from -0.142 ns on 91 endpoints
to -0.016 ns on one, slew from 165 pins to one, and the reset tree kept its
recovery. The one hold miss read +0.042 ns before routing; the slew miss is an
SRAM data input behind ``wire54218``, a ``sg13g2_buf_1`` that repair_design
inserted in this round, on a net that routed to about 1 mm.

ECO round 2
-----------

The second round starts from round 1's database and its extraction, with a
hold margin of 0.02 ns:

::

   6_2_eco_start: WNS 0.000 ns, TNS 0.000 ns (slow corner, func)
   [INFO RSZ-0034] Found 14 slew violations.   [INFO RSZ-0038] Inserted 4 buffers in 36 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up
   [INFO RSZ-0046] Found 1 endpoints with hold violations.   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 13 cells new, resized or fixed
   eco: 11 nets to route again
   detailed route: 998, 952, 950, 9, 0 violations
   [INFO ANT-0002] Found 1 net violations.   antenna round 1: 1 diode; 0 nets
   6_2_eco_extracted: WNS 0.000 ns, TNS 0.000 ns (slow corner, func); worst hold +0.03 ns (fast)

Its 13 cells took 47 minutes, nearly all of it in the router's pin access and
first passes, which each detailed route repeats over the whole block whatever
the size of the change.

Whole sign-off run on run 010
-----------------------------

``signoff run signoff/portofino_demod.toml -j 8 --record`` on the finished
database of round 2 (``7_finish`` from ``6_2_eco``), extra DRC rules left out
as above; 47 minutes. It writes ``signoff.csv``:

::

   PASS  design, size, bench, placement, structure, antenna, crossings, equiv, coverage, grid,
         macros, parasitics, corners, exceptions, constrained, clocks, sdc, gatesim, power,
         routing, ir, lvs (2628 s), drc (2795 s), goals
   PASS  slack        36 of 36 items passed                 setup_slack_ns=0.18212 hold_slack_ns=0.048095
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst
                      u_carrier_store.g_cbuf[2].u_cbuf.u_macro/A_DOUT[29] 75.03 fF (at most 64)
                      (typical 68.41 fF; the same in shift)
   OPEN  mutants      83.333 % (at least 85), 25 of 30 caught
   OPEN  rtl          2 of 11574 registers' next states differ: u_equalizer.mu_error[7], u_equalizer.mu_error[8]
         drc          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF OPEN portofino_demod (not signed off): 25 passed; open: mutants, rtl, electrical

Every miss stands in ``signoff/pending`` with its figure. A first start of
this run, before the electrical row was written, was stopped after its
electrical check failed on that pin; the slack figures above are those of the
completed run.

The load miss is round 2's own. Its setup repair, with the 0.2 ns margin on a
block already at +0.182 ns, sized ``wire36682`` from ``sg13g2_buf_4`` to
``sg13g2_buf_8`` (its one resize; WNS stayed +0.182 ns). That buffer is the
only load of the 512x64 buffer's ``A_DOUT[29]``, and its larger input with the
moved wire took the SRAM output from under 64 fF to 75 fF. repair_design had
already run in that round, before the sizing. The next round of work: a
repair_design pass after the timing repair, or no setup repair in a round that
starts with setup met.

The project's own checks on the same finished database:

::

   outline: utilization 53.07% (target 53.0%)                         scripts/check_outline.tcl: passed
   scan_shift: 8 chains, 7 x 1,438 and 1 x 1,433 flip-flops, 1 lockup latch: passed
   idle PASS: 11.6% of full load against at most 15%                 scripts/check_power.sh
   quarter PASS: 35.0% of full load against at most 40%
   (idle 10.489 mW, quarter scaled to 2,560 cycles 31.666 mW, full load 90.498 mW, typical corner)

.. image:: 010_routed.png

Not done in this run
--------------------

- The stages before the ECO are run 009's, made with the kit's cell views;
  a build from a clean checkout now reads the platform's views in every
  stage, and has not been run (``make signoff`` has not been run end to end).
- The hand-off views (``flow/views.tcl``) time each corner on the nominal
  extraction, not on the corner-scaled copies that the ECO uses.
- The typical corner is not loaded in the flow; sign-off met hold there
  (the ``slack`` check passed at all three corners).
