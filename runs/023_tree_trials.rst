Tree trials: extra taps, buffer sizing for slew and for arrival
===============================================================

Run 023 tries a third set of changes against the two release 1.1 targets
that runs 019 to 022 missed: the core clock's skew at the flip-flops (at
most 0.45 ns at the slow corner, 0.641 ns in run 022) and a clock ECO stage
that moves no clock pin (25 pins in run 022). The RTL, constraints, limits
and bench are release 1.1's.

Every tree trial ran on run 022's placed block (its ``4_place.odb``, a fresh
clone of commit b7fa359), with scratch scripts that are not committed: one
sourced the tree stage's tree script (``flow/portofino_demod/clock.tcl``)
on that database and wrote it without timing repair, one sized the buffers
of a written tree, and one read each clock sink's late arrival and slew.
Each tree was judged on placement estimates at the slow corner, with the
tree report's measure (``flow/clock_report.tcl``: late arrival of the rising
edge). The committed flow builds each trial's tree with
``CLOCK_TREE_FEATURES`` (``flow/portofino_demod/clock_core.tcl``), except
trial 6's sizing settings, which are not in the flow. A tree built with
``CLOCK_TREE_FEATURES=none`` equals run 022's, sink for sink (arrival,
slew, driver and gate of every clock sink compared).

Cause
-----

Run 022's tree on this placement, before repair (trial 0 below):

* The latest flip-flops are ``u_cir_unit`` word registers, up to
  2.971 ns; 27 of the 64 word branches end after 2.85 ns (median of their
  latest, 2.828 ns). The 64 word gates (37 loads each, spanning 725 to
  1,460 um) crowd the regions around the unit's centre, so 59 branches
  overflow their region's tap and hang on the nearest tap with room, up to
  866 um away. Such a tap, an ``sg13g2_buf_8``, drives eight long wires,
  and the gates read up to 0.354 ns of slew at their clock pins.
* The next latest are wide branches on the column nodes:
  ``u_fft_engine.u_gate_control`` (185 loads over 2,045 by 600 um) reads
  2.62 to 2.89 ns, and four ``u_equalizer`` gates 2.65 to 2.88 ns. Their
  spread lies inside the branch: a buffer at the branch's centre drives
  groups up to 870 um away.
* The earliest are branches of one to five flip-flops
  (``u_fft_engine.u_line2.u_gate_line``, 1 load, 2.387 ns;
  ``u_cir_unit.u_gate_peak``, 5 loads, 2.448 ns), whose buffers drive
  almost nothing.
* Run 022's moved pins read 0.15 to 0.185 ns of slew on these estimates and
  0.161 to 0.174 ns on its extraction, at leaves under the word gates and
  under ``u_gate_control``.

Features tried
--------------

*extra_taps.* A region with more branches than its tap can drive gets
extra taps: its branches beyond the tap's eight, nearest first stay, are
grouped by location into groups of at most eight, and each group gets a
tap buffer at its centre, hung on the nearest column node with room, one
trunk level above the branches as a tap is. No path gains a cell.

*branch_spread.* Where one buffer below a wide branch's driver would take
all of its loads, the loads are split by location so that each buffer
takes at most 500 um of them.

*slew_sizing.* After the tree is built, every buffer below the trunk whose
sinks read more than 0.12 ns of slew at the slow corner on placement
estimates goes one size up (``sg13g2_buf_1`` to ``_16``), and the taps and
column nodes may too; rounds repeat until none does. 0.12 ns lies under the
clock ECO stage's trigger of 0.16 ns on extraction by more than run 022's
largest gap between its estimates and its extraction.

*arrival_balance.* Besides slew, a subtree below the taps whose flip-flops
all arrive more than 0.10 ns after the median takes its top buffer one size
up, and one whose flip-flops all arrive 0.10 ns before it one size down; a
gated branch on a trunk node whose latest flip-flops lie after that window,
and whose earliest would still lie after the tree's earliest, moves one
node up where the parent node has room (``flow/clock_balance.tcl``). Eight
rounds at most.

