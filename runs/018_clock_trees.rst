Clock trees by structure, read registers at their pins, shared tie cells
========================================================================

Run 018 rebuilds the block from the floorplan to the tree stage with clock
trees that the flow builds by structure, SRAM read registers fixed beside
their data pins, and tie cells shared between nearby loads. The RTL,
constraints, limits and testbench are those of release 1.0. Each tree trial
ran the tree on the same placed database of the release 1.0 flow (its
``4_place.odb``, rebuilt here from commit 79a1e89) with a scratch script
that builds the tree, legalizes it and writes the database without timing
repair. Each trial was judged on placement estimates with the tree report
(``flow/clock_report.tcl``), and from the fourth on also on global-route
estimates (a global route of the whole block and ``estimate_parasitics
-global_routing``). The trials' scripts are not committed. The committed
flow is the seventh trial's, and its tree stage ran on the new placement
at commit 2e0a1b3.

Cause
-----

Release 1.0's tree (the stock tree builder, run 017) on this placement, at
the tree stage before repair:

* 3,223 core tree buffers (1,737 ``sg13g2_buf_16``) in 118,714 um2, 13 to 26
  cells between ``clk`` and a flip-flop.
* Core clock at the flip-flops, slow corner: mean 3.246, min 2.932, max
  3.878 ns, skew 0.946 ns on placement estimates, and mean 3.179, max 3.629,
  skew 0.844 ns on global-route estimates. The finished block of run 017
  read mean 2.759, max 3.138 and skew 0.782 ns.
* Worst flip-flop clock-pin slew 0.540 ns at the slow corner on placement
  estimates. The tree stage's new slew check fails on it (limit 0.30 ns),
  which is the check's bad case.

The tree builder balances gated branches against ungated flip-flops with
delay buffers and dummy loads above the gates, which toggle at idle, and it
drives most of that part with ``sg13g2_buf_16``.

Trials
------

Figures are for the core clock's flip-flops at the slow corner, in ns.
"Est." is on placement estimates and "GR" on global-route estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - buffers
     - um2
     - est. mean / max / skew
     - GR max / skew
     - worst slew
   * - 1.0
     - stock tree builder (run 017's flow)
     - 3,223
     - 118,714
     - 3.246 / 3.878 / 0.946
     - 3.629 / 0.844
     - 0.540
   * - 1
     - H-tree to 16 taps, region clustering, gated branches under a driver
     - 1,948
     - 38,434
     - 2.651 / 3.232 / 0.961
     - \-
     - 0.370
   * - 2
     - leaves over 120 um and branches over 400 um one size up
     - 1,948
     - 47,566
     - 2.627 / 3.024 / 0.799
     - \-
     - 0.212
   * - 4
     - branches spanning over 700 um one level deeper and one trunk level
       higher, 32 taps, register clock under a trunk copy
     - 2,038
     - 51,524
     - 2.656 / 3.009 / 0.700
     - 2.382 / 0.471
     - 0.211
   * - 5
     - taps in the band between the SRAM rows
     - 2,041
     - \-
     - 2.604 / 2.953 / 0.737
     - 2.592 / 0.797
     - 0.211
   * - 6
     - the ungated regions' stand-in buffer at fanout one
     - 2,043
     - 51,645
     - 2.598 / 2.953 / 0.737
     - 2.331 / 0.536
     - 0.211
   * - 7
     - column nodes and taps ``sg13g2_buf_8``, two stand-ins for ungated
       flip-flops
     - 2,063
     - 50,571
     - 2.675 / 2.987 / 0.627
     - 2.458 / 0.488
     - 0.211

Trial 3 stopped in its tree script (a row-pair node with 11 loads) and was
replaced by trial 4, which hangs the taller branches on the nearest column
node with room.

*Trial 1.* The first tree met the buffer and area targets at once, but its
skew followed the span of the gated branches. A branch's mean arrival rose
from 2.38 ns for a compact branch to 3.02 ns for ``u_fft_engine.u_gate_control``,
whose 185 loads span 2,922 um (width plus height), about 0.22 ns for each
1,000 um of span. The 64 ``u_cir_unit.g_word[*]`` gates (37 loads each,
spanning 900 to 1,600 um) read 2.65 to 2.90 ns. Its worst clock-pin slew
(0.370 ns) came from leaf buffers ``sg13g2_buf_4`` over sparse loads.

*Trial 2* sized leaves and branches by the span of their loads, which
cleared the slew and cut the late end by 0.21 ns.

*Trial 4* gave the wide branches a level more, which shortens their long
nets, and hung them a trunk level higher. The register clock's first tree
with a buffer chain at its root showed that no chain can meet the window at
both corners: each ``sg13g2_buf_8`` added 0.098 ns at slow and 0.042 ns at
fast, while the core clock's lead was 1.88 ns at slow and 1.15 ns at fast.
A copy of the core trunk's path (the same seven buffers over the same wire
lengths) left 0.366 and 0.171 ns, which four buffers closed. Its fold was
wrongly bounded, so legalization moved its buffers up to 488 um and the
final gap read -0.357 and -0.295 ns, fixed in trial 5.

