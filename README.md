# Berbera-RSW

Berbera-RSW (`berbera_rsw`) is the routing switch of an eight-port SpaceWire-D router. Eight
port slices buffer the characters that the port front-end hands over on `clk_sys`, each in its
own 1024x16 SRAM with SEC-DED. A route unit strips path addresses and looks up logical
addresses in a 256x16 routing table, a slot scheduler follows the 64 time-codes of an epoch
through a 64x64 slot table, and an 8x8 wormhole crossbar feeds eight data-strobe transmitters
on `clk_tx`. Registers are reached over AXI4-Lite on `clk_cfg`. The block is built flat on IHP
SG13G2 at 100 MHz in three modes (functional, scan shift, at-speed capture), with a transmit
FIFO depth of 16, 28,056 synthesized cells and ten SRAMs.

![Floorplan by unit](runs/floorplan.png)

The routed layout with its standard cells coloured by unit and the routing hidden
(`make unit-picture`, run 12). Characters enter at the port pins on the south edge, pass through
the slices (cyan) and their SRAM buffers in the four strips, are switched by the crossbar (red)
in the middle channel and leave through the transmitters (yellow). Six transmitters lie in the
south band, and those of ports 3 and 6 lie in the channels between the strips. The routed view
is `runs/layout.png`.

The specification is in `doc/` (the design, the interface, integration notes and the design
review table), the RTL in `rtl/`, the testbench in `tb/`, the reference model in `model/`, the
constraints in `constraints/`, the layout flow in `flow/` and the records of the layout runs in
`runs/`. The tools that run each step are named in `tools/README.rst`.

## Status

Every figure comes from run 12, the sign-off of record: `make signoff` on a fresh clone of
commit 8a7fb9a, eight threads, which rebuilt every stage to GDS and ended **SIGNOFF PASS**
(30 checks passed) with all seven of the project's own checks passing
(`runs/signoff_record.rst`). The source column names the check or stage of run 12 that gave the
figure. The RTL is frozen from commit f0710f4.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, every mode, slow corner | >= 0 ns | +1.852 ns (func and capture), +4.819 ns (shift) | sign-off |
| Hold slack, every mode and corner | >= 0 ns | +0.110 ns (fast corner) | sign-off |
| `clk_sys` insertion / skew, controller included | 3.0 / 0.6 ns | 2.025 / 0.106 ns (func, slow) | clock figures |
| `clk_tx` insertion / skew, controller included | 2.7 / 0.5 ns | 2.386 / 0.247 ns (func, slow) | clock figures |
| `clk_cfg` mean arrival against `clk_sys` | 0.3 ns | +0.092 ns (slow), +0.013 ns (fast) | clock figures |
| D/S launch offset of one port | 100 ps | 1 ps at most | clock figures |
| Header to first character in a transmit FIFO | 12 cycles | 9 (idle slice), 10 (behind an end marker) | core latency test |
| Output rate | 1 character / 2 cycles | 1 character / 2 cycles | core latency test |
| Output load in the sustained workload | >= 95% | 100% | sign-off (workload run) |
| Static IR drop per rail | 3% | 0.17% | sign-off |
| Outline (die area) | 2,540,000 to 2,580,000 um2 | 2,561,829 um2 (1953.12 x 1311.66 um) | sign-off |
| Starting utilization | 52% | 51.97% at the floorplan, 54.5% routed | floorplan stage; sign-off |
| Scan chains | 16, <= 400 flops, one domain each | 16 (1 clk_cfg, 13 clk_sys, 2 clk_tx), at most 393, traced as routed | layout check, scan flush |
| Clock controllers in capture | exactly two pulses, none in shift | two pulses, none in shift, no `clk_cfg` edge | controller simulation |
| Ports in reset | none accepts a transfer | held from 0.5 ns after each pin falls | reset test, final netlist |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (the survivor changes no output) | sign-off |
| Coverage | 90% lines and branches | 99.8% lines, 99.7% branches | sign-off |
| DRC, LVS, antennas, router markers | none | none (density not judged, see below) | sign-off |
| Decap | | 2,700 pF in 79,478 cells | fill stage |
| Power | | 35.1 mW in the workload | sign-off |

Clock figures per mode, insertion including the controller / skew in ns (run 12, routed,
`make clock-figures`). In shift every tree is driven by `scan_clk`. The D/S launch offset is
at most 1 ps on every port in every mode.