Tree trials
-----------

Late arrival at the core flip-flops, slow corner, placement estimates, in
ns; slew at the flip-flops' and the gates' clock pins at the slow corner.

.. list-table::
   :header-rows: 1

   * - trial
     - features
     - buffers (``_16``)
     - min / max / skew
     - 1st to 99th percentile
     - flip-flop slew max, pins over 0.16 ns
     - gate slew max
   * - 0
     - none (run 022)
     - 2,076 (286)
     - 2.387 / 2.971 / 0.584
     - 2.466 to 2.929
     - 0.185, 28
     - 0.354
   * - 1
     - extra_taps, branch_spread
     - 2,452 (388)
     - 2.350 / 2.904 / 0.554
     - 2.457 to 2.835
     - 0.118, 0
     - 0.196
   * - 2
     - trial 1 and arrival_balance
     - 2,452 (615)
     - 2.405 / 2.853 / 0.448
     - 2.496 to 2.817
     - 0.221, 23
     - 0.263
   * - 3
     - extra_taps
     - 2,085 (286)
     - 2.350 / 2.920 / 0.569
     - 2.456 to 2.841
     - 0.185, 28
     - 0.190
   * - 4
     - trial 3 and arrival_balance
     - 2,085 (532)
     - 2.405 / 2.960 / 0.555
     - 2.489 to 2.854
     - 0.221, 23
     - 0.248
   * - 5
     - trial 3 and slew_sizing
     - 2,085 (313)
     - 2.350 / 2.909 / 0.559
     - 2.445 to 2.822
     - 0.125, 0
     - 0.137
   * - 6
     - trial 4 with a slew cap of 0.12 ns and the column nodes sized for
       slew (not in the flow)
     - 2,085 (510)
     - 2.372 / 2.907 / 0.535
     - 2.443 to 2.772
     - 0.216, 19
     - 0.208

*Extra taps (trial 3)* take the word gates' slew from 0.354 to at most
0.190 ns, for 9 buffers. One word branch still ends after 2.85 ns
(``g_word[32]``, 2.920 ns, its gate at 0.111 ns of slew), against 27, and
the median of the word branches' latest flip-flops falls from 2.828 to
2.749 ns. The skew falls only from 0.584 to 0.569 ns: the late end moves
to ``g_word[32]`` and ``u_gate_control`` (2.894 ns), and the early end to
``u_gate_peak`` (2.350 ns), whose tap (``clktap_1_2``) no longer drives
an overflowed branch and reaches its region buffer 0.055 ns sooner.

*Branch spread (trial 1)* clears every leaf of slew over 0.12 ns, but adds
367 buffers, over the 2,400 of the targets, and leaves the skew at
0.554 ns. It is left out.

