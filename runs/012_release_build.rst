Release build: ECO rounds, a last ECO stage and the whole sign-off
===================================================================

Run 012 finishes run 011's clean build. Its stages up to routing are run
011's, built by ``make`` from an empty build folder and committed files
alone. The ECO rounds ran again from ``6_route`` with the committed code of
fb590e1, then the new last ECO stage (``6_3_skew``, commits f40ab48 and
580aa63), the finished block, its views, the whole sign-off run and the
project's own checks. Every stage ran at eight threads.

A second clone of commit f434031, built into another empty build folder at
the same time, gave byte-identical ``1_synth.v``, ``2_floorplan.odb``,
``3_pdn.odb``, ``4_1_global.odb``, ``4_place.odb``, ``5_cts.odb`` and
``6_route.odb`` (SHA-256 of ``6_route.odb`` ``003e3241e212c89e...`` in both).
It was stopped after routing to free the cores. The flow files that those
stages read are the same at the release commit, so a fresh clone of it
repeats them.

ECO
---

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - extracted, sign-off's cell views and scaled capacitance
     - note
   * - routed (run 011)
     - \-
     - setup -0.575 ns, hold -0.065 ns, 36 pins over a limit
     - 14 antenna nets
   * - round 1
     - 137 min
     - setup -0.050 ns, hold -0.020 ns, 3 pins over a limit
     - 250 hold buffers, 48 cells sized, 3 antenna rounds; a second build
       ran beside it
   * - round 2
     - 65 min
     - setup -0.016 ns, hold +0.029 ns, 10 pins over a limit
     - 1 antenna round
   * - last stage
     - 58 min
     - setup met, hold +0.029 ns, no pin over a limit; SRAM outputs at most
       57.04 fF
     - 1 antenna round
   * - finish and views
     - 12 min
     - as the last stage
     - GDS, extraction, three timing models, LEF, SDC, stub

Round 1 repeated run 011's first round exactly (same log lines and the same
extraction). Round 2 kept the reset tree's first two levels only and sized
the buffers beside SRAM outputs. Its setup repair moved the worst endpoint
from ``u_equalizer.nm_base[8]`` (-0.050 ns) to
``u_carrier_store.g_cbuf[0].word[37]`` and stopped there at -0.015 ns (flow's
view), with one hold buffer.

Two misses were left after round 2:

* The SRAM read path from ``g_cbuf[0]``'s ``A_DOUT[37]`` to ``word[37]``:
  the SRAM's clock-to-output is 6.902 ns at the slow corner, the register
  sits 500 um east of the SRAM's data pin behind a ``sg13g2_buf_4`` and a
  ``sg13g2_buf_16``, and the scan flop's setup is 0.325 ns. The SRAM output's
  load limit keeps the first buffer small. The register launches into a path
  with 5.38 ns to spare and takes its data with 2.51 ns of hold.
* ``fanout53530``, an ``sg13g2_buf_1`` placed by repair, drove 0.42 pF
  against 0.30 pF on its extracted wires, with 9 pins behind it over the slew
  limit (2.66 ns against 2.51 ns). The round's own estimate had read no pin
  over a limit.

Both fall to the last stage (``flow/eco_skew.tcl``). It gives each pin over
a limit on the extraction the ECO rounds' fix (here ``fanout53530`` became
``sg13g2_buf_16``), and gives an SRAM read capture that misses setup, whose
register has at least 1 ns of launch slack and 0.5 ns of hold slack, an
``sg13g2_buf_1`` of its own in front of its clock pin. It then repairs hold
and load and routes the touched nets:

::

   eco_skew: start setup -0.016 ns, hold 0.029 ns, 10 pins over limits, 0 antenna nets
   eco: fanout53530 sg13g2_buf_1 -> sg13g2_buf_16 for net53520
   eco_skew: u_carrier_store.g_cbuf[0].word[37]_reg gets sg13g2_buf_1 on its clock pin (setup -0.016 ns, launch slack 5.381 ns, hold slack 2.506 ns)
   eco_skew: 9 cells new, resized or fixed
   eco_skew: 4 nets to route again
   6_3_skew_extracted: WNS 0.000 ns, TNS 0.000 ns (slow corner, func)
   6_3_skew_extracted: hold worst slack 0.029 ns (fast corner, func)
   6_3_skew_extracted: 0 pins over their slew or load limit (slow corner); SRAM outputs' largest load 57.04 fF on u_carrier_store.g_cbuf\[3\].u_cbuf.rdata[43]

The stage's log also printed ``WNS -4.905 ns, TNS -22.813 ns`` once, right
after the insertion. The path report that the same step wrote lists no
violated path, the setup repair that followed found no violation, and the
extraction above is the figure. The cause of that one reading was not traced.

Whole sign-off run
------------------

