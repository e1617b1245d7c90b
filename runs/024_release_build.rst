Release 1.2 build
=================

Run 024 builds the block with ``make signoff`` from a fresh clone of commit
5a7081e into an empty build folder, at eight threads, on one machine, with
no stage taken from another build. It is the build of release 1.2. Its
flow differs from release 1.1's in the core clock tree alone: extra taps for
crowded regions and buffer sizing for clock-pin slew on placement estimates
(run 023, *Tree trials*). The clone started at 09:47 and ended at 12:01
(2 h 14 min, by the build folder's file times): synthesis to the finished
views 1 h 47 min, the sign-off command about 15 min, the project's own
checks about 12 min. The committed views are this build's (commit 1eb42f3);
the whole sign-off run and the release run that follow were run from the
project's root on this build folder at commits 1eb42f3 and ee6f6e8.

Placement equals run 022's, and the tree stage and routing equal run 023's
routed trial: the same figures in every log line compared.

Stages
------

=====================  ==========================================================
stage                  result (slow corner, func, flow's figures)
=====================  ==========================================================
tree (``5_cts``)       WNS 0.000 ns; 2,085 core tree buffers, 158 gates, no dummy
                       load, 51,475 um2; 11 cells from ``clk`` to 10,974
                       flip-flops and 12 to 407; skew 0.555 ns on estimates;
                       worst flip-flop clock-pin slew 0.126 ns on estimates;
                       7 hold buffers (RSZ-0064 left a few endpoints, which
                       later stages repaired)
routing (``6_route``)  WNS -0.063 ns, no overflow, no DRC; 21 antenna nets
ECO round 1            setup -0.739 ns at its start on the extraction, 21
                       antenna nets given diodes, after which one clock net
                       held nine loads and was split (``clkgate_50_0_1_net``,
                       ``flow/clock_fanout.tcl``), 3 hold delay cells;
                       -0.148 ns and hold +0.052 ns extracted
ECO round 2            WNS 0.000 ns, hold -0.013 ns extracted
useful skew            no endpoint missing setup, no clock pin skewed; hold
                       +0.043 ns extracted
clock ECO              no register clock pin to move: the worst clock-pin slew
                       is 0.149 ns over 11,663 pins at slow, under the stage's
                       0.16 ns; ``6_3_skew`` kept as ``6_4_clock``
finished block         WNS 0.000 ns, hold +0.043 ns (flow's extraction)
=====================  ==========================================================

Sign-off
--------

The clone's own whole run (``make signoff``) read **SIGNOFF FAIL** on
``rebuilt`` alone, 28 checks passed: the committed views there were release
1.1's. With this build's views committed (commit 1eb42f3), the whole run
``signoff run signoff/portofino_demod.toml -j 8 --record`` on the same build
folder read the verdict given in `Verdict`_.

Figures from the sign-off report: setup +0.016840 ns (slow), hold
+0.042919 ns (fast), 80.65 mW in the workload at the typical corner, IR drop
0.41% (VDD, 4.96 mV), clock-pin slew at most 95.08 ps at typical, port
registers at most 0.194 ns from the mean, clock skew 0.525 ns, utilization
49.35%, 90,379 standard cells placed, DRC and LVS clean. The worst setup
path is register to register, ``u_pilot_unit.phase_a[0]`` to
``u_pilot_unit.weight_im_b[3]`` (integration report), 0.211 ns less margin
than release 1.1's +0.228 ns and 0.047 ns less than release 1.0's
+0.064 ns; the ECO rounds close setup to the flow's 0.000 ns and no further.

Own checks
----------

Every own check of ``make signoff`` passed, each bad case failing as it
must: ``check-outline`` (49.35%, the frozen die at 3.500:1, at most 54.0%),
``check-power`` (idle 6.131 mW, 8.2% of full load; quarter rate 24.460 mW
scaled, 32.6%; full load 74.936 mW), ``check-lef``, ``check-views`` (every
arc within 1.03 ps of the block at each corner), ``test-clock-split``,
``scan-shift`` (7 x 1,438 and 1 x 1,433 flip-flops, every chain shifts),
``reset-xcheck``, the reset-domain check and ``integration-report``.

Integration report
------------------

::

    core_clk     flip-flops   slow  11383  1.788  2.074  2.313  0.525
    core_clk     clock gates  slow    158  0.976  1.386  1.632  0.655
    core_clk     SRAM clocks  slow      7  1.308  1.440  1.601  0.293
    core_clk     flip-flops   fast  11383  0.778  0.906  1.019  0.241
    core_clk     clock gates  fast    158  0.446  0.614  0.709  0.263
    core_clk     SRAM clocks  fast      7  0.581  0.634  0.698  0.117
    axil_clk     flip-flops   slow    118  2.079  2.165  2.277  0.197
    axil_clk     flip-flops   fast    118  0.929  0.971  1.016  0.087
    core_clk Tree cells: 2086 buffers, 158 clock gates, 0 dummy loads, 51520 um2 in all
      Levels: 9 to 12 buffers from the root to a flip-flop (mean 10.1)
    axil_clk Tree cells: 34 buffers, 3 clock gates, 0 dummy loads, 973 um2 in all
    clock network 3.865 mW of 6.131 mW standard-cell power at idle (63.0%)
    Register to register: slack 0.017 ns
    SRAM read (A_CLK to A_DOUT to register): slack 1.502 ns
    Hold buffers (instances named hold*): 368, 6009 um2 (368 sg13g2_dlygate4sd3_1)
    Tie cells: 1882 (1658 sg13g2_tiehi, 224 sg13g2_tielo)

The columns are count, minimum, mean, maximum and skew in ns, midway between
early and late arrival. The latest core flip-flop is
``u_cir_unit.g_word[32].word[8]`` behind its word gate (2.313 ns), the
earliest ``u_fft_engine.u_line2.high_half`` (1.788 ns). The register
clock's mean is 0.091 ns after the core clock's at the slow corner and
0.065 ns after it at the fast corner. The SRAM read captures stand as in
release 1.1: the floorplan fixes every SRAM's 64 read registers beside its
data pins, the farthest D pin 28.6 to 31.7 um from its data pin
(``2_floorplan.log``), and the worst SRAM read path's register lies 28 um
from its pin.

Against release 1.1 (run 022) the core tree has ten more buffers (the
extra taps and one fanout split buffer), 889 um2 more tree area, a latest flip-flop
0.107 ns sooner, 0.116 ns less skew, 94 fewer hold buffers and
0.105 mW more clock network power at idle (3.865 against 3.760 mW). The
29 buffers that the slew sizing made larger and the nine extra taps both
add to it; how much each adds was not measured.

``scripts/clock_power.tcl`` on the finished block with the idle run's
activity and the block's extraction (typical corner, run by hand with
``POWER_ODB=build/flow/7_finish.odb``, ``POWER_SPEF=build/flow/7_finish.spef``
and the power check's ``idle.vcd``) splits the 3.86 mW of the clock group:
the core tree above the gates 3.346 mW in 207 cells (106 ``sg13g2_buf_8``
1.819 mW, 24 ``sg13g2_buf_16`` 0.967 mW, 43 ``sg13g2_buf_4`` 0.469 mW, 34
``sg13g2_buf_1`` 0.091 mW), the 158 core gates 0.283 mW and the register
clock's tree 0.234 mW (21 buffers and 3 gates); all 161 gates stay closed in
the idle window.

Pictures
--------

``024_routed.png`` is the finished block (``flow/picture.tcl``, 3 um a
pixel). ``024_core_clk_latency.png`` and ``024_core_clk_layout.png`` are
``flow/clock_picture.tcl``, the script of ``make clock-picture``, on the
finished block (run with four threads): the tree viewer's drawing of
``core_clk`` by arrival at the slow corner on the block's extraction, and
every clock net over the outline (port, trunk, columns, taps, regions and
the gates' outputs green, gated branches and leaves yellow, the register
clock magenta).

Verdict
-------

The whole run ``signoff run signoff/portofino_demod.toml -j 8 --record``
from the project's root at commit 1eb42f3, on run 024's build folder, read
**SIGNOFF PASS** with 30 checks passed (``lock``, ``rebuilt`` 7 of 7 and
``electrical`` 19 of 19 among them; frozen, levels and faults not
applicable, and ``record`` not compared since the run wrote
``runs/signoff.csv``).

``signoff run signoff/portofino_demod.toml --release -j 8 --out
build/signoff/release`` on the same build, started at commit ee6f6e8 after
that record was written and with ``signoff/pending`` down to its two rows,
read SIGNOFF FAIL on ``mutants`` alone, 30 checks passed, ``record``
included (17 of 17): 25 of 30 caught (83.333% against 85%) with the main
bench, the tool row ``release-mutants``, with the same survivors as before
(clock-gate enables, an SRAM read enable during writes, carrier-buffer
reads). The notes and the ``pin-table`` target were edited in the working
tree while it ran. It took about 19 minutes.
