# portofino-demod

portofino-demod is the OFDM demodulator of an automotive digital radio SoC. It takes synchronized DRM robustness mode E symbols of 256 samples from four tuner channels, transforms each symbol to carriers with a radix-2^2 delay-feedback FFT, estimates the channel from the gain references in the FFT domain (time interpolation, a 64-point inverse transform, windowing and a zero-padded forward transform), and delivers equalized carriers with channel state information. It also returns a fine-timing correction to the front end. The block is one hard macro in IHP SG13G2 at 120 MHz with seven single-port SRAMs.

![Routed layout, run 017](runs/017_routed.png)

The picture and the figures below are run 017's (runs/017_clock_eco.rst), the build of release 1.0. The flow at the head of the history has moved on toward release 1.1 (section "Toward release 1.1"), and its last finished build, run 019, is not signed off. Its stages up to routing are run 014's, built by `make` from a fresh clone of commit 60bbbe4 into an empty build folder; the flow files that those stages read were unchanged up to release 1.0, and `make handoff` in the same clone then built the two ECO rounds and the useful-skew stage of commit 251d87d (run 015, runs/015_eco_hold_repair.rst) and, at commit 9f03b73, the clock ECO stage, the finished block and the views. The committed views are that build's (commit 6605419). Run 016, a second fresh clone built on the same machine into its own empty build folder and finished at commit 956381b, gave the same final netlist, DEF, SPEF, GDS and views as run 017 once their date fields are left out.

Release 1.0's build is **signed off**: the whole `signoff run signoff/portofino_demod.toml -j 7` on run 017 at commit 4fb1643 read SIGNOFF PASS (30 checks passed, `record` against runs/signoff.csv included; lock, frozen, levels and faults not applicable), as the run with `--record` at commit 956381b had. At release 1.0, `signoff/pending` held one row, the release's mutant bar below, under a key of the project's own, which sign-off lists and does not judge. The head of the history adds four rows for the 1.1 targets that run 019 missed (section "Toward release 1.1"). Run 015's whole run had failed only `clocks`: one clock net of the tree stage, driven about 1,000 um by a long-wire buffer of `repair_clock_nets`, gave two clock pins 244.71 ps of slew at the typical corner (150 ps allowed), and four carrier-output registers behind it arrived up to 0.589 ns after the port registers' mean (0.5 ns allowed). The clock ECO stage (`flow/eco_clock.tcl`) moves such register clock pins to another net of the same tree branch, without adding a cell; the tree stage itself still adds that long-wire buffer. The project's own checks passed on run 017's database: outline and utilization, power at idle, quarter rate and full load, scan shift through all eight chains, four-state reset, reset domains, and the LEF and timing models against the block, each with its bad case.

**Release 1.0** is commit a2a74ec. It goes out from this build with one open item, the mutant bar of a release, so it is not signed off at the release bars. A release judges the mutants with the main bench alone, which catches 25 of the 30 drawn mutants where 26 are needed. Four survivors change only clock-gate enables, an SRAM read enable during writes and carrier-buffer reads, which no port shows, and the fifth is equivalent. Sign-off's proofs that would replace them are killed at 20 s of CPU, with `patience = 10` as with none, so the item is a tool row in `signoff/pending`. `signoff run --release` on run 017 read SIGNOFF FAIL on that check alone at commits 956381b, 2640b50 and 4fb1643 (29 checks passed each time). The mutant check alone with the main bench, tried again at commit d9fc754, read the same 25 of 30 and the same survivors (run 017 record, section "Retry of the tool row"). The gating probes' extra bench stands in for the bar: with it, the whole run catches 29 of 30 (see doc/release.rst, section "Open").

