# Berbera-RSW

Berbera-RSW (`berbera_rsw`) is the routing switch of an eight-port SpaceWire-D router. Eight
port slices buffer the characters that the port front-end hands over on `clk_sys`, each in its
own 1024x16 SRAM with SEC-DED. A route unit strips path addresses and looks up logical
addresses in a 256x16 routing table, a slot scheduler follows the 64 time-codes of an epoch
through a 64x64 slot table, and an 8x8 wormhole crossbar feeds eight data-strobe transmitters
on `clk_tx`. Registers are reached over AXI4-Lite on `clk_cfg`. The block is built flat on IHP
SG13G2 at 100 MHz in three modes (functional, scan shift, at-speed capture), with a transmit
FIFO depth of 16, 28,056 synthesized cells and ten SRAMs. A 125 MHz grade of the same function,
with the same pins and outline, is release 1.2, release 1.3 is the 100 MHz block with 320
register banks behind clock gates, at 38% less power, release 1.4 is release 1.3's block in
a die 22% smaller, with spare cells and revision cells for metal-only ECOs, and release 1.5 is
release 1.4 with its first metal-only ECO: every character lost in Run is counted in
`PORT_DROPPED(p)`, and `ID` reads 0x5253_5702. Release 1.6, the deep-buffer derivative, is
release 1.5's function with a 4096x16 buffer in each port, read in two cycles, so that a whole
packet of up to 4,089 characters is taken from its link; `ID` reads 0x5253_5710.
Releases 1.1.1, 1.2.1, 1.3.1, 1.5.1 and 1.6.1 are releases 1.1, 1.2, 1.3, 1.5 and 1.6 with reset
fix 1: a reset of `clk_sys` alone no longer moves a table SRAM's pins between clock edges, and a
read answered across it returns its register's value. Each is laid out anew by its release's
flow in its release's outline, with the same pins and macro places and the same `ID`, and
releases 1.1.1 and 1.3.1 keep release 1.1's clock arrival at the port registers. All five have
SIGNOFF PASS (section Closed and open).

![Floorplan by unit](runs/floorplan.png)

Release 1.0's routed layout by unit, routing hidden (`make unit-picture`, run 12).

The specification is in `doc/` (the design, the interface, integration notes and the design
review table), the RTL in `rtl/`, the testbench in `tb/`, the reference model in `model/`, the
constraints in `constraints/`, the layout flow in `flow/` and the records of the layout runs in
`runs/`. The full figures, clock tables and history of every release are in
[`runs/releases.rst`](runs/releases.rst).

## Targets and results

Releases 1.2, the 125 MHz grade, and 1.3, the 100 MHz block at low power, are drop-in
replacements for release 1.1. Release 1.4, the compact derivative, is release 1.3's block for a
chip with less room, with its own outline, pins and LEF, and release 1.5 keeps release 1.4's base
layers and renews eight masks. Release 1.6 has its own outline, pins, LEF and clock figures. The
table gives the current derivatives; the figures of releases 1.0 to 1.3, and the notes on how
each was measured, are in `runs/releases.rst`, section Main figures of releases 1.0 to 1.5.

