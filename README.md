# portofino-demod

portofino-demod is the OFDM demodulator of an automotive digital radio SoC. It takes synchronized DRM robustness mode E symbols of 256 samples from four tuner channels, transforms each symbol to carriers with a radix-2^2 delay-feedback FFT, estimates the channel from the gain references in the FFT domain (time interpolation, a 64-point inverse transform, windowing and a zero-padded forward transform), and delivers equalized carriers with channel state information. It also returns a fine-timing correction to the front end. The block is one hard macro in IHP SG13G2 at 120 MHz with seven single-port SRAMs.

![Routed layout, run 009](runs/009_routed.png)

The block is **not signed off**. The first complete whole `signoff` run was made on run 008 (frozen RTL, routed to GDS without the ECO): everything passes there but setup and hold slack, slew, capacitance and clock fanout, clock slew at the typical corner, two antenna nets, one mutant short of the bar, two registers in the RTL match, and DRC, where one extra-rule deck ran into the check's 180-minute time-out while every other deck found no violation (runs/008_gated_storage.rst). Run 009 (runs/009_correlated_estimates.rst) estimates wires with correlated values in every stage, splits and balances the clock roots and repairs at global route: on it, routed without the ECO, setup misses on 4 endpoints by 0.18 ns, hold by up to 0.14 ns, and 165 pins exceed the slew limit; antenna, fanout, clocks, recovery and IR drop pass. Its ECO round mended hold and load but rerouted the reset tree (setup -0.32 ns and recovery -0.45 ns from `rst_n`, seven antenna nets), so the figures below are those of the database without it. Every open item is listed in `signoff/pending` with its figure.

| target | limit | measured | run |
|---|---|---|---|
| setup, core clock | 8.333 ns (120 MHz) at 1.08 V, 125 C, maximum RC, 5% OCV, 250 ps | -0.175 ns, 4 of 23,741 endpoints; run 008: -3.21 ns, 468 endpoints | sign-off, run 009 (no ECO) |
| recovery | not negative | met | sign-off, run 009 (no ECO) |
| hold | not negative at slow, typical and fast, 50 ps | -0.142 ns fast (91 endpoints), -0.116 ns typical, -0.102 ns slow | sign-off, run 009 (no ECO) |
| port budgets and clocks | 3.3 ns and 9.0 ns, registers within 300 ps of the mean | met in func and shift | sign-off, run 009 (no ECO) |
| slew, capacitance, fanout | Liberty's, fanout 8 | 165 pins over slew (worst 2.69 ns against 2.51 ns), 6 over capacitance, fanout met; run 008: 542, 168 and 11 | sign-off, run 009 (no ECO) |
| antenna | no violation | met; run 008: 2 nets | sign-off, run 009 (no ECO) |
| symbol rate | at most 640 cycles per channel symbol | 611 cycles (workload and three_channels runs) | bench, commit 8d0c5d9 |
| latency with nothing queued | at most 1,300 cycles | 1,045 cycles (latency run) | bench, commit 8d0c5d9 |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs pass; 99.9% lines, 99.7% branches; 25 of 30 (miss) and control draw met | sign-off, commit 8d0c5d9 |
| size | about 32,000 cells and seven SRAMs | 75,843 cells, 11,516 flip-flops, 161 clock gates and seven SRAMs after synthesis | run 008 |
| utilization and outline | 53%, about 3.5:1 | 52.97% of a 4,128.00 x 1,179.36 um die (3.50:1), routed | `scripts/check_outline.tcl`, run 009 (no ECO) |
| standard-cell power | idle at most 15%, quarter rate at most 40% of full load | idle 10.49 mW, 11.6%; quarter rate 31.66 mW, 35.0% of 90.49 mW at full load (typical corner, extracted, routed without the ECO); run 007 before the storage gates: idle 15.7% | `scripts/check_power.sh`, run 009 (no ECO) |
| scan | eight chains, shift through each | 7 x 1,438 and 1 x 1,433 flip-flops, one lockup latch, every chain shifts | `scripts/scan_shift.sh`, run 009 (no ECO) |
| four-state reset | no control output unknown after reset | none, after both resets and each alone | `scripts/reset_xcheck.sh`, commit 8d0c5d9 |
| reset domains | no pin-reset register reaches the other domain | none | `scripts/check_reset_domains.py`, commit 8d0c5d9 |
| IR drop | 3% per rail | met | sign-off, runs 008 and 009 |
| DRC | the kit's deck | no violation in the decks that finished; one extra-rule deck stopped at the 180-minute time-out (miss) | sign-off, run 008 |
| gate simulation | bench on the synthesized and final netlists | met | sign-off, runs 008 and 009 |
| RTL match | the final netlist matches the RTL | 2 of 11,574 registers differ (`mu_error[8:7]`, from two constant bits that synthesis ties; see `signoff/pending`) | sign-off, run 008 |

## RTL freeze

The RTL is frozen at commit 8d0c5d9. It was first frozen at 3f9a499; 8092b03 then cleared `m_axis_tlast` on reset for the four-state reset check, and 8d0c5d9 gated the input FIFO, job queue and flight table for the idle power limit. A later RTL change needs a reason from a report, a review or a failing test, and its commit names it. From the freeze on, CI also runs coverage.

## Tools

The project needs these tools on the machine: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Sign-off

`make signoff` rebuilds every result from a clean checkout to GDS (synthesis, floorplan, grid, placement with scan, clock tree, routing, the ECO round and the finished views), runs `signoff run signoff/portofino_demod.toml` whole, and then the project's own checks: `make check-outline`, `make check-power` (standard-cell power at idle, quarter rate and full load against the limits), `make scan-shift`, `make reset-xcheck` and the reset-domain check, each with its bad case. It takes several hours and runs outside CI.

## Test command

```
make ci
```

It runs the model's self-test, `signoff run signoff/portofino_demod.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its constraint, macro, supply and floorplan checks, `signoff run --early` on the placed database, and the reset-domain check with its bad cases. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make finish` build the flow stage by stage under `build/flow` (a stage runs again only when the content of its inputs changes); `scripts/run_bench.sh` runs the top-level testbench alone.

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
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes |
| `runs/` | the run table and the records of runs that decided something |
