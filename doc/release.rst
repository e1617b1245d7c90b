=================================
portofino-demod release 1.0 notes
=================================

Release 1.0 hands portofino-demod to chip integration as one hard macro of
4,128.00 by 1,179.36 um in IHP SG13G2, timed at 120 MHz, with seven SRAMs and
NUM_CHANNELS = 4. The RTL is frozen at commit 8d0c5d9, with the one later
change that the README describes in its section "RTL freeze". How you place,
connect, clock and power the block is in *portofino-demod integration notes*.

These notes describe the release build, run 012 (run record *Release
build: ECO rounds, a last ECO stage and the whole sign-off*): run 011's clean
``make`` build, finished by the flow of commit 580aa63, with the views of
commit 57c3755. Its whole sign-off run read **SIGNOFF PASS**, with
``signoff/pending`` empty, and the project's own checks passed on the same
database. The release is not complete. ``signoff run --release`` on the same
build was cut off when its machine stopped, and the build folder was lost
with it. The one release bar that differs from the whole run, the mutant
bar judged on the main bench alone, fails on its own, as `Open`_ explains.


Closed
------

Each row is run 012's, from its whole sign-off run (``signoff run -j 8
--record``) or the project's own check named.

=================================  ==========================================================  ================================
Target                             Result                                                      Check
=================================  ==========================================================  ================================
setup, slow corner, 5% OCV         met, worst +0.013 ns at 8.333 ns with 250 ps uncertainty                                                     sign-off
hold, slow, typical and fast       met, worst +0.029 ns with 50 ps uncertainty                                                                     sign-off
recovery and removal               met                                                         sign-off
port budgets and clocks            met in func and shift                                       sign-off
slew, capacitance and fanout       met; every SRAM data output at most 57.04 fF (64 fF)        sign-off
antenna                            no violation                                                sign-off
static IR drop, 3% per rail        VDD 0.92%, VSS 0.09%                                        sign-off
DRC, the kit's main decks          no violation                                                                                                     sign-off
LVS                                clean; the SRAMs are the kit's black boxes                                                                      sign-off
crossings and equivalence          met                                                         sign-off
RTL match                          met (rtl 7 of 7)                                            sign-off
gate simulation                    bench passes on the synthesized and final netlists          sign-off
symbol rate, at most 640 cycles    611 cycles per channel symbol                               sign-off bench
latency, at most 1,300 cycles      1,045 cycles                                                sign-off bench
bench and coverage                 every run passes (16 of 16 items); 99.9% of lines, 99.5%    sign-off
                                   of branches by the main bench alone
mutants, whole run                 29 of 30 and 16 of 20, with the gating probes' extra bench  sign-off
standard-cell power                idle 11.7%, quarter rate 35.1% of full load (limits 15%     ``make check-power``
                                   and 40%)
scan                               8 chains (7 x 1,438 and 1 x 1,433 flip-flops, one lockup    ``make scan-shift``
                                   latch), every chain shifts
utilization and outline            53.08% of a 4,128.00 x 1,179.36 um die (3.50:1)             ``make check-outline``
four-state reset                   no control output unknown after either reset or both        ``make reset-xcheck``
reset domains                      no register reset by one domain reaches the other           ``scripts/check_reset_domains.py``
timing models                      every arc within 1.07 ps of the routed block at each        ``make check-views``
                                   corner (tolerance 10 ps)
LEF abstract                       size, 275 pins, supply pins and obstructions match          ``make check-lef``
=================================  ==========================================================  ================================


Open
----