*Trials 5 to 7.* Global-route estimates showed the ungated regions as the
early end (1.795 ns against a 2.13 ns mean in trial 5), because their
stand-in for a gate (``sg13g2_buf_1``) drove up to eight buffers in one
region (0.435 ns and 0.439 ns of slew there, the late end at 2.592 ns).
At fanout one (trial 6) the late end fell to 2.331 ns, and a second
stand-in (trial 7) lifted the early end to 1.970 ns. Trial 5's idle power
run put 2.24 of the 4.19 mW of clock power in the 68 ``sg13g2_buf_16`` of
the trunk, taps and regions, so trial 7 keeps them only on arms of 500 um
and more.

Idle clock power
----------------

``scripts/check_power.sh --odb`` simulated the idle, quarter-rate and
full-load runs on each trial's netlist, and ``scripts/clock_power.tcl``
split the idle clock power by instance (typical corner, placement
estimates on Metal2 to Metal5).

.. list-table::
   :header-rows: 1

   * - part at idle
     - trial 5 (mW)
     - trial 7 (mW)
   * - core tree above the gates
     - 3.690 (191 cells)
     - 3.166 (213 cells)
   * - clock gates (158)
     - 0.283
     - 0.281
   * - register clock tree and gates
     - 0.215
     - 0.221
   * - gated branches open
     - none of 161
     - none of 161
   * - clock network (report_power, Clock)
     - 4.190
     - 3.669
   * - flip-flops (Sequential)
     - 2.240
     - 2.240
   * - standard cells at idle / quarter rate / full load
     - 6.462 / 24.053 / 76.222
     - 5.941 / 23.532 / 75.700

Every clock gate stays closed in the idle window, so the idle clock power
is the part above the gates and the gates' own clock pins. The flip-flops'
2.24 mW belongs to the 458 ungated flip-flops.

New placement and tree stage
----------------------------

Commit 2e0a1b3 adds the read registers and the shared tie cells to the
floorplan and placement, and runs the seventh trial's tree with the flow's
timing repair (``make cts``, eight threads, about 7 minutes from the
floorplan).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 flow on this machine
     - commit 2e0a1b3
   * - tie cells at placement
     - 13,067
     - 1,882 (6.94 loads each, at most 8, farthest load 50 um)
   * - farthest read register D pin from its data pin
     - 1,003.8 um
     - 31.7 um
   * - placed WNS / TNS (slow, estimates)
     - -0.265 / -3.817 ns
     - -0.763 / -14.359 ns
   * - core tree buffers / area
     - 3,223 / 118,714 um2
     - 2,068 / 50,302 um2
   * - cells from ``clk`` to a flip-flop
     - 13 to 26
     - 11 (10,974), 12 (407)
   * - core flip-flops at slow, est. (mean / min / max / skew)
     - 3.246 / 2.932 / 3.878 / 0.946
     - 2.673 / 2.387 / 2.978 / 0.591
   * - core flip-flops at fast, est.
     - \-
     - 1.473 / 1.315 / 1.705 / 0.390
   * - register clock minus core clock mean, slow / fast, est.
     - +0.114 / -0.136 ns
     - -0.007 / +0.046 ns
   * - worst flip-flop clock-pin slew, est.
     - 0.540 ns
     - 0.195 ns
   * - hold buffers at the tree stage
     - about 1,091 (run 017)
     - 1,080
   * - WNS after the tree stage's repair
     - 0.000 ns
     - 0.000 ns

Placed slack moves with small changes of the placement. At the release 1.0
flow, densities of 0.599 and 0.601 gave placed worst slacks of -0.50 and
-0.24 ns, and the read registers alone gave -0.87, -0.93 and -0.49 ns at the
three densities, on paths that do not touch SRAM data (the reset to
``u_regs.s_axil_rdata``, pilot unit to pilot interpolation). The tree
stage's repair closed them.

Of the 1,080 hold buffers, 605 drive a scan data input (SCD) and 136 another
hold buffer: the shift paths, which the flow repairs in functional mode with
``scan_en`` free. The chains are stitched by location before the tree, so
consecutive flip-flops often hang on different branches.

Scan order
----------

A scratch run of the tree stage on the same placement, with each chain's
core part reordered by leaf clock net after the tree (``flow/scan_order.tcl``,
committed in 945afbf), gave 1,813 leaf groups in the eight chains and
removed 23 repair buffers that the new order left without a load. Hold repair
then found 487 endpoints and inserted 260 hold buffers, against 1,003 and
1,080, and setup was met after repair (WNS 0.000 ns).

Not run or open
---------------

* The seventh tree's figures at the tree stage are estimates. The targets
  are measured on the finished block, and that build is recorded in run 019.
* The 700 um span rule, the 120 and 400 um sizing spans and the choice of
  two stand-in buffers each rest on one trial.
* The tree stage measures slew on placement estimates against a limit
  derived from one run (run 015).
* The tie-cell and read-register changes were each tried on three
  placements of the release 1.0 flow, not together with the new tree before
  commit 2e0a1b3.
* The scan order was tried once, on the tree stage only, before run 019.
