Correlated estimates, split and balanced clock roots
=====================================================

Run 008 read 2.65 ns worse once extracted than the flow's own estimate, and
its sign-off found placement buffers over the slew and load limits and
gated-branch roots at fanout 32. This run takes run 008's netlist (frozen
RTL, commit 8d0c5d9) through the flow of commit 03aaa61:

- every stage estimates wires with the layer values that the OpenROAD flow
  scripts correlate against the kit's extraction rules, not the technology
  LEF's;
- repair_design keeps 20% slew and load margin, and runs again after the
  tree, at global route and in the ECO;
- clock nets over the fanout limit are split by location after the tree;
- a chain of clock buffers at the root of ``s_axil_aclk`` brings the register
  clock's mean arrival to the core clock's;
- series chains of ``rebuffer`` cells that setup repair leaves are removed,
  and setup repaired again;
- setup and hold are repaired at global route, before detailed routing;
- up to three antenna rounds follow detailed routing;
- each bus keeps its bits together and in order on its edge.

The stages from the tree on were run one by one on this placement with the
scripts of commit 03aaa61; the placement itself was made by the same commit's
scripts less the ``rebuffer`` clean-up procedure, which placement does not call.

::

   4_place: WNS -0.586 ns, TNS -37.393 ns (slow corner, func)
   [INFO RSZ-0038] Inserted 2348 buffers in 281 nets.
   clock split: 44 buffers on 17 nets
   clock balance: mean arrival core_clk 3.142 ns, axil_clk 0.907 ns
   clock balance: 23 buffers ahead of s_axil_aclk; mean arrival core_clk 3.142 ns, axil_clk 3.121 ns
   5_1_tree: WNS -1.006 ns, TNS -101.365 ns (slow corner, func)
   rebuffer chains: 9 of at least 4 cells, 161 cells removed
   rebuffer chains: 2 of at least 4 cells, 42 cells removed
   [INFO RSZ-0032] Inserted 1413 hold buffers.
   5_cts: WNS 0.000 ns, TNS 0.000 ns (slow corner, func)
   Metal2 41.05%  Metal3 49.20%  Metal4 7.07%  Metal5 18.33%  overflow 0
   6_1_global_route: WNS -0.825 ns, TNS -149.297 ns (slow corner, func)
   final |  0 | 808 | 793 | 0 | 770 | +0.4% | -0.152 | -185.0 | -2.4 | 52 | u_fft_engine.u_mult3.out_re\[18\]_reg/D
   rebuffer chains: 4 of at least 4 cells, 72 cells removed
   [INFO RSZ-0032] Inserted 214 hold buffers.
   6_1_global_repair: WNS -0.586 ns, TNS -7.232 ns (slow corner, func)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 13 net violations.      (then 1, 1, 0 after three rounds)
   6_route: WNS -0.241 ns, TNS -0.623 ns (slow corner, func)
   6_route_extracted wns_ns=-0.077 tns_ns=-0.077

The first tree of this run showed why the crossings between the two clocks
were short: the register port sits at the west edge beside its clock pin,
so its tree arrived 2.3 ns before the core clock's. Core-to-register paths
lost that much setup (rst_n into the register port's read data reached
-0.51 ns), and register-to-core paths needed 1.8 ns of hold delay cells. The
same tree showed a chain of 39 ``sg13g2_buf_1`` within 26 um, 4 ns of delay,
on an FFT multiplier path that setup repair then failed on; removing such
chains took TNS from -13.0 to -8.6 ns before the second repair.

Extraction now reads the routed block within 0.17 ns of the router's
estimate, and better than it: -0.08 ns on one endpoint, against -2.65 ns and
468 endpoints for run 008. The worst path is an SRAM read: 6.77 ns from the
512x64 buffer's clock to ``A_DOUT[41]``, then three wire buffers (0.8 ns) to
its read register. Detailed routing converged in six iterations; each antenna
round ran the router's first passes again, about 20 minutes each.

.. image:: 009_routed.png

Sign-off without the ECO
------------------------

