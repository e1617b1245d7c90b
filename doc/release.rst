=================================
portofino-demod release 1.0 notes
=================================

Release 1.0 hands portofino-demod to chip integration as one hard macro of
4,128.00 by 1,179.36 um in IHP SG13G2, timed at 120 MHz, with seven SRAMs and
NUM_CHANNELS = 4. The RTL is frozen at commit 8d0c5d9, with the one later
change that the README describes in its section "RTL freeze". How you place,
connect, clock and power the block is in *portofino-demod integration notes*.

These notes describe the build at the head of the history, run 015 (run
record *ECO hold repair on the extraction, and a second fresh clone*): a
``make`` build from a fresh clone, whose stages up to routing a second fresh
clone repeated byte for byte, finished by the ECO stages of commit 251d87d,
with the views of commit 143d4f2. Its whole sign-off run failed only the
``clocks`` check, on three items of one clock net that stand in
``signoff/pending`` (see `Open`_), and the project's own checks passed on
the same database. Run 012, built with the flow of commit 580aa63 before the
floorplan folded constant gates, read **SIGNOFF PASS** (run record *Release
build: ECO rounds, a last ECO stage and the whole sign-off*). The release is
not complete: the clock items are open, and the mutant bar that a release
judges on the main bench alone fails on its own, as `Open`_ explains.


Closed
------

Each row is run 015's, from its whole sign-off run (``signoff run -j 8
--record``) or the project's own check named.

=================================  ==========================================================  ================================
Target                             Result                                                      Check
=================================  ==========================================================  ================================
setup, slow corner, 5% OCV         met, worst +0.063 ns at 8.333 ns with 250 ps uncertainty    sign-off
hold, slow, typical and fast       met, worst +0.028 ns with 50 ps uncertainty                 sign-off
recovery and removal               met                                                         sign-off
port budgets                       met in func and shift                                       sign-off
slew, capacitance and fanout       met; every SRAM data output at most 56.94 fF (64 fF)        sign-off
antenna                            no violation                                                sign-off
static IR drop, 3% per rail        VDD 1.09%, VSS 0.08%                                        sign-off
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
standard-cell power                idle 11.3%, quarter rate 34.8% of full load (limits 15%     ``make check-power``
                                   and 40%)
scan                               8 chains (7 x 1,438 and 1 x 1,433 flip-flops, one lockup    ``make scan-shift``
                                   latch), every chain shifts
utilization and outline            53.12% of a 4,128.00 x 1,179.36 um die (3.50:1)             ``make check-outline``
four-state reset                   no control output unknown after either reset or both        ``make reset-xcheck``
reset domains                      no register reset by one domain reaches the other           ``scripts/check_reset_domains.py``
timing models                      every arc within 1.00 ps of the routed block at each        ``make check-views``
                                   corner (tolerance 10 ps)
LEF abstract                       size, 275 pins, supply pins and obstructions match          ``make check-lef``
constant nets                      13,067 tie cells, each on one load; no gate carries a       ``make integration-report``
                                   constant except 4 buffers on constant output ports
=================================  ==========================================================  ================================


Open
----

``signoff/pending`` holds the three ``clocks`` items of run 015's whole
sign-off run, the first row below.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Check
     - Figure
     - Reason
   * - clock tree, port skew and clock slew
     - run 015: ``u_carrier_store.read_stage1[2]`` clocked 0.589 ns after
       the port registers' mean at the slow corner (0.5 ns allowed), and
       ``u_demod_out.read_ptr[0]`` with one more clock pin at 244.71 ps of
       slew at the typical corner (150 ps allowed)
     - Both registers hang on ``net51901``, which ``wire51911``, an
       ``sg13g2_buf_16`` that ``repair_clock_nets`` added in the tree stage
       as its one long-wire buffer, drives
       across about 830 um. The tree was built once for run 014's placement,
       after the floorplan began to fold constant gates; run 012's tree met
       both limits. No repair was built.
   * - mutants, at a release
     - 25 of 30 caught, 26 needed (mutant check alone, main bench only,
       ``patience = 10``, run 012 record)
     - tool: sign-off's proofs that would replace the survivors run under a
       fixed CPU limit of 20 s, at ``patience = 10`` as at the default, and
       end without a verdict on this design. Run again with the same command
       (signoff 1.6d) on 2026-12-21, the check gave the same 25 of 30. The
       same proof command with the unmutated design on both sides of the
       miter was killed at the 20 s limit (exit status 137, empty log) and
       took 26 s of CPU time without it. Four of the five survivors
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
   * - cheaper clock tree
     - balancing delay buffers give 48.4% of the latest flip-flop's 3.52 ns
       late arrival; ``s_axil_aclk`` has a 25-buffer root chain, run 015
     - A tree with less balancing delay was not built.

