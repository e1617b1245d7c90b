Clock tree of small buffers
===========================

Run 005's tree was built from ``sg13g2_buf_16`` throughout, and on its
database the power check put idle standard-cell power at 16.8% of full load,
two thirds of it in the clock tree ahead of the gates. This run rebuilt the
tree of run 006's placement with ``sg13g2_buf_4`` and ``sg13g2_buf_8``, and
only the root at ``sg13g2_buf_16``, and routed it to the end.

::

   5_1_tree: WNS -0.192 ns, TNS -0.877 ns (slow corner, func)
   [INFO RSZ-0032] Inserted 938 hold buffers.
   5_cts: WNS 0.000 ns, TNS 0.000 ns (slow corner, func)
   power: idle  13.646 mW  15.9%   (placement parasitics)
   power: quarter scaled  32.653 mW  38.1%
   Metal2  40.53%  Metal3  48.43%  Metal4  7.04%  Metal5  17.98%  overflow 0
   6_1_global_route: WNS -0.354 ns, TNS -10.697 ns (slow corner, func)
   [INFO DRT-0199]   Number of violations = 0.
   6_route: WNS -0.154 ns, TNS -1.432 ns (slow corner, func)
   6_1_eco_start (extracted): WNS -1.484 ns, TNS -279.426 ns

.. list-table:: Idle power on the tree database (typical corner, placement parasitics)
   :header-rows: 1

   * - figure
     - run 005
     - this run
   * - idle, standard cells
     - 15.92 mW
     - 13.65 mW
   * - full load, standard cells
     - 94.53 mW
     - 85.75 mW
   * - idle against full load
     - 16.8%
     - 15.9%

The smaller buffers cut idle power by 14% but not below the limit. The
flip-flops on the ungated core clock remain: 959 of them, 552 in the input
FIFO words, the job queue and the flight table. Run 008 gates those (a
change to the frozen RTL, for this report).

Detailed routing converged to no violation in six iterations in about 50
minutes on eight threads, and one antenna violation was left after the
repair round. Extraction then read the worst path 1.33 ns worse than the
router's estimate: the wire values that the flow took from the technology
LEF miss most of the capacitance. The path runs from the input FIFO's read
pointer through its head multiplexer and the admission logic to the channel
state, with a chain of ``sg13g2_buf_1`` that placement inserted. The first
ECO round on the extracted SPEF crashed in rebuffering (RSZ-0075 and a
segfault). The ECO stage now estimates with layer values correlated against
the kit's extraction rules, which read this database at -2.21 ns.