| Target | Limit | 1.4, run 49 | 1.5, run 52 | 1.6, run 65 |
|---|---|---|---|---|
| Clock periods, `clk_sys` / `clk_tx` / `clk_cfg` | 10 / 10 / 20 ns | as the limit | as the limit | as the limit |
| Setup slack, slow corner | >= 0 ns, >= +0.55 ns in 1.5 | +0.594 ns (func, capture) | +0.594 ns (func, capture) | +0.915 ns (func, capture), +2.652 ns (shift) |
| Hold slack, every mode and corner | >= 0 ns, >= +0.07 ns in 1.5 | +0.075 ns (fast corner) | +0.075 ns (fast corner) | +0.073 ns (fast corner) |
| `clk_sys` insertion / skew, func, slow, every sink | 3.0 / 0.6 ns | 2.364 / 0.349 ns | 2.364 / 0.348 ns | 2.935 / 0.542 ns |
| `clk_tx` insertion / skew, func, slow | 2.7 / 0.5 ns | 2.028 / 0.031 ns | 2.028 / 0.031 ns | 2.207 / 0.055 ns |
| `clk_cfg` mean against `clk_sys`, slow / fast | 0.3 ns | +0.008 / +0.022 ns | +0.007 / +0.022 ns | +0.029 / +0.025 ns |
| D/S launch offset of one port | 100 ps | 5 ps at most | 5 ps at most | 3 ps at most |
| Header to first character in a transmit FIFO | 12 cycles | 9, 10 | 9, 10 | 10, 11 at worst (9 on one write-slot phase) |
| Output load in the sustained workload | >= 95% | 100% | 100% | 100% |
| Power in the workload | at most 22.4 mW in 1.4 and 1.5, 26.0 mW in 1.6 | **22.28 mW** | **22.29 mW** | **24.24 mW** |
| Static IR drop per rail | 3% | 0.107% (VDD), 0.057% (VSS) | as 1.4 | 0.075% (VDD), 0.087% (VSS) |
| Die area | 1,975,000 to 2,035,000 um2 in 1.4 and 1.5, 4,915,000 to 5,095,000 um2 in 1.6 | **2,006,946 um2** | **2,006,946 um2** | **5,014,149 um2** |
| Utilization | 64 to 66% in 1.4, 54 to 56% in 1.6, at the floorplan | 65.10%, 69.6% routed | as 1.4 | 54.98%, 57.0% routed |
| Synthesized cells | 31,000 planned, at most 46,500 by the size check | 23,073, and 480 spares | 23,091, 8 spares used | 23,694, and 480 spares |
| Scan chains | 16, one domain each, <= 400 flops, <= 420 in 1.6 | 16, 147 to 393 flops | as 1.4 | 16, 147 to 403 flops |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 [1] | 29 of 30, 19 of 20 [1] | 29 of 30, 19 of 20 [1] |
| Coverage, lines / branches | 90% | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% |
| DRC, LVS, antennas, router markers | none | none | none | none |
| Cells added / removed / moved by the ECO | 0 / 0 / 0 in 1.5 | - | 0 / 0 / 0 | - |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The fixed releases' figures, from the layouts of runs 74 (commit 07850a0) and 76 (release 1.1.1,
commit 4128355) and the sign-off runs 73 to 78 (`runs/fix1_release.rst`, which gives each run's
checks; `doc/integration.rst`, section Reset fix 1, gives their clock arrivals and views):

| Release | Core (um) | Setup / hold, flow (ns) | Setup / hold, sign-off (ns) | Power (mW) | Synthesized cells | Sign-off |
|---|---|---|---|---|---|---|
| 1.1.1 | 1932.96 x 1288.98 | +1.794 / +0.110 | +1.793 / +0.106 | 37.073 | 28,166 | **SIGNOFF PASS**, run 78, nine project checks pass |
| 1.2.1 | 1932.96 x 1288.98 | +0.062 / +0.109 | +0.062 / +0.109 | 47.256 | 28,152 | **SIGNOFF PASS**, run 75, eight project checks pass |
| 1.3.1 | 1932.96 x 1288.98 | +1.466 / +0.109 | +1.478 / +0.109 | 22.199 | 23,192 | **SIGNOFF PASS**, run 78, ten project checks pass |
| 1.5.1 | 1709.28 x 1137.78 | +1.166 / +0.077 | +1.188 / +0.077 | 22.111 | 23,166 | **SIGNOFF PASS**, run 73, twelve project checks pass |
| 1.6.1 | 2714.88 x 1810.62 | +1.861 / +0.074 | +1.934 / +0.073 | 24.799 | 23,788 | **SIGNOFF PASS**, run 77; thirteen project checks pass (run 75) |

Clock figures are over every sink, gated flops and SRAM clock pins included, at sign-off's RC
corners. [1] The survivors of releases 1.3 to 1.5 are mutants 3 and 107, and release 1.6's
are the same two, numbered 3 and 108; both are argued equivalent in `runs/lp_mutants.rst`, an
argument that holds at 4096 words with 12-bit tags. The scan row of releases 1.4 and 1.5 said
372 flops at most before this release; their chain file has thirteen `clk_sys` chains of 393.
Sign-off does not judge metal density.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It makes the releases' copies of the tree
and then runs three lanes side by side, and after them a fourth, with `FIX1=1`, which runs the
reset sweep (`tests/reset_tables`) on the five fixed releases' copies and their sign-off function
checks, faults included; a failed CI ends with the failed sign-off items and their faults' logs
(`scripts/signoff_failures.py`). The three: the sign-off command's function checks of the seven
releases, three at a time; release 1.0's flow through detailed placement with equivalence, the
early sign-off, the floorplan check, scan stitching and the netlist simulations, then the tests
of releases 1.1 to 1.5 (core, SEC-DED, elaboration, reset, credit, port-control and drop count
tests, the differential runs of releases 1.3 to 1.5 against release 1.1's function, release
1.4's proofs, revision test and floorplan check, release 1.4's RTL against the drop count cases)
and the comparison of the released netlists of releases 1.0 to 1.5; and release 1.6's early
layout and sign-off, floorplan check, tests with its new cases, assertion faults and the
differential run against release 1.5. It passed in 26 minutes in a fresh clone of commit 9250ba4
with an empty HOME, alone on the machine (run 80); the earlier CI failures of the fourth lane
came from the reset-sweep faults' commands racing under CI's parallel make, mended at that
commit (`runs/fix1_release.rst`).

