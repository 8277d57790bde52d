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
`PORT_DROPPED(p)`, and `ID` reads 0x5253_5702.

![Floorplan by unit](runs/floorplan.png)

Release 1.0's routed layout by unit, routing hidden (`make unit-picture`, run 12).

The specification is in `doc/` (the design, the interface, integration notes and the design
review table), the RTL in `rtl/`, the testbench in `tb/`, the reference model in `model/`, the
constraints in `constraints/`, the layout flow in `flow/` and the records of the layout runs in
`runs/`. The full figures, clock tables and history of every release are in
[`runs/releases.rst`](runs/releases.rst).

## Targets and results

Releases 1.2, the 125 MHz grade, and 1.3, the 100 MHz block at low power, are drop-in
replacements for release 1.1, and release 1.4, the compact derivative, is release 1.3's block
for a chip with less room, with its own outline, pins and LEF. Release 1.5 keeps release 1.4's
base layers and renews eight masks (Metal2 to Metal5, Via1 to Via4). Releases 1.0 and 1.1 stay
as they were released. Each column names the run that measured its figures. The limits are those
of every release, with the exceptions given in the limit column. Releases 1.3 to 1.5 keep the
targets of releases 1.0 and 1.1 and add a power goal of their own configurations.

| Target | Limit | 1.0, run 12 | 1.1, run 14 | 1.2, run 32 | 1.3, run 37 | 1.4, run 49 | 1.5, run 52 |
|---|---|---|---|---|---|---|---|
| Clock periods, `clk_sys` / `clk_tx` / `clk_cfg` | 10 / 10 / 20 ns, 8 / 8 / 16 ns in 1.2 | 10 / 10 / 20 ns | 10 / 10 / 20 ns | 8 / 8 / 16 ns | 10 / 10 / 20 ns | 10 / 10 / 20 ns | 10 / 10 / 20 ns |
| Setup slack, slow corner | >= 0 ns, >= +0.55 ns in 1.5 | +1.852 ns (func, capture), +4.819 ns (shift) | +1.852 ns (func, capture), +4.819 ns (shift) | +0.089 ns (func, capture), +3.483 ns (shift) | +1.475 ns (func, capture), +3.766 ns (shift) | +0.594 ns (func, capture) | +0.594 ns (func, capture) |
| Hold slack, every mode and corner | >= 0 ns, >= +0.07 ns in 1.5 | +0.110 ns (fast corner) | +0.110 ns (fast corner) | +0.069 ns (capture, fast corner) | +0.112 ns (fast corner) | +0.075 ns (fast corner) | +0.075 ns (fast corner) |
| `clk_sys` insertion / skew, func, slow | 3.0 / 0.6 ns | 2.025 / 0.106 ns | 2.025 / 0.106 ns | 2.239 / 0.545 ns (every sink) | 2.081 / 0.199 ns (every sink) | 2.364 / 0.349 ns (every sink) | 2.364 / 0.348 ns (every sink) |
| `clk_tx` insertion / skew, func, slow | 2.7 / 0.5 ns | 2.386 / 0.247 ns | 2.386 / 0.247 ns | 2.175 / 0.039 ns | 2.386 / 0.073 ns | 2.028 / 0.031 ns | 2.028 / 0.031 ns |
| `clk_cfg` mean against `clk_sys`, slow / fast | 0.3 ns | +0.092 / +0.013 ns | +0.092 / +0.012 ns | -0.032 / -0.016 ns | +0.032 / +0.027 ns | +0.008 / +0.022 ns | +0.007 / +0.022 ns |
| D/S launch offset of one port | 100 ps | 1 ps at most | 1 ps at most | under 1 ps | 2 ps at most | 5 ps at most | 5 ps at most |
| Header to first character in a transmit FIFO | 12 cycles | 9 (idle slice), 10 (behind an end marker) | 9, 10 | 9, 10 | 9, 10 | 9, 10 | 9, 10 |
| Output load in the sustained workload | >= 95% | 100% | 100% | 100% | 100% | 100% | 100% |
| Power in the workload | none, at most 26.0 mW in 1.3 and 22.4 mW in 1.4 and 1.5 | 35.1 mW | 35.15 mW | 47.4 mW at 125 MHz | **21.94 mW** | **22.28 mW** | **22.29 mW** |
| Static IR drop per rail | 3% | 0.17% | 0.17% | 0.30% (VDD), 0.07% (VSS) | 0.082% (VDD), 0.036% (VSS) | 0.107% (VDD), 0.057% (VSS) | 0.107% (VDD), 0.057% (VSS) |
| Die area | 2,540,000 to 2,580,000 um2, release 1.0's in 1.2 and 1.3, 1,975,000 to 2,035,000 um2 in 1.4, release 1.4's in 1.5 | 2,561,829 um2 | 2,561,829 um2 | 2,561,829 um2 | 2,561,829 um2 | **2,006,946 um2** | **2,006,946 um2**, release 1.4's |
| Utilization | 52% at the floorplan, set for 1.0, 64 to 66% in 1.4 | 51.97% at the floorplan, 54.5% routed | not recorded | 53.0% after detailed placement, 55.0% routed | 54% routed | 65.10% at the floorplan, 69.6% routed | as 1.4, 69.6% routed |
| Synthesized cells | 31,000 instances planned, 62,000 in the locked limits | 28,056 | not recorded | 28,098 | 23,075 | 23,073, and 480 spare cells | 23,091, and 480 spare cells, 8 of them used |
| Scan chains | 16, <= 400 flops, one domain each | 16, at most 393 flops | as 1.0 | 16, 147 to 394 flops | 16, 147 to 393 flops | 16, at most 372 flops | as 1.4 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 29 of 30, 17 of 20 [1] | 29 of 30, 17 of 20 [1] | 29 of 30, 19 of 20 [1] |
| Coverage, lines / branches | 90% | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% |
| DRC, LVS, antennas, router markers | none | none | none | none | none | none | none |
| Cells added / removed / moved by the ECO | at most 16 / 0 / 0 in 1.1, 0 / 0 / 0 in 1.5 | - | 8 / 0 / 0 | - | - | - | 0 / 0 / 0 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The `clk_sys` skew of releases 1.0 and 1.1 is taken over the registers (over every sink on
release 1.0's layout it is 0.293 ns at the slow corner). Release 1.2's counts the buffer SRAMs'
clock pins too, which lead on purpose, and over the registers alone it is 0.114 ns.
Release 1.3's counts every sink, gated flops and SRAM clock pins included, at sign-off's RC
corners, and its power goal is 26.0 mW against release 1.1's 35.15 mW. Release 1.4's figures
are taken the same way, its power goal is release 1.3's 21.94 mW plus 2%, and its own die
range is locked. Release 1.5 keeps release 1.4's power goal and die, and its own goals bound
the slacks and the cells added, removed and moved. [1] Runs 37 and 49 counted 17 of 20: two of
the four survivors (mutants 99 and 109) were caught by project tests and two are argued
equivalent (`runs/lp_mutants.rst`, `runs/compact_release.rst`). The bench of commit 2ea1362
checks the link pins of every port and the timer expiry on every output, and sign-off's function
checks of releases 1.3 and 1.4 then catch 19 of 20, as release 1.5's do; mutants 3 and 107
remain. Sign-off does not judge metal density. Every other figure, the clock figures of each
mode and corner and the source of each figure are in `runs/releases.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's function
checks, the model's pytest cases, the core, SEC-DED, elaboration and reset tests, the flow
through detailed placement with equivalence, the early sign-off, the floorplan check, scan
stitching and the netlist simulations. It then runs the function checks and tests of releases
1.1 to 1.5, the comparison of the released netlists of releases 1.0 to 1.3, the grade's floorplan
comparison, the differential simulations of the gated RTL of releases 1.3 to 1.5 against release
1.1's function, release 1.4's two equivalence proofs, its revision-cell test and its floorplan
check, release 1.5's drop count test on its RTL and release 1.4's RTL against the same cases,
which must fail each, and runs the six releases' function checks three at a time. It took
19 minutes in a fresh clone with an empty HOME at commit 879f5d7 (24 at 3551ecb, beside a
sign-off run).

| Target | Release | What it does |
|---|---|---|
| `make ci` | all | the test command above |
| `make all` | 1.0 | layout to GDS (`build/flow/final.gds`), pictures and hand-off views |
| `make signoff` | 1.0 | rebuilds what has changed, runs the whole sign-off and then the project's own checks (`scripts/project_checks.sh`) |
| `make eco-signoff` | 1.1 | applies the ECO to release 1.0's final database and signs it off with `signoff/berbera_rsw_eco1.toml` and the project's checks |
| `make grade-signoff` | 1.2 | builds the grade to GDS and its hand-off views, signs it off with `signoff/berbera_rsw_125.toml` and runs its eight project checks |
| `make lp-signoff` | 1.3 | builds the release to GDS and its hand-off views, signs it off with `signoff/berbera_rsw_lp.toml` and runs its ten project checks |
| `make compact-signoff` | 1.4 | builds the release to GDS and its hand-off views, signs it off with `signoff/berbera_rsw_compact.toml` and runs its eleven project checks |
| `make compact-eco-signoff` | 1.5 | builds release 1.4's layout, the patched synthesis, the metal-only ECO on release 1.4's final database, GDS and hand-off views, signs them off with `signoff/berbera_rsw_compact_eco1.toml` and runs release 1.4's project checks on the ECO (twelve, with the drop count test) |
| `make release-netlists` | 1.0 to 1.3 | rebuilds their synthesis from their commits and compares it byte for byte |
| `make release-layouts` | 1.0 to 1.5 | rebuilds their final DEFs with this tree's flow and compares them with those of runs 12, 14, 30, 36, 48 and 50 |
| `make views`, `make eco-views`, `make grade-views`, `make lp-views`, `make compact-views`, `make compact-eco-views` | 1.0 to 1.5 | write each release's hand-off set |
| `make compact-eco-masks` | 1.5 | lists the GDS layers that differ from release 1.4's, which are the masks the chip renews |

`make signoff` fails if the sign-off or a project check fails that `signoff/pending` does not
list, and `make grade-signoff`, `make lp-signoff`, `make compact-signoff` and
`make compact-eco-signoff` if any fails. Release 1.0's stages save their databases under
`build/flow/` and run again only when the hash of their inputs changes. The other targets of
each release are described in `runs/releases.rst`, section Building and testing.

The project needs the machine's `signoff` command (its verdict SIGNOFF PASS is the only
sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD for the pictures, clock figures and view read-back, KLayout for the GDS merge and the
mask comparison,
Verilator, Python 3 with pytest and NumPy (for the ECO's patch search), patch, rsync, and the
IHP SG13G2 kit under `$PDK_ROOT`. `tools/README.rst` gives the versions of the tools and which
tool runs each step.

## Closed and open

The figures above are those of the sign-off runs of record, each on a fresh clone: run 12
`make signoff` (release 1.0, commit 8a7fb9a), run 14 `make eco-signoff` (1.1, a786e31), run 32
`make grade-signoff` (1.2, afa1504), run 37 `make lp-signoff` (1.3, 880be57), run 49
`make compact-signoff` (1.4, 8f8e4ba), run 52 `make compact-eco-signoff` (1.5, 3551ecb).
Runs 31, 36, 48 and 51, in the working tree, gave releases 1.2 to 1.5 the same figures. In run
52's clone `make release-layouts` then rebuilt the final DEFs of releases 1.0 to 1.4 byte for
byte as runs 12, 14, 30, 36 and 48 left them, so those runs still stand, and release 1.5's as
run 50 left it.

Closed:

- Releases 1.0 (its whole sign-off, project checks and views), 1.1 (design review W2), 1.2
  (G1, G2; `views/berbera_rsw_125/`) and 1.3 (320 gated banks, 21.94 mW, ten project checks;
  P1 to P4; `views/berbera_rsw_lp/`, `runs/lp_release.rst`).
- Release 1.4 in a die of 2,006,946 um2 (65.10% at the floorplan), 480 spare cells and eight
  revision cells, 22.28 mW, eleven project checks, views in `views/berbera_rsw_compact/` and
  proofs against releases 1.3 and 1.1 (C1 to C3; `runs/compact_release.rst`).
- Release 1.5, metal-only ECO 1 on release 1.4's final database: every character lost in Run
  counted in `PORT_DROPPED(p)` and `ID` 0x5253_5702, from one spare mux per port (8 of the 480
  spares) and two moved revision wires; no cell added, removed or moved, 52 nets rerouted, eight
  masks renewed (Metal2 to Metal5, Via1 to Via4) and the base layers, Metal1 and TopMetal1 kept;
  22.29 mW; its sign-off with `frozen` and release 1.4's project checks with the drop count test,
  and its hand-off views in `views/berbera_rsw_compact_eco1/` (design review, M1 to M3;
  `runs/compact_eco1.rst`).
- The testbench takes the expected `ID` from each release's design description and checks the
  link pins of every port, so sign-off's mutant run now catches mutants 99 and 109.
- Release 1.3's open equivalence result is traced to the order of the reset release at the gated
  banks, which the tool left open and sign-off's removal checks settle; no functional difference
  was found.

Open, each given in full in `runs/releases.rst`, section Open items and weaknesses, and for
releases 1.3 to 1.5 in `runs/lp_release.rst`, `runs/compact_release.rst` and
`runs/compact_eco1.rst`:

- The gated netlists of releases 1.3 and 1.4 equal release 1.1's function only with the reset
  release at the gated banks taken as settled, which rests on sign-off's removal timing.
- Release 1.4's wires are 37% longer than release 1.3's, its AXI slave lies at the east side,
  and its power keeps 0.12 mW to the goal (0.11 mW in 1.5). The turned-buffer floorplan was
  taken to global route only.
- Release 1.5's new output nets of ports 2 and 4 run 1.5 and 1.1 mm, and the router changed the
  wires of 9 nets beyond the patch, which moved Liberty arcs by up to 28 ps. Its patch search
  rests on random simulation, confirmed by sign-off's equivalence checks.
- Release 1.3's `clk_sys` port registers keep 0.05 ns to the 0.15 ns limit; two surviving
  mutants of releases 1.3 to 1.5 are argued equivalent rather than caught.
- No metal fill (density is left to chip integration); design review E1 (the front-end must drop
  the link while `link{p}_disable` is high); the credit test runs on the RTL only; release 1.2's
  thin margins; the `clk_tx` insertion margin of releases 1.0 and 1.1; antenna figures that differ
  by release, so the chip uses each release's LEF; little room in the scan chains and the
  tester's rules; the hand-off SPEF's 3% more capacitance; and a few weaknesses of the bench, the
  SRAM model and the test-mode run.
