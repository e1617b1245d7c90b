Frozen RTL on the derived outline
=================================

The RTL of commit 8092b03 was placed on the derived outline of 4,128.00 by
1,179.36 um and taken through the clock tree and global routing. The run
confirmed the outline and was stopped in detailed routing, once the power
check on run 005's tree showed that the clock tree had to change.

::

   Design area 2350767 um^2 49% utilization.
   4_place wns_ns=0.000 tns_ns=0.000
   [INFO RSZ-0046] Found 934 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 925 hold buffers.
   5_cts wns_ns=0.000 tns_ns=0.000
   6_1_global_route: WNS -0.411 ns, TNS -5.594 ns (slow corner, func)
   Design area 2511780 um^2 53% utilization.

After the tree and repair the cells and macros fill 53% of the core, as
derived. The eight chains hold 1,438 flip-flops each, one 1,433, with one
lockup latch. The worst paths at global routing are the engine's constant
multiplier after stage 6 (-0.41 ns) and the new read-data mask from ``rst_n``
to ``s_axil_rdata`` (-0.13 ns), which runs from the south pin to the west
edge in one core cycle.

Not checked: detailed routing, extraction and everything after it.
