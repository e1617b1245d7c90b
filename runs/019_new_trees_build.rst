Finished block with the trees by structure
==========================================

Run 019 builds the block with ``make signoff`` from a fresh clone of commit
945afbf into an empty build folder, at eight threads: the clock trees by
structure of run 018, the read registers fixed at their SRAM pins, shared
tie cells and the scan chains reordered by leaf clock net at the tree stage.
Its first ECO round stopped, and the same clone then went on at commit
b9d7d90, whose only flow change is in the ECO rounds, from the routed block
to the sign-off command and the project's own checks. Synthesis to the
stopped round took 33 minutes, and the rest 1 hour 30 minutes.

Cause and fix
-------------

The first ECO round stopped in its setup repair::

    [ERROR ODB-0372] Attempt to disconnect iterm _124086_/C of dont_touch net net20597

The round holds the reset tree as routed (``flow/portofino_demod/eco.tcl``),
and ``repair_timing`` tried to swap the reset input of a ``sg13g2_nand3_1``
on a path into ``u_pilot_unit.weight_re_b[2]`` (-0.271 ns at the start of the
round). Commit b9d7d90 runs the rounds' setup repair with
``-skip_pin_swap``. The round then closed setup at 0.000 ns with diodes on
22 nets, and the second round repaired hold only.

Sign-off
--------

The whole run (``signoff run signoff/portofino_demod.toml -j 8 --record``)
read **SIGNOFF FAIL**, 27 checks passed, on two:

* ``electrical``: ``clkgate_50_0_1/X`` drives 11 loads against the limit of
  8 in every mode and corner. The net (a gated branch of
  ``u_fft_engine``) has its eight leaf buffers and three antenna diodes
  (``ANTENNA_50`` to ``ANTENNA_52``) that the first ECO round placed. No
  other clock net carries a diode.
* ``rebuilt``: the committed views are release 1.0's, and this block differs
  from them. They were not replaced, since this build is no release.

Its figures (``runs/signoff.csv`` of the clone, not committed): setup
+0.027114 ns, hold +0.039132 ns, 80.74 mW, 75,825 cells after synthesis,
48,509 timed endpoints. ``clocks`` passed, so every register clock pin is
within 150 ps of slew at the typical corner and every port register within
its window.

The clock ECO stage found 33 register clock pins over its slew threshold of
0.16 ns at the slow corner and moved 22 of them, mostly under the scattered
leaves of ``u_cir_unit`` word gates and ``u_fft_engine.tag_write``. The
target is that it moves none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 017)
     - run 019
   * - idle clock network power, typical
     - 8.009 of 10.298 mW
     - 3.868 of 6.135 mW
   * - standard-cell power, idle / quarter rate / full load
     - 10.30 / 31.69 / 91.07 mW
     - 6.14 / 23.52 / 75.03 mW (8.2% and 32.6% of full load)
   * - utilization
     - 53.12%
     - 49.43%
   * - tie cells
     - 13,067
     - 1,882
   * - hold buffers (integration report)
     - 1,675
     - 675
   * - read registers from their data pins
     - up to 1,004 um
     - 26.9 to 31.7 um
   * - setup / hold slack, sign-off
     - +0.064 / +0.023 ns
     - +0.027 / +0.039 ns
   * - clock pins moved by the clock ECO stage
     - \-
     - 22
   * - core tree buffers and area
     - 3,162, 123,272 um2
     - 2,068, 50,302 um2

The integration report of the finished block (sinks midway between early
and late arrival, as the port budgets count them) reads::

    core_clk     flip-flops   slow  11384  1.786  2.122  2.400  0.614
    core_clk     flip-flops   fast  11384  0.777  0.919  1.041  0.264
    core_clk     SRAM clocks  slow      7  1.845  1.977  2.283  0.438
    axil_clk     flip-flops   slow    118  1.999  2.078  2.203  0.205
    axil_clk     flip-flops   fast    118  0.899  0.936  0.986  0.087
    Hold buffers (instances named hold*): 675, 11033 um2 (671 sg13g2_dlygate4sd3_1, 2 sg13g2_buf_8, 2 sg13g2_buf_4)
    Tie cells: 1882 (1658 sg13g2_tiehi, 224 sg13g2_tielo)
    SRAM read (A_CLK to A_DOUT to register): slack 0.953 ns (setup, captured by core_clk)

The latest core flip-flop (2.400 ns) meets 2.5 ns, and the skew (0.614 ns)
misses 0.45 ns. The latest is ``u_cir_unit.g_word[2].word[5]``, behind a word
gate, and the earliest ``u_fft_engine.u_line2.high_half``, a compact branch.
The register clock's mean is 0.044 ns before the core clock's at the slow
corner and 0.017 ns after it at the fast corner, so the window of 0 to
0.45 ns is missed at slow. The worst hold slack, +0.039 ns, is at the pilot
store's ``A_DIN[62]``.

Own checks
----------

``make signoff`` ran every own check after the sign-off command. These
passed, each bad case failing as it must: ``check-outline`` (49.43%, the
frozen die at 3.500:1), ``check-power``, ``check-lef``, ``check-views``,
``scan-shift`` (every chain shifts, 7 x 1,438 and 1 x 1,433 flip-flops after
the reordering), ``reset-xcheck`` and the reset-domain check.
``integration-report`` failed: its table of tree roles had no entry for the
new trees' buffer names. Commit 1d20f97 adds them, and the report quoted
above is that script run on this build's finished database and extraction.

Not run or open
---------------

* The release mutant bar (``signoff run --release``) was not run on this
  build.
* The core clock's skew (0.614 ns) misses 0.45 ns, and the register clock
  leads the core clock at the slow corner. Run 020 tries the fixes at the
  tree stage.
* The antenna diodes on a clock net of eight loads break the fanout limit.
  No fix was tried.
