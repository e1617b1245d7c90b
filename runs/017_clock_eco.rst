Clock ECO stage: clock-pin slew and port-register spread
========================================================

Run 017 finishes run 015's build with the clock ECO stage of commit 9f03b73
(``flow/eco_clock.tcl``, stage ``6_4_clock`` between the useful-skew stage
and the finished block). It is the same fresh-clone build as runs 014 and
015 (an empty build folder, commit 60bbbe4 up to routing), which ``make
handoff`` brought to 9f03b73 in the same clone: the useful-skew stage ran
again, because its file changed, and kept its input as before; the clock
stage, the finished block and the views followed. Every stage ran at eight
threads.

Cause
-----

Run 015's whole sign-off failed only ``clocks``:

* ``slew/func/typ_1p20V_25C`` and ``slew/shift/typ_1p20V_25C``: 244.71 ps
  against 150 ps at ``u_demod_out.read_ptr[0]_reg/CLK``, 2 of 11,500 clock
  pins over.
* ``port_skew/func/slow_1p08V_125C/core_clk``: 0.589 ns against 0.5 ns,
  ``u_carrier_store.read_stage1[2]_reg/CLK`` at 3.349 ns against the port
  registers' mean of 2.76 ns, 4 of 1,116 port registers over.

Both come from one net of the tree stage. ``repair_clock_nets`` (at its
default maximum wire length of 1,471 um) put one long-wire buffer,
``wire51911`` (``sg13g2_buf_16``), on ``net51901``, which it then drives
over about 1,000 um: to ``clkbuf_leaf_27_clk_regs`` beside it, to the clock
pins of ``u_equalizer.rc_valid`` and ``u_demod_out.read_ptr[0]`` (0.255 and
0.305 ns of slew at the slow corner on the flow's extraction), and to
``clkbuf_leaf_34_clk_regs`` about 1,000 um away (0.371 ns at its input),
whose registers include the four late carrier-output registers
``u_carrier_store.read_stage1/2[2,3]`` (3.516 ns late arrival at the slow
corner against 2.89 ns for all registers of the clock). The register tree
as a whole sits behind 16 ``delaybuf`` cells that the tree builder added
to balance it against the gated branches; the trunk net after them,
``delaynet_16_core_clk``, runs past the carrier store at 2.97 ns.

A diagnostic session with the typical cell views and the nominal extraction
(not committed) read the same 244.7 ps on ``read_ptr[0]`` as sign-off, and
0.8 of the flow's slow-corner slew on the three worst pins.

Fix
---

The tree stage was left as it is: a change there reruns the tree, routing,
both ECO rounds and the later stages (about five hours at eight threads).
A scratch trial on run 015's placement with ``repair_clock_nets
-max_wire_length 400`` (not committed) cut the worst clock slew at the slow
corner from 0.540 to 0.140 ns but moved ``read_stage1[2]`` by only 29 ps
on placement estimates, so a shorter wire limit alone would not have closed
the port-register item.

The clock ECO stage moves a register clock pin to another clock net of the
same tree branch (the same clock gate or clock port above it), without
adding a cell, where the pin reads more than 0.16 ns of slew at the slow
corner, or where a port register's late arrival lies more than 0.40 ns from
the mean of its clock's port registers. The target net must have room under
the fanout limit of eight, loads at no more than 0.12 ns of slew, lie within
300 um, and for a port register bring the arrival inside the window. The
pins with the fewest targets choose first. Hold repair with a setup
margin, the endpoint hold repair, load and slew repair, legalization of
new cells only, and routing of the touched nets follow, as in the
useful-skew stage (``flow/eco_route.tcl``, which both stages now source).

The stage's log (``build/flow/6_4_clock.log``):

::

   eco_clock: core_clk: 1105 port registers, mean arrival 2.964 ns
   eco_clock: axil_clk: 118 port registers, mean arrival 3.336 ns
   eco_clock: 187 register clock pins to move; worst clock-pin slew 0.305 ns over 12404 pins
   eco_clock: u_carrier_store.read_stage1\[3\]_reg/CLK (arrival 3.516 ns against a mean of 2.964 ns) moves from clknet_leaf_34_clk_regs to delaynet_16_core_clk, 12 um away, whose loads read 2.966 ns arrival and 0.105 ns slew
   (the same for read_stage2[3], read_stage2[2] and read_stage1[2])
   eco_clock: u_demod_out.read_ptr\[1\]_reg/CLK (slew 0.174 ns) moves from clknet_4_14__leaf_clk_regs to clknet_leaf_31_clk_regs, 205 um away, whose loads read 3.202 ns arrival and 0.053 ns slew
   eco_clock: u_demod_out.read_ptr\[0\]_reg/CLK (slew 0.305 ns) moves from net51901 to clknet_leaf_31_clk_regs, 199 um away, whose loads read 3.202 ns arrival and 0.053 ns slew
   eco_clock: u_equalizer.rc_valid_reg/CLK (slew 0.255 ns) moves from net51901 to clknet_leaf_35_clk_regs, 216 um away, whose loads read 3.169 ns arrival and 0.042 ns slew
   eco_clock: 7 pins to move, 180 without a target
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0038] Inserted 2 buffers in 7 nets.
   eco_clock: 9 cells new, resized or fixed
   eco_clock: 9 nets to route again
   6_4_clock_extracted: WNS 0.000 ns, TNS 0.000 ns (slow corner, func)
   6_4_clock_extracted: hold worst slack 0.023 ns (fast corner, func)
   6_4_clock_extracted: 0 pins over their slew or load limit (slow corner); SRAM outputs' largest load 56.94 fF on u_carrier_store.g_cbuf\[0\].u_cbuf.rdata[51]

