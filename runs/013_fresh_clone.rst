Fresh-clone rebuild of run 012's commit
=======================================

Run 013 repeats the release build from a fresh clone of commit 57c3755 into
an empty build folder, with ``make handoff`` at eight threads, on a machine
that held none of run 012's files. It checks that ``make`` alone gives run
012's databases and figures.

Stages
------

The stages through global routing and its repair gave run 011's figures to
the last digit. Detailed routing did not: ``6_route.odb`` differs from run
011's (SHA-256 ``9fd94a529310a33e...`` against ``003e3241e212c89e...``),
two more nets break the antenna rule, and the extracted setup slack is
0.028 ns better. Hold, the pins over their limits and the largest SRAM
output load are run 011's.

=====================  ==============  ==============================  ==============================
stage                  finished (UTC)  run 013                         run 011
=====================  ==============  ==============================  ==============================
synthesis              12:21           75,875 cells                    75,875 cells
global placement       12:29           -0.832 ns, TNS -39.377 ns       -0.832 ns, TNS -39.4 ns
detailed placement     12:31           -0.861 ns, TNS -47.921 ns       -0.861 ns, TNS -47.9 ns
clock tree and repair  12:47           0.000 ns                        0.000 ns
global route, repair   \-              -0.096 ns, TNS -0.283 ns        -0.096 ns, TNS -0.28 ns
detailed route         14:04           16 antenna nets                 14 antenna nets
routed, extracted      14:04           -0.547 ns, TNS -2.960 ns;       -0.575 ns, TNS -2.66 ns;
                                       hold -0.065 ns; 36 pins over    hold -0.065 ns; 36 pins over
=====================  ==============  ==============================  ==============================

The first ECO round then started from ``setup -0.547 ns, hold -0.065 ns, 36
pins over limits, 16 antenna nets``, fixed 319 cells against run 011's 322,
and took 71 minutes against 137. Its extraction read better than run 012's
first round:

=====================  ==============================  ==============================
after round 1          run 013                         run 012
=====================  ==============================  ==============================
setup                  met (+0.006 ns with sign-off's  -0.050 ns
                       cell views)
hold                   -0.012 ns                       -0.020 ns
pins over a limit      11                              3
largest SRAM load      62.14 fF                        under 64 fF
antenna nets           0                               0
=====================  ==============================  ==============================

The second round, with setup met at its start, repaired hold only (14
cells, 12 nets routed again), and its extraction read setup met, hold
+0.028 ns and one pin over a limit.

The last ECO stage then stopped in its load repair:

::

   eco_skew: start setup 0.005 ns, hold 0.028 ns, 1 pins over limits, 0 antenna nets
   eco_skew: 0 SRAM read captures and 0 other endpoints miss setup
   eco: wire53526 sg13g2_buf_1 -> sg13g2_buf_16 for net53516
   eco_skew: 0 clock pins skewed
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place28669/X' and net 'net28668' at grid (1170000, 882000): found route to 1 pins, expected 3
   Error: eco_skew.tcl, 119 RSZ-0074

``make handoff`` from the fresh clone therefore failed after 253 minutes.
``net28668`` is none of the nets that the stage had edited. Its global route,
read back from the routed database, reached 1 of the 3 pins that the
resizer expected, so
``repair_design``, which estimates wires from the global routes while the
routing is open for edits, could not build it. Run 012's stage had not met
such a net. Commit ceadc88 runs that repair on placement estimates and reads
the extraction back before the stage's own checks. On run 013's
``6_2_eco.odb``, without routing, the stage then repaired 8 nets with one
buffer and ended with no pin over a limit. The SPEF read back warns that
three pins of ``net53249``, which the new buffer split, are no longer on
it; the extraction after the stage times the new nets. The stage was then
run again in run 013's clone with that change:

::

   eco_skew: start setup 0.005 ns, hold 0.028 ns, 1 pins over limits, 0 antenna nets
   eco_skew: 0 SRAM read captures and 0 other endpoints miss setup
   eco_skew: 0 clock pins skewed
   6_3_skew_repaired: 0 pins over their slew or load limit (slow corner); SRAM outputs' largest load 62.14 fF on u_carrier_store.g_cbuf\[0\].u_cbuf.rdata[21]
   eco_skew: 9 cells new, resized or fixed
   eco_skew: 4 nets to route again
   6_3_skew_extracted: WNS 0.000 ns, TNS 0.000 ns (slow corner, func)
   6_3_skew_extracted: hold worst slack 0.028 ns (fast corner, func)
   6_3_skew_extracted: 0 pins over their slew or load limit (slow corner); SRAM outputs' largest load 62.14 fF on u_carrier_store.g_cbuf\[0\].u_cbuf.rdata[21]

The stage and its extraction took about an hour and ended at 17:51 with the flow's extraction
clean, as run 012's did (hold +0.029 ns there). ``make handoff`` then wrote the
finished block and its views at 18:00. Against the views committed from run
012, the LEF abstract and the black-box stub are the same file, and the
three Liberty models and both SDC views differ. The SDC views set the port
delays against the clock pin of a reference register that the constraints
choose by the clock arrivals (``u_fft_engine.u_line1.mem_wdata[32]`` here),
and that choice follows the routed tree. Sign-off was not run on run 013, so
it does not show that a fresh clone reproduces run 012's sign-off figures.

Run 011's build and the second clone that repeated it byte for byte ran on
another machine. This one has an ``Intel(R) Xeon(R) Processor @ 2.00GHz``
with 15 cores, and run 014 ran beside run 013 from 13:13, so the two
together asked for 16 threads. What makes detailed routing differ here was
not traced. A fresh clone therefore repeats the stages through global
routing exactly, and the routed block only closely.

Constant nets
-------------

The integration report's constant-net section now follows a constant through
every gate whose inputs are all constant, where it followed buffers and
inverters only. Read on this run's ``4_place.odb``, it lists 18 such gates,
which run 012's report did not show:

::

   Tie cells: 12853 (11451 sg13g2_tiehi, 1402 sg13g2_tielo)
   Constant nets: 12871, driven by a tie cell or by a gate whose inputs are all constant
   Largest fanout of a constant net: 32 (_058133_, driven by _120415_, sg13g2_nor2_1)
   Gates carrying a constant: 18
     _120415_ (sg13g2_nor2_1) drives 32 loads on _058133_
     _120719_ (sg13g2_nor2_1) drives 32 loads on _057942_
     _120613_ (sg13g2_and2_1) drives 31 loads on _057836_
     _120647_ (sg13g2_nor2b_1) drives 28 loads on _057870_
     _120648_ (sg13g2_nand2_1) drives 24 loads on _057871_

In ``1_synth.v`` each of them has both inputs on the one ``sg13g2_tielo``
net. Synthesis maps every module instance on its own and flattens the design
after, so a module input that its parent ties low reaches gates that are
already mapped, and nothing folds them. ``fft_engine`` ties the ``rotate``
input of four of its eight ``fft_stage`` instances low, and each stage steers
32 data bits with it, which fits the fanouts above. Which module each gate
came from was not traced.

A trial synthesis with Yosys's ``opt_hier`` and ``opt -full`` after the
coarse step gave 73,778 cells against 75,875 and 11,506 flip-flops against
11,516. Against this run's netlist, 19 named registers were gone (15 bits
of the ages of the engine's first two tokens, and ``cr_seed[15]``,
``mu_seed[15]``, ``nm_seed[15]`` and ``mu_error[8]`` of the equalizer) and
``u_equalizer.correction[24]`` was new. Sign-off's RTL match would
then need the RTL to state those registers as the ``mu_error`` change did,
so the trial was not taken into the flow. Any fix changes the netlist and
needs a new build; it is not in this one.