``signoff run signoff/portofino_demod.toml -j 8 --record`` on the finished
block read SIGNOFF PASS: 29 checks passed, and lock, frozen, levels, faults
and record had nothing to judge (the build ran in a checkout of its own, so
the lock comparison was not applicable there; ``signoff lock`` passed in the
project's own checkout). Its figures are in ``signoff.csv``.

=====================  ===============================================
figure                 run 012
=====================  ===============================================
setup slack            +0.0128 ns (slow corner, func)
hold slack             +0.0295 ns (fast corner)
power                  95.70 mW (typical corner, workload run)
cells after synthesis  75,825 (sign-off's count)
wire length            5.137 m
DRC                    no violation in the kit's main decks
LVS                    12 of 12 items, SRAMs as black boxes
RTL match              7 of 7
gate simulation        24 of 24
mutants                29 of 30 and 16 of 20, with the extra bench
coverage               99.9% lines, 99.5% branches
electrical             19 of 19 items
IR drop                VDD 0.92%, VSS 0.09%
=====================  ===============================================

The release run
---------------

``signoff run --release -j 4`` was started on the same build after the
whole run. The machine stopped while its DRC stage ran, and its build folder
was lost with it, so the release run has no verdict. A release judges the
mutants with the main bench alone. That judgement was repeated on its own,
with the extra bench taken out of a copy of the configuration and ``patience =
10`` added, ``signoff run --only mutants -j 6`` at commit 57c3755 (the RTL
and bench of run 012) read:

::

   FAIL  mutants      1 of 2 items passed, 398 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
           note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 4 (all): rtl/carrier_store.sv:37: 'take && eo_kind == KIND_Z' stuck at 1, in the logic of u_carrier_store.z_even
           note: survivor 8 (all): rtl/sequencer.sv:327: u_sequencer.flight is never reset
           note: survivor 19 (all): rtl/sram_64x64.sv:17: '~write' stuck at 1 in 'enable & ~write', in the logic of u_fft_engine.u_fft_delay1.rdata
           note: survivor 20 (all): rtl/clock_gate.sv:10: u_cir_unit.g_word[63].u_gate_word.enable stuck at 1 at pin GATE of u_cir_unit.g_word[63].u_gate_word.u_cell
           note: survivor 25 (all): rtl/fft_engine.sv:117: bit 3 of the value after 'tag_read <= tag_read + 4'd1;' stuck at 0, in the logic of u_fft_engine.tag_read (Yosys's $mux, pin Y, bit 3 of 4)

The control draw passed (16 of 20). A release therefore fails this bar on
run 012. The five survivors are those of *portofino-demod design review*,
section "Surviving mutants": one cannot change anything and four change only
the gating that the extra bench's probes check. The proofs that would
replace them ran as ``prlimit --cpu=20 ... yosys-abc`` at ``patience = 10``
as at the default (``mutants/proofs/proof0.log.cmd`` to ``proof5.log.cmd``),
and their logs are empty, so the setting that multiplies the tools'
time-outs did not reach them. The delay-line survivor (19) was read against
``rtl/fft_delay_sram.sv``: the read word is taken at the odd tick after each
read, before the write-through of the next write can reach it, so no port
shows it either.

Own checks
----------

``make signoff`` runs these after the sign-off command. Every one passed on
run 012's database, and each bad case failed as it must.

===============================  =========================================================
check                            run 012
===============================  =========================================================
outline and utilization          53.08%, 104,776 standard cells
power, typical corner            idle 10.595 mW (11.7%), quarter rate 31.850 mW (35.1%),
                                 full load 90.822 mW; SRAMs 0.002, 2.947 and 11.189 mW;
                                 clock network 8.317 mW at idle
LEF abstract                     275 pins, size, supply pins and obstructions match
timing models                    within 1.07 ps of the routed block at every corner
scan shift                       7 x 1,438 and 1 x 1,433 flip-flops, lockup latch at
                                 chain 0 position 118, no chain inverts
four-state reset                 no control output unknown
reset domains                    no crossing of a pin-reset register
===============================  =========================================================

The quarter-rate figure is scaled from 30.741 mW, measured over 2,701 cycles.
``check-views`` also notes that the models leave out the timing derates,
which add up to 347 ps of setup at the slow corner, and that the earliest
clock-to-output of ``s_axil_*ready`` comes up to 143.9 ps sooner than the
models' figure.

Integration report
------------------

``make integration-report`` (``scripts/integration_report.tcl``) read the
finished block:

* ``core_clk`` insertion delay 2.373, 2.789 and 3.142 ns (minimum, mean,
  maximum) at the slow corner, skew 0.769 ns, and 0.988, 1.177 and 1.369 ns
  at the fast corner. ``s_axil_aclk`` 3.047, 3.078 and 3.121 ns slow, 1.332,
  1.347 and 1.362 ns fast.
* The tree holds 3,112 buffers on the core clock. The register clock's root
  chain of 24 ``sg13g2_buf_8`` adds 2.448 ns to match the core clock.
  Balancing delay is 48.9% of the latest late arrival, 3.299 ns.
* 1,868 hold buffers, 30,544 um2.
* Worst SRAM read path +0.013 ns over 755 um.
* Global-route usage: Metal2 13.8%, Metal3 22.2%, Metal4 5.4%, Metal5 11.7%.

The report counts only tie cells, buffers and inverters as constant drivers,
so it misses a ``sg13g2_nor2_2`` whose inputs are both tied.
