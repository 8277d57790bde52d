# Berbera-RSW

Berbera-RSW (`berbera_rsw`) is the routing switch of an eight-port SpaceWire-D router. Eight
port slices buffer the characters that the port front-end hands over on `clk_sys`, each in its
own 1024x16 SRAM with SEC-DED. A route unit strips path addresses and looks up logical
addresses in a 256x16 routing table, a slot scheduler follows the 64 time-codes of an epoch
through a 64x64 slot table, and an 8x8 wormhole crossbar feeds eight data-strobe transmitters
on `clk_tx`. Registers are reached over AXI4-Lite on `clk_cfg`. The block is built flat on IHP
SG13G2 at 100 MHz in three modes (functional, scan shift, at-speed capture), with a transmit
FIFO depth of 16, about 28,100 cells and ten SRAMs.

![Routed layout](runs/layout.png)

The specification is in `doc/` (the design, the interface, integration notes and the design
review table), the RTL in `rtl/`, the testbench in `tb/`, the reference model in `model/`, the
constraints in `constraints/`, the layout flow in `flow/` and the records of the layout runs in
`runs/`.

## Status

All figures come from the routed layout of run 8 (`runs/README.rst`) and its whole sign-off
(run 9, at commit 6db2e54), unless the row says otherwise. Run 8 was built by the flow as
committed in 4a5d09a, and `make gds` at the latest commit finds every stage up to date. The RTL is frozen from commit
f0710f4: since then an RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, every mode, slow corner | >= 0 ns | +1.852 ns (func and capture), +4.819 ns (shift) | sign-off, run 9 |
| Hold slack, every mode and corner | >= 0 ns | +0.110 ns (fast corner) | sign-off, run 9 |
| `clk_sys` insertion / skew, controller included | 3.0 / 0.6 ns | 2.025 / 0.106 ns (func, slow) | clock figures, run 8 |
| `clk_tx` insertion / skew, controller included | 2.7 / 0.5 ns | 2.386 / 0.247 ns (func, slow) | clock figures, run 8 |
| `clk_cfg` mean arrival against `clk_sys` | 0.3 ns | +0.092 ns (slow), +0.013 ns (fast) | clock figures, run 8 |
| D/S launch offset of one port | 100 ps | 1 ps at most | clock figures, run 8 |
| Header to first character in a transmit FIFO | 12 cycles | 9 (idle slice), 10 (behind an end marker) | `make core-test` |
| Output rate | 1 character / 2 cycles | 1 character / 2 cycles | `make core-test` |
| Output load in the sustained workload | >= 95% | 100% | sign-off, run 9 (workload run) |
| Static IR drop per rail | 3% | 0.07% | sign-off, run 9 |
| Starting utilization | 52% | 51.97% at the floorplan, 54.5% routed | floorplan, run 8; sign-off, run 9 |
| Scan chains | 16, <= 400 flops, one domain each | 16 (1 clk_cfg, 13 clk_sys, 2 clk_tx), at most 393 | scan stitching, run 8 |
| Clock controllers in capture | exactly two pulses, none in shift | two pulses, none in shift, no `clk_cfg` edge | `make occ-sim` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | sign-off, run 9 |
| Coverage | 90% lines and branches | 99.8% lines, 99.2% branches | sign-off, run 9 |
| DRC, LVS, antennas, router markers | none | none (DRC density rules not run) | sign-off, run 9 |
| Power | | 35.1 mW in the workload | sign-off, run 9 |

Clock figures per mode (insertion including the controller / skew, in ns; run 8, routed, from
`make clock-figures`, `runs/excerpts/clock_figures_run8.txt`). In shift every tree is driven by
`scan_clk`. The D/S launch offset is at most 1 ps on every port in every mode.

| Mode | Corner | `clk_sys` (cap 3.0 / 0.6) | `clk_tx` (cap 2.7 / 0.5) | `clk_cfg` tree, and its mean against `clk_sys` |
|---|---|---|---|---|
| func | slow | 2.025 / 0.106 | 2.386 / 0.247 | 2.085 / 0.011, +0.092 |
| func | fast | 0.917 / 0.047 | 1.065 / 0.102 | 0.909 / 0.009, +0.013 |
| shift | slow | 1.970 / 0.106 | 2.217 / 0.247 | 2.411 / 0.011 |
| shift | fast | 0.895 / 0.047 | 0.975 / 0.103 | 1.060 / 0.009 |
| capture | slow | 2.025 / 0.106 | 2.386 / 0.247 | 2.411 / 0.011 (on `scan_clk`) |
| capture | fast | 0.917 / 0.047 | 1.065 / 0.102 | 1.060 / 0.009 (on `scan_clk`) |

The whole sign-off run on that layout at commit 6db2e54 ends **SIGNOFF PASS** (29 checks
passed; frozen, rebuilt, levels, faults and record have nothing to judge),
`runs/signoff_final.rst`. The pending list holds one row of the project's own, on the locked
planned size (below).

### Open items and weaknesses

- The kit's metal density rules were not run, and the layout has no metal fill.
- The transmitters are not held in their own columns of the south band: fences caused
  overflow under the SRAM halos (`runs/transmitter_columns.rst`), so the placer spreads them
  and the `clk_tx` spine taps whatever flops lie in each column. `clk_tx` insertion has the
  least margin (2.386 ns against 2.7 ns).
- The scan chains have little room to grow: 92 more `clk_sys` flops would need a seventeenth
  chain.
- The tester's capture window must last at least 100 ns, with `scan_clk` low at both edges of
  `scan_en` (integration notes, test protocol), because the clock controllers' mux select
  follows `scan_en` directly.
- Six mutants survive the testbench (28 of 30 and 16 of 20 are caught): two show only in test
  mode, one only as one cycle of latency, one only after an SRAM upset, one changes no output
  (a load enable of an idle data register), and one is a reset of the AXI reset synchronizer
  that the simulator's mutant build models only at the next clock edge, so the bench judges
  AXI ready low from the second `clk_cfg` edge after a reset pin falls, not the first. The
  core-level SEC-DED test reaches the slice's side of the SRAM-upset paths, not the register
  file's counters.
- The locked limits set the planned size to 62,000 cells, twice the requirements' 31,000
  instances; the design has 28,056 synthesized cells, within both (`signoff/pending` lists it
  under a key of its own).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's function
checks (lock, design, bench, coverage, mutants), the model's pytest cases, the core-level
latency and SEC-DED tests, the depth elaboration check, the flow through detailed placement
with equivalence, the early sign-off and the floorplan check, then scan stitching and the
netlist simulations (clock controllers, scan flush, four-state outputs).

`make all` builds the layout to GDS (`build/flow/final.gds`) and the picture. `make signoff`
runs the whole sign-off, and `make clock-figures` the clock measurements. Each stage saves its
database under `build/flow/` and runs again only when the hash of its inputs changes.

The project needs the machine's `signoff` command (its verdict SIGNOFF PASS is the only
sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD for the pictures and clock figures, KLayout for the GDS merge, Verilator, Python 3
with pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.
