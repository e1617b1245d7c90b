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
pins over limits, 16 antenna nets``, and fixed 319 cells against run 011's
322.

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