``signoff/pending`` is empty: nothing failed in the whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Check
     - Figure
     - Reason
   * - mutants, at a release
     - 25 of 30 caught, 26 needed (mutant check alone, main bench only,
       ``patience = 10``, run 012 record)
     - tool: sign-off's proofs that would replace the survivors run under a
       fixed CPU limit of 20 s, at ``patience = 10`` as at the default, and
       end without a verdict on this design. Four of the five survivors
       change only clock-gate enables (``cir_unit`` word 63, the engine's
       busy flag), an SRAM read enable during writes (``u_fft_delay1``) and
       carrier-store reads outside the even positions of Z frames, and no
       port shows them. The probes of ``tb/gating_probes.sv`` catch all
       four, but a main bench may not reach inside the design, and a release
       judges the main bench alone. The fifth, a flight-table field that is
       always written before it is read, cannot change anything (*portofino-demod
       design review*, section "Surviving mutants"). The row is not in
       ``signoff/pending``, because the whole run passes the mutant check
       with the extra bench, and sign-off takes no row under which nothing
       fails. The extra bench stands in.
   * - constant nets at their source
     - run 012: 14 gates whose inputs are all tied, the largest an
       ``sg13g2_nor2_1`` on 32 inputs, besides 4 buffers on constant output
       ports (read on run 013's placed database by the integration report's
       constant-net section)
     - Synthesis maps each module instance on its own and flattens
       afterwards, so a constant that a parent ties to a child's input
       reaches mapped gates, which nothing folded. Run 012's floorplan
       folded only inverters behind tie cells, and its integration report
       followed constants only through buffers and inverters, so it listed
       none of these gates. The floorplan now folds every gate whose inputs
       are all tied into a tie cell of its output value (``fold_constant_gates``
       in ``flow/common.tcl``), which left none on a trial floorplan of run
       013's netlist. Run 014 built it from a fresh clone, and its two ECO
       rounds ended at -0.551 ns of setup (run record *Clean build with
       constant gates folded*), so no signed-off build has it yet.
   * - cheaper clock tree
     - balancing delay buffers give 49% of the latest flip-flop's 3.30 ns
       late arrival; ``s_axil_aclk`` has a 24-buffer root chain, run 012
     - A tree with less balancing delay was not built.

These are not checked in this release:

* The kit's extra DRC rules are left out (``[decks] extra_rules = false``),
  as a release of over 10,000 cells leaves them. One extra-rule deck,
  single-threaded on the flat layout, had not finished after 180 minutes in
  run 008's whole run, and the other five found no violation there.
* Metal density is not checked, because the block carries no metal fill. The
  chip's fill step and density checks cover the block's area.
* The release run on run 012 has no verdict (see above).
* Runs 011 and 012 built every stage with ``make`` from an empty build folder
  and committed files, at eight threads, and a second clone repeated the
  stages up to routing byte for byte. The ECO rounds, the last ECO stage and
  the views of run 012 ran once. Run 013, a fresh clone of the release
  commit, repeats the build, and its record says how far it reached.


Known weaknesses of the specification
-------------------------------------

The first four belong to the algorithm as specified. The reference model
behaves the same way, so the bench does not flag them.

*Band-edge hold.* Grid points 27 to 36 lie outside the occupied band and hold
the values of points 26 (k = 106) and 37 (k = -106). This breaks the phase
ramp of a delayed path, and the window cuts the response that the hold
spreads over the circle. At 60 dB SNR in the model's physical tests, a single
path two samples after the window start gives an equalization error of
-11 dB at k = +-106 and -23 dB at k = 64, and paths at 0 and +3 samples give
-3 dB at the worst carrier and -16 dB at k = 64. With the true channel at the
held points the same cases are exact. A timing loop that applies every report
keeps the first path within a sample of TCORR_TARGET, where the error is
small, but a fractional-delay path settles up to 3.5 samples late at the
reset WIN_THR of 5, because its sidelobes count as significant taps
(*portofino-demod specification*, section "Window and timing correction").

*First-path search over the whole circle.* The earliest significant tap is
searched over all 64 delays, -32 to 31. At about 5 dB SNR at the grid points,
a noise tap or the alias of an echo later than 31 samples, which appears at a
negative delay, can pass WIN_THR and be taken as the first path. The timing
report then jumps early and the window widens. WINDOW.WIN_THR trades this
against missed weak early paths (*portofino-demod design review*, row S5).

*One tracked timing step per channel.* An estimate mixes gain references of
seven symbols, so it is turned correctly only when the timing steps of a
channel are at least six admitted symbols apart. With steps closer than
that, an estimate whose references span two steps is turned for the later
step only (*portofino-demod ports and registers*, section "Sample input").

*AFS reference cells.* The block derotates every cell at a gain-reference
position with the gain-reference phase of ETSI ES 201 980, clause 8.4.4,
computed from the symbol's index in the transmission frame (0 to 39). The
sample port carries no position within the transmission super frame, and the
specification does not treat the AFS reference cells that ES 201 980 defines
for robustness mode E in fixed symbols of the super frame. In a symbol where
the transmitter sends a cell of another phase at a gain-reference position,
that grid point's observation is wrong, and it enters every estimate that
interpolates from it, up to seven symbols (*portofino-demod specification*,
section "Carriers and gain references"). Which AFS cells fall on gain-reference
positions was not worked out for this release.