The 180 pins without a target are early port registers of
``u_fft_engine`` (about 2.51 ns, 0.45 ns before the stage's mean). The
stage reads late arrivals, which carry the 5% derate, and its own set of
port registers (1,105 flip-flops against sign-off's 1,116), so its mean
(2.964 ns) lies above sign-off's (2.76 ns, midway between early and late);
sign-off read those registers inside its window. The stage took 33 minutes,
15 of them in detailed routing.

Sign-off
--------

The first whole ``signoff run -j 8 --record`` on run 017 passed every item
of ``clocks`` and failed only the three pending rows ("nothing fails under
the pending row: remove the row"); every other check passed as below.
Commit 956381b emptied ``signoff/pending``. The second whole run, at
956381b:

::

   PASS  clocks       16 of 16 items passed, 640 s
   figures: ... setup_slack_ns=0.063552 hold_slack_ns=0.022777 ...
   SIGNOFF PASS portofino_demod: 29 passed; not applicable: lock, frozen, levels, faults, record

=================================================  =====================================================
item                                               run 017 (run 015)
=================================================  =====================================================
``port_skew/func/slow_1p08V_125C/core_clk``        0.390 ns, ``u_fft_engine.u_token_s7.age[2]`` at 2.37
                                                   ns against a mean of 2.759 ns (0.589 ns)
``slew/func/typ_1p20V_25C`` and ``shift``          110.96 ps at
                                                   ``u_fft_engine.u_token_s3.kind[0]_reg/CLK`` (244.71 ps)
setup, slow corner                                 +0.064 ns (+0.063 ns)
hold, fast corner                                  +0.023 ns (+0.028 ns), at an SRAM address pin
IR drop                                            VDD 13.0 mV (1.09%), VSS 0.93 mV (0.08%), as before
mutants, whole run                                 29 of 30 and 16 of 20
DRC, LVS                                           no violation (main decks); 12 of 12
=================================================  =====================================================

``repair_design`` in the stage inserted two ``sg13g2_buf_1``
(``fanout54261``, ``fanout54262``) on the scan-enable net of three clock
gates' ``SCE`` pins, whose placement estimate counted its eight antenna
diodes as loads; sign-off counts no antenna diode toward fanout. No other
cell changed.

Own checks on the same database (``build/flow/7_finish.odb``, views of
commit 6605419), each with its bad case: outline 53.12% (105,071 standard
cells), power at idle 10.30 mW (11.3% of full load) and at quarter rate
31.69 mW (34.8% of 91.07 mW), LEF (275 pins, supply pins, obstructions),
views (every setup, hold and clock-to-output arc within 0.96 ps at slow,
typical and fast), scan shift through all eight chains, four-state reset
and reset domains all passed. ``make integration-report`` ran after the
sign-off run and read every section ("Not computed: none"); ``doc/pins.txt``
from ``make pin-table`` equals run 015's.

Repeatability
-------------

Run 016, the second fresh clone (built into its own empty build folder from
commit 32a8bea, and stopped in the second ECO round last time), was brought
to commit 956381b and finished with ``make handoff`` at eight threads while
run 017's sign-off ran. Every stage's product equals run 017's once dates
are left out: the final netlist ``7_finish.v`` byte for byte, the DEF and
every SPEF without their date and program lines, the GDS with the dates of
its library and cell records cleared, and every Liberty, LEF, SDC and stub
view byte for byte. The ``.odb`` files differ as files, as in runs 014 and
016 before; the difference was not traced. A rebuild from an empty build
folder on this machine therefore gives the signed-off block.

Commit a3f53d7 changed only the header comment of ``flow/eco_clock.tcl``,
which changes the clock stage's input hash. ``make handoff`` in run 017's
clone at that commit ran the clock stage, the finished block and the views
again, and gave the same netlist byte for byte and the same DEF, SPEF and
GDS but for their date fields, with the same seven moves in the log.


Release bar
-----------

``signoff run --release`` judges the mutants with the main bench alone. On
run 017 it was run at three commits, each changing only documents, the CI
summary or the pending list, and read the same every time:

=======  ===========  ================================================  =====================
commit   run          verdict                                           mutants, all modules
=======  ===========  ================================================  =====================
956381b  release      SIGNOFF FAIL, 29 passed, failed: mutants          25 of 30 (85% needed)
2640b50  release      SIGNOFF FAIL, 29 passed, failed: mutants          25 of 30
4fb1643  release      SIGNOFF FAIL, 29 passed, failed: mutants          25 of 30
4fb1643  whole        SIGNOFF PASS, 30 passed                           29 of 30 with the
                                                                        extra bench
=======  ===========  ================================================  =====================

Each release run set aside mutant 14 (``sram_512x64`` read enable during
writes) by rule and left the same five survivors (sign-off's notes, release run at
commit 4fb1643)::

  survivor 4 (all): rtl/carrier_store.sv:37: 'take && eo_kind == KIND_Z' stuck at 1, in the logic of u_carrier_store.z_even
  survivor 8 (all): rtl/sequencer.sv:327: u_sequencer.flight is never reset
  survivor 19 (all): rtl/sram_64x64.sv:17: '~write' stuck at 1 in 'enable & ~write', in the logic of u_fft_engine.u_fft_delay1.rdata
  survivor 20 (all): rtl/clock_gate.sv:10: u_cir_unit.g_word[63].u_gate_word.enable stuck at 1 at pin GATE of u_cir_unit.g_word[63].u_gate_word.u_cell
  survivor 25 (all): rtl/fft_engine.sv:117: bit 3 of the value after 'tag_read <= tag_read + 4'd1;' stuck at 0, in the logic of u_fft_engine.tag_read (Yosys's $mux, pin Y, bit 3 of 4)

Commit 4fb1643 put the item into ``signoff/pending`` as a tool row under the
project's key ``release-mutants``. The whole run at that commit read SIGNOFF
PASS with the row, with every figure equal to the run at 956381b (setup
+0.063552 ns, hold +0.022777 ns, 95.924 mW) and ``record`` passing against
``runs/signoff.csv``. The release run at that commit still fails on the
mutant check alone, so the row does not change a release's verdict.

Retry of the tool row
---------------------

The release bar was tried again at commit d9fc754 with sign-off 1.6d. This
machine held no build database, and a whole ``make signoff`` takes longer than
runs 013 and 017 show was left before the record had to be committed, so
``signoff run --release`` itself was not repeated; sign-off refuses
``--release`` with ``--only``. What was run instead is the mutant check alone,
``signoff run CONFIG --only mutants -j 12``, with a copy of
``signoff/portofino_demod.toml`` that drops the ``[[extra_bench]]`` table, so
that the mutants are judged by the main bench alone, as a release judges them.
The copy was not committed. It read (187 s)::

  FAIL  mutants      1 of 2 items passed, 187 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

with mutant 14 set aside by rule and the same five survivors (4, 8, 19, 20,
25) as the three release runs above, plus four survivors in the control draw (90,
100, 103, 107), which passed with 16 of 20 caught where 14 are needed. Each survivor's proof log
(``mutants/proofs/proofN.log``) is empty: ``yosys-abc`` runs under
``prlimit --cpu=20`` and is killed before it prints a verdict, as before. The
row stays open.