| Mode | Corner | `clk_sys` (cap 3.0 / 0.6) | `clk_tx` (cap 2.7 / 0.5) | `clk_cfg` tree, and its mean against `clk_sys` |
|---|---|---|---|---|
| func | slow | 2.025 / 0.106 | 2.386 / 0.247 | 2.085 / 0.011, +0.092 |
| func | fast | 0.917 / 0.047 | 1.065 / 0.102 | 0.909 / 0.009, +0.013 |
| shift | slow | 1.970 / 0.106 | 2.217 / 0.247 | 2.411 / 0.011 |
| shift | fast | 0.895 / 0.047 | 0.975 / 0.103 | 1.060 / 0.009 |
| capture | slow | 2.025 / 0.106 | 2.386 / 0.247 | 2.411 / 0.011 (on `scan_clk`) |
| capture | fast | 0.917 / 0.047 | 1.065 / 0.102 | 1.060 / 0.009 (on `scan_clk`) |

### Release 1.0

Release 1.0 is commit 8a7fb9a, signed off by run 12. `make views` builds its hand-off set
from that run's routed layout: GDS, LEF, the timing and power-aware netlists, max and min RC
SPEF, functional Liberty models at the slow and fast corners, one SDC per mode and the scan
chain order file (integration notes, section Hand-off views).

Closed in this release: the whole sign-off from a clean checkout with the project's own checks
on the final layout and netlist, the outline goal, decap in the fill stage, the full-strength
reset test, tests for every surviving mutant, the unit picture, the tester's reset rules and
the hand-off views. Since the release, commit 61acad9 gives the edges at which a `clk_tx` reset
refuses FCTs in the interface specification, and the reset test judges them from the second
`clk_sys` edge (design review, W1). It changes no RTL, constraint or flow file.

### Open items and weaknesses

- Metal density: the kit's density rules fail on Metal2 to Metal5 and TopMetal1, which hold
  about half of their minimum, because the block has no metal fill (`runs/density.rst`).
  Sign-off does not judge density, and fill is left to chip integration.
- A weakness found by the reset test stays open (design review, W2): a front-end that holds a
  link in Run for more than 64 cycles after `link{p}_disable` rises in a `clk_tx` reset can be
  granted more than 56 credits after reconnection. The interface specification requires the
  front-end to drop the link while `link{p}_disable` is high.
- The transmitters are not held in their own columns of the south band: fences caused
  overflow under the SRAM halos (`runs/transmitter_columns.rst`), so the placer spreads them
  (ports 3 and 6 lie between the strips) and the `clk_tx` spine taps whatever flops lie in each
  column. `clk_tx` insertion has the least margin (2.386 ns against 2.7 ns).
- The scan chains have little room to grow: 92 more `clk_sys` flops would need a seventeenth
  chain.
- The tester's capture window must last at least 100 ns, with `scan_clk` low at both edges of
  `scan_en`, and the reset pins high through shift and capture (integration notes, section
  Test protocol).
- The testbench runs the 1024x16 buffer SRAMs on an own model with the kit's ports and read
  timing, which can store a word with planted upsets. The routing and slot tables use the kit's
  model. The test-mode run checks capture from the reset state only, with no shifting.
- The hand-off SPEF comes from the layout tool's extraction, which gives about 3% more
  capacitance than sign-off's, and the LEF and power-aware netlist have not been read by a chip
  flow (`runs/views.rst`).
- The static drop rose from 0.07% to 0.17% with the decap cells in place, in two small spots,
  one beside a branch buffer of the `clk_sys` tree (`runs/signoff_record.rst`). The cause was
  not traced.
- The locked limits set the planned size to 62,000 cells, twice the requirements' 31,000
  instances; the design has 28,056 synthesized cells, within both (`signoff/pending` lists it
  under a key of its own).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's function
checks (lock, design, bench, coverage, mutants), the model's pytest cases, the core-level
latency and SEC-DED tests, the depth elaboration check and the reset test, the flow through
detailed placement with equivalence, the early sign-off and the floorplan check, then scan
stitching and the netlist simulations (clock controllers, scan flush, four-state outputs).

`make all` builds the layout to GDS (`build/flow/final.gds`), the pictures and the hand-off
views. `make signoff` rebuilds what has changed, runs the whole sign-off and then the project's
own checks (`scripts/project_checks.sh`: clock figures, layout check, scan flush, clock
controllers, four-state and reset tests on the final netlist, core latency), and fails if any
fails that `signoff/pending` does not list. `make views` writes and reads back the hand-off set
under `build/views/`. Each stage saves its database under `build/flow/` and runs again only
when the hash of its inputs changes.

The project needs the machine's `signoff` command (its verdict SIGNOFF PASS is the only
sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD for the pictures, clock figures and view read-back, KLayout for the GDS merge,
Verilator, Python 3 with pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.