The routed database was finished without the ECO (``7_finish`` from
``6_route``) and judged with ``signoff run -j 6 --only`` every layout and
timing check but DRC, which ran on its own (the design-level checks are those
of run 008's whole run, on the same netlist and RTL):

::

   PASS  placement, structure, grid, crossings, equiv, parasitics, corners, exceptions,
         constrained, sdc, macros, gate simulation, power, routing
   PASS  antenna (run 008: 2 nets), clocks (fanout and port skew met in both modes)
   OPEN  slack      setup/func/slow_1p08V_125C: -0.17536 ns, u_cir_unit.read_pos[0]_reg/Q to
                    u_cir_unit.z_re[13]_reg/D; 4 of 23741 endpoints miss, by 0.4038 ns in all
                    hold/func/fast_1p32V_m40C: -0.14227 ns, u_fft_engine.u_token_s1.age[8]_reg/Q to
                    u_fft_engine.u_fft_delay0.u_macro/A_MEN; 91 of 23741 endpoints miss
                    hold/func/typ_1p20V_25C: -0.11573 ns; 32 endpoints
                    hold/func/slow_1p08V_125C: -0.10238 ns, u_cir_unit.g_word[26].word[28]_reg/Q to
                    u_cir_unit.g_word[54].word[11]_reg/SCD; 25 endpoints
   OPEN  electrical slew/func/slow_1p08V_125C: 165 pins over; worst _111086_/A1 2.693 ns (at most 2.507)
                    capacitance/func/slow_1p08V_125C: 6 pins over; worst hold53998/X 398.5 fF (at most 300)

Setup went from -3.21 ns on 468 endpoints (run 008) to -0.18 ns on 4, and
slew from 542 pins to 165, with the worst 7% over the limit instead of 62%.
Recovery, which failed on run 007, passes. Hold is new: the flow's view of its
own nominal extraction reads the worst hold at +0.03 ns at the fast corner,
where sign-off reads -0.14 ns; the gap between the two is not explained yet.

The project's own checks on the same finished database:

::

   outline: utilization 52.97% (target 53.0%)                    scripts/check_outline.tcl
   scan_shift: passed (7 x 1,438 and 1 x 1,433 flip-flops, one lockup latch)
   idle PASS: 11.6% of full load against at most 15%            scripts/check_power.sh
   quarter PASS: 35.0% of full load against at most 40%
   (idle 10.486 mW, quarter scaled to 2,560 cycles 31.659 mW, full load 90.487 mW, typical corner)

Idle power rose from 9.56 mW (run 008) to 10.49 mW, all of it in the clock
network (7.28 mW to 8.20 mW); the tree is larger by the 23 buffers at the
register clock's root and the 44 split buffers, and was rebuilt on a new
placement, so the share of each was not separated.

ECO round
---------

The ECO stage of commit 03aaa61 estimated the routed wires from the global
routes; its setup repair stopped in rebuffering:

::

   6_1_eco_start: WNS -0.592 ns, TNS -7.237 ns (slow corner, func)
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_fft_engine.u_stage6.out_re\[3\]_reg/Q' and net 'u_fft_engine.x6_re\[3\]' at grid
   (3747600, 673200): found route to 2 pins, expected 3

The stage now reads the SPEF of the extraction step, and setup repair there
sizes and swaps cells without buffering. On it the round starts at the
extracted figure, and sizing alone repaired the setup view:

::

   6_1_eco_start: WNS -0.077 ns, TNS -0.077 ns (slow corner, func)
   final |  0 |  49 |  0 |  0 |  0 | +0.0% |  0.129 | -182.2 |  0.0 |  4 | u_carrier_store.g_cbuf\[2\].word\[41\]_reg/D

A first try with a hold margin of 0.2 ns, to cover the gap to sign-off's hold,
put 12,513 endpoints under hold repair and was stopped; the margin stays at
0.08 ns (300 hold buffers).

With that margin the round inserted 300 hold buffers, touched 745 cells and
1,452 nets, and its detailed routing converged to no violation; seven nets
were left over the antenna rule (the round repairs no antenna). Its own
extraction read ``6_1_eco: WNS 0.000 ns, TNS 0.000 ns``. Sign-off on the
finished ECO database, ``--only slack,electrical,antenna,clocks,routing,placement``:

::

   PASS  placement, clocks
   FAIL  antenna    7 nets: eo_tag[8] on Metal3 at hold54199/A (ratio 232.18), eo_tag[9] on Metal3
                    (240.89), rst_n on Metal4 at fanout20559/A (321.01) and 4 more, at most 200
   OPEN  electrical slew/func/slow_1p08V_125C: 164 pins over; worst _111086_/A1 2.693 ns (at most 2.507);
                    capacitance met
   OPEN  slack      recovery/func/slow_1p08V_125C: -0.45169 ns, rst_n to u_cir_unit.pass[12]_reg/RESET_B;
                    40 of 745 endpoints miss
                    setup/func/slow_1p08V_125C: -0.31879 ns, rst_n to u_sequencer.ch_spread[5]_reg/D;
                    34 of 23741 endpoints miss
                    hold met at every corner in both modes

The round mended hold and load, but the reset tree came out worse: the net
from the ``rst_n`` pin to its first buffer now breaks the antenna rule on
Metal4, so it was routed again, and all 15 paths in the sign-off's setup
report (setup and recovery) start at ``rst_n``. The slew misses
were not touched: repair_design on the extracted wires found 13 slew
violations where sign-off counts 164. The figures in ``signoff/pending`` stay
those of the database without the ECO, which every check but DRC judged; the
next round needs the reset tree held or repaired for recovery, and the
antenna repair that this round leaves out.
