Clean build with constant gates folded
======================================

Run 014 builds commit 60bbbe4 from a fresh clone into an empty build folder,
with ``make handoff`` at eight threads. It differs from run 012's flow only
in the floorplan, which now folds every gate whose inputs are all tied into
a tie cell of its output value. Run 013 ran beside it on the same machine.

Stages
------

The floorplan folded 20 gates into tie cells, the 6 inverters that run
013's floorplan folded and 14 gates with all inputs tied, and the
utilization stayed at 48%. From placement on, the block differs from run
013's.

=====================  ==============  ==============================  ==============================
stage                  finished (UTC)  run 014                         run 013
=====================  ==============  ==============================  ==============================
synthesis              13:17           75,875 cells                    75,875 cells
floorplan and grid     13:18           20 gates folded                 6 inverters folded
global placement       13:29           -0.480 ns, TNS -1.963 ns        -0.832 ns, TNS -39.377 ns
detailed placement     13:31           -0.265 ns, TNS -3.817 ns        -0.861 ns, TNS -47.921 ns
clock tree and repair  13:48           0.000 ns                        0.000 ns
global route, repair   \-              -0.375 ns, TNS -2.163 ns        -0.096 ns, TNS -0.283 ns
detailed route         15:13           16 antenna nets                 16 antenna nets
routed, extracted      15:16           -0.200 ns, TNS -0.914 ns;       -0.547 ns, TNS -2.960 ns;
                                       hold -0.146 ns; 4 pins over     hold -0.065 ns; 36 pins over
=====================  ==============  ==============================  ==============================

Global routing had no overflow (Metal2 41%, Metal3 49%, Metal4 7%, Metal5
17% of their resources). The repair after it stopped at -0.375 ns on
``u_fft_engine.u_mult3``: from ``negate_re`` through the output adder to
``out_im[20]``, 7.1 ns of logic between clock arrivals of 3.26 and
10.93 ns. The extraction of the routed block read better than that
estimate, as it did in earlier runs. Of the four pins over their limits,
two are data outputs of ``g_cbuf[0]``, the worst ``rdata[35]`` at 74.55 fF
against 64 fF, and the first ECO round gave each of them an
``sg13g2_buf_4`` beside the pin:

::

   eco: start setup -0.200 ns, hold -0.146 ns, 4 pins over limits, 16 antenna nets
   eco: diodes on 16 nets
   eco: u_carrier_store.g_cbuf\[0\].u_cbuf.rdata[35], driven by RM_IHPSG13_1P_512x64_c2_bm_bist u_carrier_store.g_cbuf\[0\].u_cbuf.u_macro, gets sg13g2_buf_4 beside the driver
   eco: u_carrier_store.g_cbuf\[0\].u_cbuf.rdata[42], driven by RM_IHPSG13_1P_512x64_c2_bm_bist u_carrier_store.g_cbuf\[0\].u_cbuf.u_macro, gets sg13g2_buf_4 beside the driver


First ECO round
---------------

The round fixed 239 cells and routed 477 nets again. Its extraction read
hold -0.054 ns, but setup fell from -0.200 to -0.341 ns:

::

   Startpoint: u_fft_engine.eo_pos[2]_reg
   Endpoint: u_pilot_unit.phase_a[8]_reg
      0.74    3.24 ^ u_fft_engine.eo_pos[2]_reg/Q (sg13g2_sdfrbpq_1)
      1.47    4.71 ^ hold54087/X (sg13g2_dlygate4sd3_1)
      0.59    5.29 ^ place33974/X (sg13g2_buf_4)
   ...
     -0.34   slack (VIOLATED)

The round's hold repair put a delay cell of 1.47 ns on the output of
``eo_pos[2]``, ahead of a branch that leads to a setup-critical path into
the pilot unit's phase register. Whether the round's own estimate showed
the setup loss was not read.

Second round and the last stage
-------------------------------

The second round repaired setup by sizing alone and hold again. Its
extraction read hold +0.025 ns and no pin over a limit, but setup fell to
-0.551 ns on five endpoints, all from ``u_fft_engine.eo_pos[7]`` into
``u_pilot_unit.phase_a``:

::

      0.51    3.00 ^ u_fft_engine.eo_pos[7]_reg/Q (sg13g2_sdfrbpq_1)
      0.65    3.65 ^ hold54066/X (sg13g2_buf_1)
      0.37    4.02 ^ place33939/X (sg13g2_buf_8)
      1.26    5.28 ^ hold54248/X (sg13g2_dlygate4sd3_1)
      0.42    5.70 ^ place33937/X (sg13g2_buf_8)
   ...
     -0.55   slack (VIOLATED)

Both rounds put hold cells on the engine's output position bus ahead of the
branch into the pilot unit's phase decode, so hold repair and setup pull on
the same nets there. The last ECO stage, at commit 60bbbe4, then stopped as
run 013's had:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_102488_/Y' and net '_038615_' at grid (2408400, 385200): found route to 1 pins, expected 2
   Error: eco_skew.tcl, 119 RSZ-0074

``make handoff`` failed after 258 minutes. The run was not taken further.
Its setup after the rounds is worse than at routing, so the cause, hold
cells on shared nets of ``eo_pos``, needs a fix in the rounds before the
stage is run again.
