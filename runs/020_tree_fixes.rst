Tree fixes for the register clock, the SRAM clocks and sparse leaves
====================================================================

Run 020 tries the fixes of the review of the first trees (rows K1, K5, K8,
K11 and K17 of *portofino-demod design review*, section "Review of the first
trees") at the tree stage and through routing, on the placement of commit
2e0a1b3 (the same as run 019's). Each variant ran the committed tree stage
(``flow/cts.tcl``, timing repair included) and ``flow/route.tcl`` at four
threads in a scratch folder, then the flow's extraction, and the tree report
read the routed block with that extraction. The ECO rounds, the later stages
and sign-off were not run. The committed flow is variant 2's (commit
52ffe55).

Changes
-------

* *Register clock.* The root balance measures both clocks as sign-off does
  (``mean_clock_arrival``, midway between early and late, flip-flops and
  latches only) and adds ``sg13g2_buf_8`` until the register clock's mean is
  at least 0.10 ns after the core clock's at both corners. The tree report
  fails outside 0 to 0.45 ns. Run 019's tree fails it (-0.006 ns at slow at
  the tree stage), which is the check's bad case.
* *SRAM clocks.* Each SRAM clock pin hangs under one region buffer, three
  cells higher than a flip-flop.
* *Sparse leaves.* Where a parent has room, a leaf takes at most 250 um of
  loads (width plus height). Variant 1 also spread the branch levels to
  800 um.
* *Empty regions.* A region with no sinks gets no tap, so no tap is a dummy
  load.

Figures
-------

Core flip-flops at the slow corner, late arrivals, in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - run 019 (945afbf)
     - variant 1 (leaves 250 um, branches 800 um)
     - variant 2 (leaves 250 um, 52ffe55)
   * - core tree buffers / um2
     - 2,068 / 50,302
     - 2,273 / 56,495
     - 2,076 / 50,631
   * - dummy loads
     - 0 (3 empty taps by the new count)
     - 3
     - 0
   * - hold buffers inserted at the tree stage
     - 260
     - 428
     - 425
   * - routed mean / min / max / skew
     - 2.230 / 1.876 / 2.536 / 0.661
     - 2.247 / 1.884 / 2.556 / 0.673
     - 2.241 / 1.871 / 2.549 / 0.678
   * - routed skew at fast
     - 0.279
     - 0.292
     - 0.301
   * - routed worst flip-flop clock-pin slew at slow
     - 0.201
     - 0.154
     - 0.181
   * - routed register minus core clock mean, slow / fast
     - -0.056 / +0.010
     - +0.098 / +0.069
     - +0.104 / +0.078
   * - routed SRAM clock pins, mean at slow
     - 2.076
     - 1.570
     - 1.558

The register clock now lands inside its window on the routed block at both
corners. The SRAM clock pins lead the flip-flops by about 0.68 ns at slow.
The sparse leaves cut the worst clock-pin slew, most with the branch levels
spread too, but neither variant moved the skew or the latest arrival, which
stay 0.2 ns and 0.05 ns over their targets. The latest flip-flops are the
``u_cir_unit`` word registers: their gates hang on taps up to 866 um away,
because the 64 word gates crowd a few regions, and each stage below the gate
then drives a sparse net. The earliest are compact branches near their taps.

More hold buffers were inserted at the tree stage than in run 019 (425
against 260), although the SRAMs now lead their write registers. The causes
were not traced. The register clock's later arrival puts hold on the core
to register paths, which is a likely part.

Wide branches
-------------

Two more variants of commit 52ffe55's tree changed only the span above
which a gated branch takes a level more and hangs a trunk level higher
(700 um in the committed flow), in scratch copies of the flow that were not
committed. The crowding of the taps fell, but the routed skew stayed over
0.6 ns, so the committed value was kept.

.. list-table::
   :header-rows: 1

   * - span
     - branches on a neighbouring tap
     - core tree buffers / um2
     - hold buffers at the tree stage
     - routed mean / min / max / skew
     - routed WNS before the ECO rounds
   * - 700 um (variant 2)
     - 59
     - 2,076 / 50,631
     - 425
     - 2.241 / 1.871 / 2.549 / 0.678
     - -0.012 ns
   * - 1,600 um
     - 5
     - 1,991 / 46,623
     - 226
     - 2.216 / 1.872 / 2.505 / 0.633
     - -0.183 ns
   * - none
     - 8
     - 1,986 / 46,396
     - 346
     - 2.226 / 1.855 / 2.538 / 0.683
     - -0.136 ns

Not run or open
---------------

* No variant ran the ECO rounds, the finished block or sign-off.
* The skew, the latest arrival and the crowded taps of ``u_cir_unit`` stay
  open. A tap level for crowded regions, or word gates placed by the tree
  stage beside their loads' centre of mass instead of their bounding box,
  were not tried.
* Whether the sparse leaves keep the clock ECO stage from moving pins was
  not measured, because the stage did not run.
