First full pass on the trial outline
====================================

The RTL of commit 5440517 was taken through scan, the clock tree, repair and
global routing on the trial outline of 4,000 x 1,150 um, to measure the area
that sets the outline at RTL freeze. Detailed routing was stopped in its
second iteration once the outline was derived, because the next run (006)
uses the frozen RTL and the derived outline.

::

   4_1_global: WNS 0.000 ns, TNS 0.000 ns (slow corner, func)
   [INFO CTS-0033] Balancing latency for clock core_clk
   5_1_tree: WNS -0.060 ns, TNS -0.090 ns (slow corner, func)
   [INFO RSZ-0046] Found 795 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 822 hold buffers.
   5_cts: WNS 0.000 ns, TNS 0.000 ns (slow corner, func)
   Design area 2514139 um^2 56% utilization.
   6_1_global_route: WNS -0.372 ns, TNS -13.363 ns (slow corner, func)
   [INFO GRT-0015] Inserted 26 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO DRT-0199]   Number of violations = 25584.

The cells and macros after the tree and repair take 2.514 mm2 (1.720 mm2 of
standard cells and 0.795 mm2 of SRAM), 56% of the trial core. The outline for
53% follows in the plan's Floorplan section: a die of 4,128.00 by 1,179.36 um
(3.50:1).

The worst paths at global routing run from engine stage 6 into the constant
multiplier after it (-0.37 ns), and the next group is the reset tree from
``rst_n`` (+0.02 ns). Global routing estimates setup pessimistically against
extraction, so these were left to the repair after detailed routing.

The clock tree took 3,125 ``sg13g2_buf_16``. The gated branches stop at idle,
but the part ahead of the 155 clock gates and 959 ungated flip-flops does
not: on this database with placement parasitics, the power check gave 15.92 mW
of standard-cell power at idle against 94.53 mW at full load (16.8%, over the
15% limit), 67% of it in the clock tree. Run 007 builds the tree from
``sg13g2_buf_4`` and ``sg13g2_buf_8`` with only the root at ``sg13g2_buf_16``.

Not checked in this run: detailed routing to the end, extraction, shift mode
timing and the sign-off command's layout checks. The global router's overflow
table was not printed (the stage now runs it with ``-verbose``), and no
congestion report was written, which the router does only where it finds
congestion.