| target | limit | measured | run |
|---|---|---|---|
| setup, core clock | 8.333 ns (120 MHz) at 1.08 V, 125 C, maximum RC, 5% OCV, 250 ps | met, worst +0.064 ns; run 015: +0.063 ns | sign-off, run 017 |
| recovery | not negative | met | sign-off, run 017 |
| hold | not negative at slow, typical and fast, 50 ps | met at every corner, worst +0.023 ns (fast corner) | sign-off, run 017 |
| port budgets and clocks | 3.3 ns and 9.0 ns, port registers within 500 ps of the mean (with SRAMs), clock slew 150 ps at typical | budgets met in func and shift; port registers at most 0.390 ns from the mean (core clock, slow corner; run 015: 0.589 ns); clock-pin slew at most 110.96 ps at the typical corner (run 015: 244.71 ps) | sign-off, run 017 |
| slew, capacitance, fanout | Liberty's, fanout 8 | met; every SRAM data output at most 56.94 fF against 64 fF (slow corner, flow's extraction) | sign-off, run 017 |
| antenna | no violation | met | sign-off, run 017 |
| symbol rate | at most 640 cycles per channel symbol | 611 cycles (workload and three_channels runs) | sign-off bench, run 017 |
| latency with nothing queued | at most 1,300 cycles | 1,045 cycles (latency run) | sign-off bench, run 017 |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | every run passes (16 of 16 items); 99.9% lines, 99.5% branches by the main bench alone; 29 of 30 and 16 of 20 mutants with the gating probes' extra bench, 25 of 30 by the main bench alone, as a release judges them (`signoff run --release`, run 017) | sign-off, run 017 |
| size | about 32,000 cells and seven SRAMs | 75,875 cells after synthesis by the flow's unit report (11,516 flip-flops, 161 clock gates, seven SRAMs), 75,825 by sign-off's count; 105,071 standard cells placed. The unit report counts before flattening. Flattening and clean-up then remove 74 cells that drive nothing, 17 of them flip-flops (bit 6 of each `u_fft_engine.tag_fifo` entry and of `eo_tag`, `u_pilot_interp.last[6:1]` and `i_last`, `u_sequencer.ev_length_err[4]`); tie-cell mapping adds 2 cells and buffer insertion 22 `sg13g2_buf_1` (75,875 - 74 + 2 + 22 = 75,825; a scratch synthesis at commit 7a371f9 that listed the cells before and after each step) | runs 014 and 017 |
| utilization and outline | 53%, about 3.5:1 | 53.12% of a 4,128.00 x 1,179.36 um die (3.50:1), routed | `make check-outline`, run 017 |
| standard-cell power | idle at most 15%, quarter rate at most 40% of full load | idle 10.30 mW, 11.3%; quarter rate 31.69 mW, 34.8% of 91.07 mW at full load (typical corner, extracted) | `make check-power`, run 017 |
| scan | eight chains, shift through each | 7 x 1,438 and 1 x 1,433 flip-flops, one lockup latch, no chain inverts, every chain shifts; chain order file written | `make scan-shift`, run 017 |
| four-state reset | no control output unknown after reset | none, after both resets and each alone | `make reset-xcheck`, run 017 |
| reset domains | no pin-reset register reaches the other domain | none | `scripts/check_reset_domains.py`, run 017 |
| IR drop | 3% per rail | VDD 13.0 mV (1.09%), VSS 0.93 mV (0.08%), at 95.9 mW | sign-off, run 017 |
| DRC | the kit's deck | no violation in the kit's main decks; the extra-rule decks not run (see Sign-off) | sign-off, run 017 |
| LVS | clean | clean (12 of 12 items; the SRAMs as the kit's black boxes) | sign-off, run 017 |
| gate simulation | bench on the synthesized and final netlists | met (24 of 24) | sign-off, run 017 |
| RTL match | the final netlist matches the RTL | met (7 of 7); runs 008 to 010: 2 of 11,574 registers differed (`mu_error[8:7]`) before the RTL stated two constant bits | sign-off, run 017 |
| views | the timing models agree with the routed block; the LEF with the database | every setup, hold and clock-to-output arc within 0.96 ps at slow, typical and fast (tolerance 10 ps); LEF size, 275 pins, supply pins and obstructions match | `make check-views`, `make check-lef`, run 017 |

## Toward release 1.1

Release 1.0 stays the release, and it builds from commit a2a74ec. The head of the history rebuilds the block from the floorplan on with the RTL, constraints, limits and testbench of 1.0: clock trees that the flow builds by structure (an H-tree to 32 taps, gated branches balanced by count, no delay buffers or dummy loads, the register clock under a copy of the trunk's path), every SRAM read register fixed beside its data pin, tie cells shared by up to eight loads, scan chains reordered by leaf clock net, and an outline check that holds the frozen die and fails above 54%. The plan is in doc/plan.rst (section "Clock trees"), the trials in runs/018_clock_trees.rst and runs/020_tree_fixes.rst, and the finished build in runs/019_new_trees_build.rst.

Run 019, a fresh clone of commit 945afbf finished at commit b9d7d90, read **SIGNOFF FAIL** on two checks: `electrical`, because the first ECO round put three antenna diodes on a clock net that already drives eight buffers (11 loads against 8), and `rebuilt`, because the committed views stay release 1.0's. Its 27 other checks passed, and so did the project's own checks, the integration report once its table of tree roles knew the new buffer names (commit 1d20f97). Commit 52ffe55 then fixed the register clock's offset and hung the SRAM clocks higher (run 020, tree stage and routing only). No 1.1 build is signed off, and the targets below that are missed stay open in `signoff/pending`.

| target (1.1) | release 1.0 (run 017, a2a74ec) | head of the history | run and commit |
|---|---|---|---|
| idle clock network power at most 4.0 mW | 8.009 mW | 3.868 mW (idle 6.14, quarter rate 23.52, full load 75.03 mW) | 019, b9d7d90 |
| core clock latest 2.5 ns, skew 0.45 ns at slow | 3.138 ns, 0.782 ns | latest 2.400 ns (met), skew 0.614 ns (missed), integration report; fast 1.041 ns, 0.264 ns | 019, b9d7d90 |
| core tree at most 2,400 buffers, 70,000 um2, no dummy load, 12 cells | 3,162, 123,272 um2, 794 dummy loads, up to 26 buffers | 2,076 buffers, 50,631 um2, none, 11 cells (gated) or 12 (ungated) | 020, 52ffe55 |
| register clock 0 to 0.45 ns after the core clock at slow and fast | +0.42, +0.23 ns | -0.044, +0.017 ns (missed at slow); +0.104, +0.078 ns routed with commit 52ffe55's balance (run 020) | 019, b9d7d90 |
| hold buffers at most 1,000 | 1,675 | 675 | 019, b9d7d90 |
| tie cells at most 3,000 | 13,067 | 1,882 | 019, b9d7d90 |
| read registers within 100 um of their data pins | up to 1,004 um | 26.9 to 31.7 um | 019, b9d7d90 |
| clock ECO stage moves no clock pin | 7 moved | 22 moved (missed) | 019, b9d7d90 |
| whole sign-off in func and shift | SIGNOFF PASS, setup +0.064, hold +0.023 ns | SIGNOFF FAIL on electrical and rebuilt; setup +0.027, hold +0.039 ns | 019, b9d7d90 |
| utilization at most 54% on the frozen die | 53.12% | 49.43% | 019, b9d7d90 |

## RTL freeze

The RTL is frozen at commit 8d0c5d9. It was first frozen at 3f9a499; 8092b03 then cleared `m_axis_tlast` on reset for the four-state reset check, and 8d0c5d9 gated the input FIFO, job queue and flight table for the idle power limit. A later RTL change needs a reason from a report, a review or a failing test, and its commit names it. One such change followed: sign-off's RTL-match report (`rtl`, whole runs on runs 008 to 010) found two registers, `u_equalizer.mu_error[8:7]`, that differ between RTL and netlist, because synthesis ties bits 15 and 14 of the registered error base `nm_base`, which every entry of its table holds at 0 and 1; the RTL now registers only the low 14 bits and states the two constant bits, so that RTL and netlist hold the same registers. From the freeze on, CI also runs coverage.

## Tools

The project needs these tools on the machine: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK under `$PDK_ROOT`, and the OpenROAD flow scripts' ihp-sg13g2 platform under `$FLOW_HOME` (default `/opt/orfs/flow`), whose copy of the kit's cell Liberty the flow times with, as sign-off does.

## Sign-off

`make signoff` rebuilds every result from a clean checkout to GDS (synthesis, floorplan, grid, placement with scan, clock tree, routing, two ECO rounds, an ECO stage for pins over their limits and short SRAM read captures, a clock ECO stage for clock-pin slew and the port registers' spread of clock arrival, and the finished block), writes the hand-off views (`make views`), runs `signoff run signoff/portofino_demod.toml -j 8 --record` whole, and then the project's own checks: `make check-outline`, `make check-power` (standard-cell power at idle, quarter rate and full load against the limits), `make check-lef` and `make check-views` (the LEF abstract and the timing models against the routed block), `make scan-shift` (which also writes the chain order file), `make reset-xcheck`, the reset-domain check, each with its bad case, and `make integration-report` (clock trees, worst paths by class, constant nets, routing per layer and IR drop). It takes about 2 h 40 min at eight threads (a fresh clone of commit 68baff6 built into an empty folder on another machine than run 017's took 2 h 39 min, 17 min of it in the sign-off command) and runs outside CI. The stages are pinned at eight threads, so a rebuild repeats a run exactly: that rebuild gave every stage figure of runs 014 and 017, every committed view byte for byte and SIGNOFF PASS with 30 checks (setup +0.063552 ns, hold +0.022777 ns, 95.924 mW). Run 013, at an older commit on another machine, routed differently from run 011.

DRC runs the kit's main decks only: `[decks] extra_rules = false` leaves out the kit's extra rules, as a release of over 10,000 cells does, because one extra-rule deck, single-threaded on the flat layout, had not finished after the check's 180 minutes in run 008's whole run (the other five extra-rule decks found no violation there). Metal density is not checked either, since the layout has no metal fill.

## Test command

```
make ci
```

It runs the model's self-test, `signoff run signoff/portofino_demod.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its constraint, macro, supply and floorplan checks, `signoff run --early` on the placed database, and the reset-domain check with its bad cases. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make finish` build the flow stage by stage under `build/flow` (a stage runs again only when the content of its inputs changes); `make views` writes the hand-off views under `build/flow/views` with their checksums; `scripts/run_bench.sh` runs the top-level testbench alone, with the gating probes unless given `--no-probes`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/*_rom.sv` are generated by `model/gen_tables.py` |
| `model/` | the bit-exact reference model, the ROM generator and the case generator |
| `tb/`, `tests/cases/` | the top-level testbench and the cases it replays (written by `model/gen_cases.py`) |
| `tests/unit/` | unit benches of the transform engine, pilot units, estimator units and infrastructure |
| `constraints/` | one SDC per mode (func, shift) |
| `flow/` | the Tcl flow library and the block's setup, floorplan, clock and ECO files |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes, release notes |
| `views/` | the hand-off views that a rebuild must reproduce (`make views`): LEF abstract, Liberty at slow, typical and fast, black-box stub, SDC per mode; generated by `flow/views.tcl` |
| `runs/` | the run table and the records of runs that decided something |