These are not checked in this release:

* The kit's extra DRC rules are left out (``[decks] extra_rules = false``),
  as a release of over 10,000 cells leaves them. One extra-rule deck,
  single-threaded on the flat layout, had not finished after 180 minutes in
  run 008's whole run, and the other five found no violation there.
* Metal density is not checked, because the block carries no metal fill. The
  chip's fill step and density checks cover the block's area.
* ``signoff run --release`` was not run on run 015; the release run on run
  012 has no verdict (see above).
* Runs 014 and 015 built every stage with ``make`` from a fresh clone into
  an empty build folder, at eight threads. Run 016, a second fresh clone on
  the same machine, repeated the stages up to routing byte for byte and the
  first ECO round with the same log and extraction; it was stopped in the
  second round. Run 013, a fresh clone built on another machine than run
  011, differed from detailed routing on, so a rebuild on another machine
  may route differently.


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
rebuild with them (run 015: 7 of 7 equal). The checksums below are run 015's,
the release build.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 10 36

   * - View
     - File
     - Make target
     - Committed
     - SHA-256 (run 015)
   * - GDS
     - ``portofino_demod.gds``
     - ``finish``
     - no
     - ``de3ce2fedeb5536d66dd12b9257d064123602fdf2c967518bcc23d265402fc91``
   * - LEF abstract
     - ``portofino_demod.lef``
     - ``views``
     - ``views/``
     - ``a8991290b993eeaa355e3588c23db9128875da138d50b628e1142214b332666d``
   * - Verilog netlist
     - ``portofino_demod.v``
     - ``views``
     - no
     - ``f783174a0d754839c6513dbcd6a1b1841c818eb69a11a0351e4c97884f672bda``
   * - black-box stub
     - ``portofino_demod_stub.v``
     - ``views``
     - ``views/``
     - ``308a7b7b8bbb962a9041bafb8b49213ea5063092656304f4aa19ae39951cc8f6``
   * - Liberty, slow
     - ``portofino_demod_slow.lib``
     - ``views``
     - ``views/``
     - ``e05a73bc122916753597a4927595b2f1bf75cce14f4ef2971c111e975dc8ff53``
   * - Liberty, typical
     - ``portofino_demod_typ.lib``
     - ``views``
     - ``views/``
     - ``fc27b192080fb5de3cea00e0e42019686636f2cea7c46161b19e1d5f58661c1d``
   * - Liberty, fast
     - ``portofino_demod_fast.lib``
     - ``views``
     - ``views/``
     - ``8f6f1bc059b7bb4172aa5113d6e4a0bba3cc3df15a3377b2de00bf9718b0564f``
   * - SPEF, slow (C x 1.12)
     - ``portofino_demod_slow.spef``
     - ``finish``
     - no
     - ``87bdfb6e4deb3268a3acd33679122b3c3f9f6412f2af59164a06f4c1f8e96f33``
   * - SPEF, typical
     - ``portofino_demod_typ.spef``
     - ``finish``
     - no
     - ``89a8102be45fd7986ab91b9b05598d5a1bcd9051c219f0c9ed9f785d90b5db9a``
   * - SPEF, fast (C x 0.88)
     - ``portofino_demod_fast.spef``
     - ``finish``
     - no
     - ``00a335e8f915f60242e3cca05d9091a2009ce266c85148e4a75c14a1ec87e4fc``
   * - SDC, func
     - ``portofino_demod_func.sdc``
     - ``views``
     - ``views/``
     - ``4f771ac2ec853b4a42ba3379f08a1c50dd7e70089636f3360b80b69df1534f86``
   * - SDC, shift
     - ``portofino_demod_shift.sdc``
     - ``views``
     - ``views/``
     - ``2378a98fef09a5f3ce855122dd3b82887bf32e5259409f47f202a0cc7a231b2e``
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
identify them. The GDS checksum is that of the file that run 015's whole
sign-off run read.
