=================================
portofino-demod integration notes
=================================

portofino-demod is delivered as one hard macro of 4,128.00 by 1,179.36 um for
IHP SG13G2. Its long south edge faces the front end and its long north edge
the channel decoder. The register interface enters on the west edge and the
scan ports on the east edge. Signals use Metal1 to Metal5, the supply pins
are TopMetal1 stripes, and TopMetal2 is left to the chip. This document gives
what you need to place and connect the block. The outline was fixed at RTL
freeze. The behaviour at its ports is specified in *portofino-demod ports and
registers*, and the floorplan is derived in *portofino-demod
specification*, section "Floorplan".


Pins
----

Every signal pin lies on the die edge, and none lies above an SRAM. North and
south pins sit in the gap between the SRAMs, and west and east pins on the
logic band between the SRAM rows. Positions are snapped to the routing
tracks of their layer, at least three tracks apart. Each bus keeps its bits
together and in ascending order along its edge (west to east on the north and
south edges, south to north on the west and east edges); the pin placer
chooses where each bus and single pin sits on its edge. ``doc/pins.txt`` lists
every pin's position, as the finished block of run 009 has it.

=========  ========  ======  =============================  ==============================================
Edge       Layer     Pins    Span (die)                     Ports
=========  ========  ======  =============================  ==============================================
north      Metal2    76      x = 2,415.36 to 2,523.36 um    ``m_axis_*``
south      Metal2    74      x = 1,619.04 to 1,760.16 um    ``s_axis_*``, ``clk``, ``rst_n``, ``tcorr_*``
west       Metal3    108     y = 189.42 to 614.04 um        ``s_axil_*``
east       Metal3    17      y = 106.26 to 276.36 um        ``scan_en``, ``scan_in``, ``scan_out``
=========  ========  ======  =============================  ==============================================

This order is proposed to the front end and the channel decoder, and it is
frozen once both have confirmed it.

Each input is timed with an ``sg13g2_buf_4`` driving it and each output with
a load of 20 fF. The budgets below are the delay outside the block, counted
from the mean clock arrival at the block's registers, with a minimum of 0 ns.

==================================  ================  ======  =======
Interface                           Clock             Edge    Budget
==================================  ================  ======  =======
sample input, ``clk``, ``rst_n``    ``clk``           south   3.3 ns
timing correction                   ``clk``           south   3.3 ns
carrier output                      ``clk``           north   3.3 ns
register interface                  ``s_axil_aclk``   west    9.0 ns
every port, shift mode              scan clock        all     10 ns
==================================  ================  ======  =======


Clocks
------

The chip delivers two clocks, derived from one source and edge-aligned.

================  =========  ================================================
Pin               Frequency  Relation
================  =========  ================================================
``clk``           120 MHz    core clock, period 8.333 ns
``s_axil_aclk``   60 MHz     rises with every second rising edge of ``clk``
================  =========  ================================================

The block times the two domains together and has no synchronizer between
them, so the relation must hold at the pins whenever both run. Keep the skew
between the two pins within 50 ps, the hold uncertainty, because the block's
timing takes them as aligned. In shift mode both pins carry the scan clock of
40 ns (25 MHz), again edge-aligned.


Resets
------

Both resets are active low and enter without a synchronizer, so the chip
delivers each one synchronous to its clock.

* ``rst_n`` resets the core, mostly straight to the reset pins of its
  flip-flops. The registers that the register port reads clear through D,
  and ``rst_n`` also reaches the read-data register as timed data, so it must
  be low across at least one ``clk`` edge. It may be asserted at any time
  within its budget of 3.3 ns, and it must be released on a ``clk`` edge.
* ``s_axil_aresetn`` resets the registers. It is asserted and released
  synchronous to ``s_axil_aclk`` within its budget of 9.0 ns. It clears
  EVENTS and the AXI4-Lite handshake through their reset pins, and the
  registers that the core reads at the next ``s_axil_aclk`` edge. It
  reaches no flip-flop clocked by ``clk``.
* In shift mode both are held high.

Each reset may be used alone. Its outcome at the ports, and that of an access
in the first cycle after it, is specified in *portofino-demod ports and
registers*, section "Resets". Reset the front end together with the core, or
reset the core between symbols, to avoid a cut symbol.


Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal (1.08 V at the
slow corner and 1.32 V at the fast corner). The SRAMs' array and periphery
supplies are joined to it inside the block.

The supply pins are the TopMetal1 stripes, which run north-south over the
whole core, 3.0 um wide. VDD stripes are centred at x = 66.3 + 75.6 i um
(i = 0 to 53) and VSS stripes at x = 28.5 + 75.6 i um (i = 0 to 54), in die
coordinates. You connect them from
TopMetal2 straps that run east-west across the block, through TopVia2 where
a strap crosses a stripe of its net. Route nothing else over the block below
TopMetal2.

The block's static IR analysis feeds the grid only at those crossings, with
the chip's straps taken at this pitch (``signoff/portofino_demod.power.toml``,
written by ``make power-sources``):

=====  =========================  ===============================
Net    TopMetal2 straps           Position (die)
=====  =========================  ===============================
VDD    every 150 um               y = 75 + 150 i um, i = 0 to 7
VSS    every 150 um               y = 150 + 150 i um, i = 0 to 6
=====  =========================  ===============================

Your straps must cross the block at this pitch or closer. The block holds
its own static drop, from those crossings to every cell and SRAM pin, within
3% of the supply on each rail. The drop in the chip's grid down to the
crossings adds to it, so the chip budget must allow for the sum.

The LEF abstract carries no antenna data. The block places an antenna diode
(``sg13g2_antennanp``) beside the first gate of each of its inputs, so a chip
wire of any length may connect to it. You protect your own gates that the
block's outputs drive.


Views handed over
-----------------

The Makefile builds every view from a clean checkout of the repository, and
``make signoff`` gives the power figures.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the routed layout, every layer up to TopMetal1
   * - LEF
     - the abstract: size, signal pins, the TopMetal1 supply stripes as pins,
       and obstructions on every layer up to TopMetal1 elsewhere
   * - Verilog netlist
     - the final netlist, with scan chains and the clock tree
   * - Liberty
     - timing models at the slow corner (``slow_1p08V_125C``) and the fast
       corner (``fast_1p32V_m40C``), each written in a session with only its
       own corner loaded
   * - SPEF
     - extracted parasitics for each corner, for flat timing of the chip
   * - SDC
     - the block's constraints for the func and shift modes
   * - power
     - standard-cell and SRAM power at idle, at a quarter of the full
       symbol rate and at full load, at the typical corner
       (``typ_1p20V_25C``), from the testbench's idle, quarter and workload
       activity on the final netlist
   * - pin order
     - the table in `Pins`_

The kit characterizes its SRAMs at -55 C for the fast corner, so the fast
view combines them with the cells at -40 C. The power figures and the IR drop
rest on the kit's SRAM models, and are estimates where those models are only
typical.