*Arrival balance (trials 2, 4 and 6)* did not converge. Each round moved
both ends, and the rounds ended with skew between 0.448 and 0.556 ns. The
late end stays at ``u_gate_control``'s far leaves, whose buffers reach
``sg13g2_buf_16`` while the wire from the branch's centre sets their delay
(0.41 ns of slew at their parent's input). Branches moved one node up load
the column node, whose other loads then arrive later (trial 4's maximum
rose from 2.920 to 2.960 ns). The early end is the one- to five-load
branches, whose buffers reach ``sg13g2_buf_1`` and stay early by about
0.1 ns a level; a buffer made smaller for arrival is made larger again for
slew in the next round, so the earliest oscillates between 2.39 and
2.44 ns. The sizing also doubled the ``sg13g2_buf_16`` (532 to 615 against
286), which costs clock power. Trial 2 alone came near 0.45 ns on
estimates, and only with branch_spread's 2,452 buffers. Arrival balance is
left out.

*Slew sizing (trial 5)* takes every flip-flop clock pin to at most
0.125 ns and every gate to 0.137 ns on estimates, by making 29 buffers one
size larger, and leaves the spread nearly as it was (0.559 ns; the word
branches end by 2.862 ns, ``u_gate_control`` at 2.909 ns).

The flow takes extra_taps and slew_sizing (trial 5). In the flow the sizing
runs before the register clock's root balance and legalization, where the
trial sized a legalized tree after that balance.

What limits the skew
--------------------

No trial met 0.45 ns on estimates within the targets' 2,400 buffers, and
the routed block reads later ends than the estimates (run 022: 0.584 ns at
the tree stage, 0.641 ns on the finished block). Two causes remain, and
neither yields to the tree's structure or to buffer sizes:

* A gate is one cell. ``u_gate_control``'s 185 flip-flops lie over 2,045 by
  600 um, so some of its leaves sit 1,000 um from the gate, and their wires
  from the branch's centre cost 0.25 to 0.3 ns more than a compact branch
  of the same depth. Only placement (keeping a gate's registers together)
  or more gates in the RTL would change that.
* A branch of one to five flip-flops is about 0.1 ns a level earlier than
  a full one, at the smallest buffer. Only delay added to the near and
  small branches would close it, which the targets rule out above the
  gates and which costs clock power wherever it stands.

Routed trial
------------

The flow with extra_taps and slew_sizing ran from the tree stage to the
clock ECO stage on the same placement (``make clocks
CLOCK_TREE_TRIAL="extra_taps slew_sizing"`` in a scratch clone of commit
483e736, eight threads). Commit 5a7081e renamed the variable
``CLOCK_TREE_FEATURES`` and made these two features the flow's default.

Each stage's figure, at the slow corner on the flow's extraction where
extracted, beside run 022 (release 1.1, the same placement):

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - trial (extra_taps, slew_sizing)
   * - hold buffers inserted at the tree stage
     - 424
     - 7 (RSZ-0064: 0.095 ns left at ``u_regs.s_axil_rdata[8]_reg/D``,
       repaired by the later stages)
   * - routed, extracted: WNS / hold
     - -0.648 / -0.013 ns
     - -0.739 / -0.011 ns
   * - after the ECO rounds and useful skew: WNS / hold
     - 0.000 / +0.046 ns
     - 0.000 / +0.043 ns
   * - clock ECO stage
     - 25 pins moved
     - no pin to move; 6_3_skew kept as 6_4_clock
   * - worst clock-pin slew read by the clock ECO stage
     - \-
     - 0.149 ns over 11,663 pins
   * - core flip-flops on 6_4_clock: mean / min / max / skew
     - 2.227 / 1.868 / 2.541 / 0.673
     - 2.178 / 1.877 / 2.428 / 0.551
   * - the same at the fast corner: skew
     - 0.299
     - 0.253
   * - worst flip-flop clock-pin slew on 6_4_clock
     - 0.198
     - 0.149
   * - register clock mean minus core clock mean, slow / fast
     - +0.127 / +0.091
     - +0.091 / +0.065
   * - core tree on 6_4_clock: buffers, um2
     - 2,076, 50,631
     - 2,086, 51,520 (one buffer from the first ECO round's split of
       ``clkgate_50_0_1_net``)

The 6_4_clock rows come from the tree report (late arrivals) run on each
block's ``6_4_clock.odb`` with its extraction, in a scratch session; the
integration report measures the finished block midway between early and
late arrival and read 0.641 ns for run 022. The trial's routed skew is
0.12 ns lower, with the late end 0.11 ns earlier, but still over 0.45 ns.
The clock ECO stage moved nothing. The trial ran no finishing stage and no
sign-off: run 024 is the build of this flow from a fresh clone.

Noticed
-------

The tree report on run 022's ``6_4_clock.odb`` counts two tree buffers
without loads, where the integration report on its finished block counts
no dummy load. The clock ECO stage's moves are the likely cause; it was not
traced.
