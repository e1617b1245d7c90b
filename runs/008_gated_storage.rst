Gated storage and the first ECO round
=====================================

Commit 8d0c5d9 put the input FIFO words, the job queue and the flight table
behind clock gates, 552 of the 959 flip-flops that run 007 left on the
ungated core clock. The run went from synthesis to routing with the flow of
commit e54b64b, and then through the first full ECO round.

::

   synth: 75843 cells, 11516 flip-flops, 161 clock gates, 7 SRAMs
   [INFO RSZ-0032] Inserted 1135 hold buffers.
   5_cts: WNS 0.000 ns, TNS 0.000 ns (slow corner, func)
   power: idle 9.033 mW 10.8%, quarter scaled 28.954 mW 34.6%, workload 83.764 mW
   Metal2 40.65%  Metal3 47.98%  Metal4 7.32%  Metal5 17.83%  overflow 0
   6_1_global_route: WNS -0.418 ns, TNS -19.621 ns (slow corner, func)
   6_route: WNS -0.180 ns, TNS -2.714 ns (slow corner, func)
   6_route_extracted wns_ns=-2.652 tns_ns=-235.815
   6_1_eco_start: WNS -1.965 ns, TNS -710.873 ns (slow corner, func)
       final |  1253 resized | 1224 inserted |  -0.646 |  -216.0 |  398 endpoints
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 15 diodes.
   [ERROR DRT-0352] Input route guides are congested.

.. list-table:: Idle power on the tree database (typical corner, placement parasitics)
   :header-rows: 1

   * - figure
     - run 007
     - this run
   * - idle, standard cells
     - 13.65 mW
     - 9.03 mW
   * - full load, standard cells
     - 85.75 mW
     - 83.76 mW
   * - idle against full load
     - 15.9%
     - 10.8%
   * - quarter rate against full load
     - 38.1%
     - 34.6%

The gates bring idle power well inside its limit. Extraction reads the routed
block at -2.65 ns. The worst path starts at the engine's output position
register, whose single-strength flip-flop drives a long net through a hold
delay cell that the tree stage inserted (2.2 ns), into the pilot unit's
phase register. The ECO round, with wires estimated from the correlated layer
values, repaired 1,253 cells up and inserted 1,224 buffers and reached
-0.65 ns on its own estimate, which reads about 0.5 ns worse than
extraction. Its detailed routing converged to no violation, but the antenna
round that followed inserted 15 diodes and the next routing stopped on
congested guides, so the round saved no database. The ECO stage now saves
after the first routing and lists the remaining antennas instead.

For the power and sign-off figures of this RTL the routed database was
finished without the ECO. On it, with extracted parasitics at the typical
corner, the power check gives 9.56 mW at idle and 30.71 mW at a quarter of
the symbol rate (scaled to 2,560 cycles a symbol) against 88.95 mW at full
load: 10.8% and 34.5%, inside both limits. Not done in this run: a completed ECO, and the
electrical repair (placement buffers over their slew and capacitance limits,
clock-tree nets of fanout 32) that run 007's sign-off asked for.

Whole sign-off run
------------------

``signoff run signoff/portofino_demod.toml -j 8 --record`` ran whole on the
routed database finished without the ECO (func and shift; slow, typical and
fast corners). Lock, design, size, bench, coverage, placement, structure,
grid, crossings, equiv, macros, parasitics, corners, gate simulation,
exceptions, constrained, sdc, power, routing, IR drop, LVS and goals pass.
Recovery, which failed on run 007, passes. The misses:

::

   OPEN  slack      setup/func/slow_1p08V_125C: -3.2068 ns, u_fft_engine.eo_pos[7]_reg/Q to
                    u_pilot_unit.phase_a[8]_reg/D; 468 of 23741 endpoints miss
                    hold/func/fast_1p32V_m40C: -0.018544 ns, u_fft_engine.u_line6.line_re[65]_reg/Q
                    to u_fft_engine.u_line6.line_re[66]_reg/SCD; 6 endpoints miss
   OPEN  electrical slew/func/slow_1p08V_125C: 542 pins over; worst _062494_/B1 4.07 ns (at most 2.507)
                    capacitance/func/slow_1p08V_125C: 168 pins over; worst
                    u_carrier_store.g_cbuf[3].word[53]_reg/Q 633.8 fF (at most 300)
                    fanout/func/slow_1p08V_125C: 11 pins over; worst clkbuf_0_u_demod_in.fifo_clk/X 32
   OPEN  clocks     slew/func/typ_1p20V_25C: 156.29 ps (at most 150), u_fft_engine.u_token_s1.age[2]_reg/CLK
   OPEN  antenna    2 nets: u_carrier_store.g_cbuf[0].word[3] on Metal2 (ratio 356.99),
                    net30644 on Metal3 (ratio 415.60), at most 200
   OPEN  mutants    all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  rtl        2 of 11574 registers' next states differ from the RTL:
                    u_equalizer.mu_error[7], u_equalizer.mu_error[8]
   OPEN  drc        2 of 3 items passed, 12142 s
                    error run: klayout had not finished after 180 minutes (patience = 3 triples
                    every time-out); note: density was not checked
   SIGNOFF FAIL portofino_demod (not signed off): 20 passed; failed: gatesim, ir, record;
         open: mutants, rtl, antenna, drc, slack, clocks, electrical

(gatesim, ir and record failed only on pending rows under which nothing failed;
those rows are gone.) The DRC decks that finished, the kit's front-end, back-end
and well rules and five of its six extra-rule decks, reported no violation. The
sixth extra-rule deck runs single-threaded on the flat layout and was stopped
at the check's 180-minute time-out, which is a miss. The run took 3 h 22 min on
eight cores and wrote ``runs/signoff.csv``.

The worst setup path is the one that the flow's extraction found: the hold
delay cell that the tree stage put on the engine's output position register
(2.36 ns) and a single-strength flip-flop driving 263 fF. The slew and load
misses are placement buffers and long SRAM input nets sized on the
technology LEF's wire values. The tree stage hung the leaf clusters of
eleven gated branches directly on the branch's root buffer.

The ``rtl`` miss comes from synthesis, not from the layout. Every entry of the
equalizer's error-base table lies between 16,385 and 32,512, so bits 15 and 14
of the registered base ``nm_base`` are the constants 0 and 1, and synthesis
replaced those two flip-flops by ties (the netlist has ``nm_base[13:0]`` only).
They enter the error at bits 24 and 23, which are ``mu_error[8:7]``. The check
starts the RTL's two registers from free values, where they can differ from
the constants; the register has no reset, and the bench, which loads it before
the multiply stage reads it, passes on both netlists (gate simulation). An
entry under ``[[retimed]]`` for ``u_equalizer.nm_base`` was tried on this
database with ``--only rtl`` and left the two registers differing, so it was
not kept.