*No memory test.* The SRAMs' BIST inputs are tied off and the SRAMs are not
in the scan chains, so the memory arrays have no test access from the block.


Views
-----

``make views`` writes every view from the finished database into
``build/flow/views``, each in an OpenROAD session of its own
(``flow/views.tcl``), with a ``SHA256SUMS`` file. The GDS and the SPEF files
there are links to the finished block's own files. The small views are
committed under ``views/``, and sign-off's ``rebuilt`` check compares a
rebuild with them (run 012: 7 of 7 equal). The checksums below are run 012's,
the release build.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 10 36

   * - View
     - File
     - Make target
     - Committed
     - SHA-256 (run 012)
   * - GDS
     - ``portofino_demod.gds``
     - ``finish``
     - no
     - ``af7304d419a5b1ab9265af44d25250876e37f27152931725aa2f980c28d35c09``
   * - LEF abstract
     - ``portofino_demod.lef``
     - ``views``
     - ``views/``
     - ``6634f7353d690e518e4622802db2c41eacc28842ff4f0178795efcb0b9c3588b``
   * - Verilog netlist
     - ``portofino_demod.v``
     - ``views``
     - no
     - ``af94cc8cbd6ab90b28c44b842e2066aa9ae2881d9a19c8437ecf82402f8828fa``
   * - black-box stub
     - ``portofino_demod_stub.v``
     - ``views``
     - ``views/``
     - ``308a7b7b8bbb962a9041bafb8b49213ea5063092656304f4aa19ae39951cc8f6``
   * - Liberty, slow
     - ``portofino_demod_slow.lib``
     - ``views``
     - ``views/``
     - ``3a497910cfbd3186353749700131d00f9b1268756135f6f3a8f2596e49bba87a``
   * - Liberty, typical
     - ``portofino_demod_typ.lib``
     - ``views``
     - ``views/``
     - ``b641954663f9e6a5e3d2b9a109fde6ca8414aea69d7fd420464b00d0f5b565fe``
   * - Liberty, fast
     - ``portofino_demod_fast.lib``
     - ``views``
     - ``views/``
     - ``ef03ca31d2ea0b54af7cc1b7f8ddbebe4461328107cfede91ebeb11d15dde9a6``
   * - SPEF, slow (C x 1.12)
     - ``portofino_demod_slow.spef``
     - ``finish``
     - no
     - ``2568875819ab50b470ba1b47a5033c8db481e1050b4885ca9d0ca531bf8efb96``
   * - SPEF, typical
     - ``portofino_demod_typ.spef``
     - ``finish``
     - no
     - ``8fa78c2f8bf3299ef583a711170a91b41055457e76ccaea62c04940081775fe8``
   * - SPEF, fast (C x 0.88)
     - ``portofino_demod_fast.spef``
     - ``finish``
     - no
     - ``192257f675a24642b9825ef05fdd09510e01baef4614d34139f2c9f93fb92f4c``
   * - SDC, func
     - ``portofino_demod_func.sdc``
     - ``views``
     - ``views/``
     - ``945bddf5e43a2704c2a1ff2cf8c38e8ebfe5df8ee6b49761c89ddc1b7793430f``
   * - SDC, shift
     - ``portofino_demod_shift.sdc``
     - ``views``
     - ``views/``
     - ``6929e2b21e3cd96cbea7094533af3d02f5bd1f4a5faaa2643b27746485f583ce``
   * - pin order
     - ``doc/pins.txt``
     - ``pin-table``
     - yes
     -
   * - scan chain order
     - ``chain_order.txt``
     - ``scan-shift``
     - no
     -
   * - power at idle, quarter rate and full load
     - the log of ``make check-power``
     - ``check-power``
     - no
     -

The GDS (120 MB), the netlist (13 MB) and the SPEF files (about 100 MB each)
are not committed; ``make views`` rebuilds them, and the checksums above
identify them. The GDS checksum is that of the file that run 012's whole
sign-off run read.