| Target | Release | What it does |
|---|---|---|
| `make ci` | all | the test command above |
| `make signoff`, `make grade-signoff`, `make lp-signoff`, `make compact-signoff` | 1.0, 1.2, 1.3, 1.4 | build each release to GDS and its views from a clean checkout, run its sign-off and then its project checks (`scripts/project_checks.sh`) |
| `make FIX1=1 signoff`, `grade-signoff`, `lp-signoff`, `compact-signoff`, `deep-signoff` | 1.1.1, 1.2.1, 1.3.1, 1.5.1, 1.6.1 | the same for the fixed releases, in `build/fix1` (`flow/fix1.mk`); every other target of a release builds its fixed release with `FIX1=1` |
| `make FIX1=1 fix1-reset-tables`, `make FIX1=1 reset-tables-test FIX1_COPY=build/fix1/<copy>` | fixed releases | the reset sweep of the tables' pins and of reads on each fixed copy |
| `make FIX1=1 fix1-port-arrivals`, `make FIX1=1 lp-port-arrivals` | 1.1.1, 1.3.1 | the port registers' mean clock arrival against release 1.1's (release 1.0's final layout, which they build) |
| `make deep-signoff` | 1.6 | builds the derivative from its synthesis to GDS and its hand-off views, runs the sign-off with `signoff/berbera_rsw_deep.toml` and then thirteen project checks |
| `make deep-tests`, `make deep-netlist-tests`, `make deep-differential`, `make deep-assertion-faults` | 1.6 | the derivative's tests on its RTL, on a netlist, against release 1.5, and the faulty copies on which its assertions fire |
| `make release-netlists` | 1.0 to 1.5 | rebuilds their synthesis from their commits and compares it byte for byte |
| `make release-layouts` | 1.0, 1.2, 1.3, 1.4, 1.6 | rebuilds their final DEFs with this tree's flow and compares them with those of runs 12, 30, 36, 48 and 62 |
| `make views`, `make grade-views`, `make lp-views`, `make compact-views`, `make deep-views` | 1.0, 1.2 to 1.4, 1.6, and with `FIX1=1` the fixed releases | write each release's hand-off set |

The ECO layouts of releases 1.1 and 1.5, which releases 1.1.1 and 1.5.1 replace, are no longer
built: their rules (`make eco-signoff`, `eco-views`, `compact-eco-signoff`, `compact-eco-views`
and the rest) stand in `eco/layout.mk` and `eco/compact/layout.mk`, outside the build and CI,
and run at commit 226e84d.

A sign-off target fails if the sign-off or a project check fails that `signoff/pending` does not
list. Each release's stages save their databases under its own `build/` folder and run again only
when the hash of their inputs changes. The other targets of each release are described in
`runs/releases.rst`, section Building and testing.

The project needs the machine's `signoff` command (its verdict SIGNOFF PASS is the only
sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD for the pictures, clock figures and view read-back, KLayout for the GDS merge and the
mask comparison, Verilator, Python 3 with pytest and NumPy, patch, rsync, and the IHP SG13G2 kit
under `$PDK_ROOT`. `tools/README.rst` gives the versions of the tools and which tool runs each
step.

## Closed and open

The figures of releases 1.4 to 1.6 in the first table are those of their sign-off runs of
record, each on a fresh clone: run 49
`make compact-signoff` (release 1.4, commit 8f8e4ba), run 52 `make compact-eco-signoff` (1.5,
3551ecb) and run 65 `make deep-signoff` (1.6, 9609889); those of releases 1.0 to 1.3 are
runs 12, 14, 32 and 37 (`runs/releases.rst`). In a fresh clone of commit 6e2b870
`make release-layouts` rebuilt the final DEFs of releases 1.0 to 1.5 byte for byte as runs 12,
14, 30, 36, 48 and 50 left them, and release 1.6's as run 62 left it, which run 65 rebuilt again
at 9609889; the later commits changed the timing model's script and records only.

Closed:

- Reset fix 1 in all five fixed releases, each with SIGNOFF PASS and all its project checks: 1.1.1
  and 1.3.1 in run 78 (`make FIX1=1 signoff`, `lp-signoff`, working tree at commit 0aab47b), 1.2.1
  in run 75 (`grade-signoff`, working tree at 829f0f0, project checks again on the same layout
  rebuilt byte for byte), 1.5.1 in run 73 (`compact-signoff`, b62cff4) and 1.6.1 in run 77 (the
  sign-off command alone, working tree at 829f0f0, on run 74's layout, whose thirteen project
  checks passed in run 75). The reset sweep fails on each release's copy and passes on each fixed
  copy. Releases 1.1.1 and 1.3.1 keep release 1.1's port clock arrivals within 0.15 ns (slow) and
  0.1 ns (fast) (`runs/fix1_release.rst`). Views in `views/*_fix1/`.
- The locked limits give 31,000 planned cells, 46,500 allowed by the size check, which every
  configuration passes (run 66, 22,506 to 26,883 cells).

- Releases 1.0 to 1.3, each signed off with its views; release 1.4 in a die of 2,006,946 um2
  with 480 spare and eight revision cells; release 1.5, metal-only ECO 1 on release 1.4 (every
  character lost in Run counted, `ID` 0x5253_5702, eight masks renewed). Details in
  `runs/releases.rst`, `runs/compact_release.rst` and `runs/compact_eco1.rst`.
- Release 1.6, the deep-buffer derivative: 4096x16 buffers read in two cycles (a multicycle
  path of two in func, backed by the testbench model's and the slice's assertions, both seen to
  fire on faulty copies), 12-bit pointers, whole packets of 4,089 characters taken; a die of
  5,014,149 um2 at 54.98%; SIGNOFF PASS with every goal met (24.24 mW against 26.0) and thirteen
  project checks; views in `views/berbera_rsw_deep/` (design review B1 to B4;
  `runs/deep_release.rst`).
- The testbench takes the buffer depth, the idle latency and `ID` from each release's design
  description, and releases 1.0 to 1.5 pass their function checks with unchanged coverage.

Open, each given in full in `runs/releases.rst`, section Open items and weaknesses, and in the
records of releases 1.3 to 1.6 and of reset fix 1 (`runs/fix1_release.rst`):

- The fixed releases' sign-offs ran at different commits (above), in the working tree and none
  on a fresh clone; their faults' commands changed after them (commit 9250ba4), and run 79 ran
  those checks alone with the new commands. CI passed at 9250ba4 (run 80).
- The fix leaves the pin registers' D inputs fed by logic that the reset clears asynchronously;
  that path is not timed against the macros, and the reset sweep runs in zero delay.
- Release 1.3.1's `clk_sys` and `clk_cfg` means lie 0.15 and 0.19 ns later than release 1.3's own
  (within release 1.1's limits, which bind it); release 1.2.1's port arrivals are not compared
  with release 1.2's, whose figures were never taken; release 1.1.1's `clk_tx` mean in shift is
  0.143 ns before release 1.1's against 0.15. `ID` does not tell a fixed release from its
  release.

- Release 1.6's margins are thin: `clk_sys` insertion 2.935 ns against 3.0 and skew 0.542 ns
  against 0.6, and the crossbar's take back to the input keeps +0.61 ns in the flow's timing
  where the plan estimated 3.3 (sign-off's worst path, a register read, keeps +0.915 ns). Its global route leaves 696 gcell edges over the
  adjusted capacity (free tracks on each), at the middle channel's mouth.
- The gated netlists of releases 1.3 and 1.4 equal release 1.1's function only with the reset
  release at the gated banks taken as settled, which rests on sign-off's removal timing.
- Release 1.5's patch search rests on random simulation, and its new output nets of ports 2 and
  4 run 1.5 and 1.1 mm.
- Two surviving mutants of releases 1.3 to 1.6 are argued equivalent rather than caught.
- No metal fill (density is left to chip integration); design review E1; the credit test runs on
  the RTL only; release 1.2's thin margins, and its synthesis, which ran without its
  constraints (found in release 1.6's work and kept as released); antenna figures that differ by
  release; little room in the scan chains and the tester's rules.
