# Berbera-RSW

Berbera-RSW (`berbera_rsw`) is the routing switch of an eight-port SpaceWire-D router. Eight
port slices buffer the characters that the port front-end hands over on `clk_sys`, each in its
own 1024x16 SRAM with SEC-DED. A route unit strips path addresses and looks up logical
addresses in a 256x16 routing table, a slot scheduler follows the 64 time-codes of an epoch
through a 64x64 slot table, and an 8x8 wormhole crossbar feeds eight data-strobe transmitters
on `clk_tx`. Registers are reached over AXI4-Lite on `clk_cfg`. The block is built flat on IHP
SG13G2 at 100 MHz in three modes (functional, scan shift, at-speed capture), with a transmit
FIFO depth of 16, 28,056 synthesized cells and ten SRAMs. A 125 MHz grade of the same function,
with the same pins and outline, is release 1.2.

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

Release 1.2, the 125 MHz grade, is the current release: release 1.1's function with `clk_sys`
and `clk_tx` at 8 ns, as a drop-in replacement with release 1.0's outline, pins and macro places.
It is signed off by run 32, `make grade-signoff` on a fresh clone of commit afa1504, eight
threads, which built the grade from its synthesis to GDS and its hand-off views, ran the sign-off
with `signoff/berbera_rsw_125.toml` to **SIGNOFF PASS** (32 checks passed, frozen and levels not
applicable) and then passed all eight of the grade's project checks (`runs/grade125_closure.rst`).
Release 1.2 is marked on that commit.

Releases 1.1 and 1.0 stay as they were released: their synthesized netlists are byte for byte
those of their commits (`make release-netlists`), and after every flow change of the grade's
closure release 1.0's final DEF rebuilt byte for byte run 12's, so runs 23 and 24 (`make signoff`
and `make eco-signoff` on a fresh clone, SIGNOFF PASS with 30 and 32 checks) still stand for
them. Release 1.1 is signed off by run 14 and release 1.0 by run 12.

### Release 1.2: the 125 MHz grade

The grade is built by the release's flow scripts with `flow/grade_125.tcl` in `build/grade125`,
from a copy of the tree with release 1.1's patches (`build/grade125/src`) and the grade package
`rtl/rsw_grade_125.sv`, which its design description `design_125.json` selects. Its link rates
are 125/d Mbit/s (2.02 to 125 Mbit/s, no 100 Mbit/s setting), which departs from the
requirements, and `TIMER_LIMIT` keeps its time with a unit of 160 ns (integration notes, section
Release 1.2). Its closure (`runs/grade125_closure.rst`) changed the flow in four places, all
behind the grade's settings:

- the transmitter columns hold the transmitters for global placement only, so the clock tree's
  buffers can stand beside their registers (the registers' `clk_sys` spread fell from 0.18 to
  0.11 ns routed);
- each buffer SRAM's clock pin gets a branch buffer of its own high in the `clk_sys` tree, aimed
  at a lead of 0.5 ns over its read registers, instead of moving onto the trunk;
- the routed ECO stage repairs setup as well as hold and sizes the branch buffers again on
  extracted wires, keeping 0.05 ns inside the 0.6 ns skew cap;
- every stage times sign-off's RC corners (capacitance times 1.12 at the slow corner, 0.88 at
  the fast one).

Figures of release 1.2, from run 32, the sign-off of record (`runs/excerpts/signoff_run32.txt`).
The source column names the check or stage of run 32 that gave each figure. Run 31 (working tree,
commit 40bdc47, `--record`) signed off the same layout, run 30, with the same figures, and run 32
rebuilt it byte for byte (final DEF).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, every mode, slow corner | >= 0 ns | +0.089 ns (func and capture, a buffer read), +3.483 ns (shift) | sign-off |
| Buffer reads at 8 ns, single cycle | >= 0 ns, aim 0.1 ns | +0.089 to +0.172 ns, leads 0.46 to 0.52 ns | sign-off; the flow's routed report of run 30 for the leads |
| Hold slack, every mode and corner | >= 0 ns | +0.069 ns (capture, fast corner, `scan_out[15]`) | sign-off |
| `clk_sys` insertion / skew over every sink | 3.0 / 0.6 ns | 2.239 / 0.545 ns (func, slow) | clock figures |
| `clk_tx` insertion / skew | 2.7 / 0.5 ns | 2.175 / 0.039 ns (func, slow) | clock figures |
| `clk_cfg` mean arrival against `clk_sys` | 0.3 ns | -0.032 ns (slow), -0.016 ns (fast) | clock figures |
| D/S launch offset of one port | 100 ps | under 1 ps on every port, mode and corner | clock figures |
| Header to first character in a transmit FIFO | 12 cycles (96 ns) | 9 (idle slice), 10 (behind an end marker) | core latency test |
| Output load in the sustained workload | >= 95% | 100% | sign-off (workload run at 8 ns) |
| Clock controllers in capture at 8 ns | exactly two pulses, none in shift | two pulses 8 ns apart, none in shift, none on `clk_cfg` | controller simulation of the final netlist |
| Outline, rows, pins, macro places | release 1.0's | equal to release 1.0's final layout | project check |
| Die area | release 1.0's (goal) | 2,561,829 um2 | sign-off |
| Utilization | | 53.0% after detailed placement, 55.0% routed | layout check and sign-off |
| Static IR drop per rail | 3% | 0.30% (VDD), 0.07% (VSS) | sign-off |
| Power | | 47.4 mW in the workload at 125 MHz | sign-off |
| Scan chains | 16, <= 400 flops, one domain each | 16, 147 to 394 flops, flushed on the final netlist | scan flush |
| Reset ports, credit after a transmit reset | as release 1.1 | pass, with release 1.1's cases, at 8 ns | reset test on the final netlist |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | sign-off |
| Coverage | 90% lines and branches | 99.8% lines, 99.7% branches | sign-off |
| DRC, LVS, antennas, router markers | none | none (density not judged) | sign-off |
| LEF against release 1.1's | equal | equal but 1,018 antenna figures on 183 pins | `scripts/compare_views.py` as `make grade-views-compare` runs it, on run 30's views |

Clock figures per mode, insertion including the controller / skew over every sink in ns (run 32,
routed, at sign-off's RC corners, the project check `clock_figures`). In shift every tree is driven by
`scan_clk`.

| Mode | Corner | `clk_sys` (cap 3.0 / 0.6) | `clk_tx` (cap 2.7 / 0.5) | `clk_cfg` tree, and its mean against `clk_sys` |
|---|---|---|---|---|
| func | slow | 2.239 / 0.545 | 2.175 / 0.039 | 2.162 / 0.010, -0.032 |
| func | fast | 0.959 / 0.271 | 0.898 / 0.019 | 0.922 / 0.009, -0.016 |
| shift | slow | 2.497 / 0.545 | 2.290 / 0.039 | 2.817 / 0.010 |
| shift | fast | 1.032 / 0.271 | 0.928 / 0.019 | 1.184 / 0.009 |
| capture | slow | 2.239 / 0.545 | 2.175 / 0.039 | 2.817 / 0.010 (on `scan_clk`) |
| capture | fast | 0.959 / 0.271 | 0.898 / 0.019 | 1.184 / 0.009 (on `scan_clk`) |

The `clk_sys` skew counts the buffer SRAMs' clock pins, which lead on purpose; over the registers
alone it is 0.114 ns at the slow corner and 0.054 ns at the fast one.

Closed in this release: the grade's routed closure with the single-cycle buffer read (design
review, G1 and G2), its whole sign-off from a clean checkout with its project checks, its
hand-off views, committed in `views/berbera_rsw_125/` and compared with release 1.1's, and its
records. Open: see the list below.

### 125 MHz grade trial (history)

This section is the trial's status as it stood at commit c95dc52, before release 1.2, whose
figures and open items above replace it.

The 125 MHz grade was in trial and not released. It is release 1.1's function with `clk_sys` and
`clk_tx` at 8 ns and `clk_cfg` at 16 ns, as a drop-in replacement with release 1.0's outline,
pins and macro places, and link rates of 125/d Mbit/s (2.02 to 125, no 100 Mbit/s setting; see
the integration notes). Its figures come from the grade package `rtl/rsw_grade_125.sv`, which
its design description `design_125.json` selects on a patched copy of the tree
(`build/grade125/src`). Its layout runs the release's flow scripts with `flow/grade_125.tcl`
in `build/grade125`, and `signoff/berbera_rsw_125.toml` includes the grade's locked limits.

The trial went through the first clock tree (`runs/grade125_trial.rst`, runs 16 to 22):

| Item | Result | Source |
|---|---|---|
| Function checks (lock, design, bench, coverage, mutants, faults) | all pass: 12 bench runs, 99.8% lines, 99.7% branches, mutants 30 of 30 and 19 of 20, start-period fault caught | sign-off, `make grade-function` |
| Outline, rows, pins, macro places | equal to release 1.0's floorplan | `make grade-floorplan-check` |
| Release 1.0 and 1.1 synthesis | byte for byte those of commits 8a7fb9a and a786e31 | `make release-netlists` |
| Grade RTL with the 100 MHz package | equal to release 1.1's routed netlist | `make grade-equivalence-100` |
| Worst setup at the clock tree, slow corner | +0.003 ns func and capture (a buffer read), +2.028 ns shift | run 22, `make grade-report` |
| Buffer clocks' lead over their read registers | 0.33 to 0.45 ns | run 22 |
| `clk_sys` insertion / skew over every sink | 2.082 / 0.550 ns (cap 3.0 / 0.6) | run 22 |
| `clk_tx` insertion / skew | 2.499 / 0.187 ns (cap 2.7 / 0.5) | run 22 |
| Worst hold, fast corner | +0.031 ns (receiver inputs) | run 22 |
| Transmitters | each in its port's column of the south band | run 22, placement |
| Detailed routing (beyond the trial) | no marker, setup -0.008 ns, hold -0.025 ns | run 22 |

The buffer reads kept their single-cycle timing with early buffer clocks (design review, G1
and G2). Open for the grade at that commit: its routed closure, whole sign-off and release, the
margins at the clock tree (3 ps on the worst read, 50 ps under the skew cap), its hand-off views,
power and static drop, its project checks, and gate-level simulation at 125 MHz, all closed by
release 1.2.

### Release 1.1

The ECO is a patch set in `eco/` that `make eco-tree` applies to a copy under `build/eco1`, so
release 1.0's RTL, testbench, tests, constraints and flow scripts stay as released. An FCT
request made while `clk_sys` sees a `clk_tx` reset is no longer counted (interface
specification, section Receive credit across a transmit reset). The layout change is 8 `and2`
cells placed in decap space beside their fan-in, 24 nets routed again, no start cell moved and
the clock trees untouched (`runs/eco1.png` marks the cells on run 14's layout).

For integration, the ports, pins, outline and LEF are release 1.0's. The SDC of each mode is
release 1.0's but for the register that the port budgets take as the mean clock arrival, which
moved to a neighbour whose arrival is within 0.1 ps. Liberty arcs moved by up to 13 ps
at the slow corner (`link1_credit_error`), from the extracted coupling of rerouted wires. `make
eco-views` writes the hand-off set of release 1.1 under `build/eco1/views` and compares it with
release 1.0's (`runs/eco1.rst`, section Views).

The source column names the check or stage of run 14 that gave the figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, every mode, slow corner | >= 0 ns | +1.852 ns (func and capture), +4.819 ns (shift) | sign-off |
| Hold slack, every mode and corner | >= 0 ns | +0.110 ns (fast corner) | sign-off |
| `clk_sys` insertion / skew, controller included | 3.0 / 0.6 ns | 2.025 / 0.106 ns (func, slow) | clock figures |
| `clk_tx` insertion / skew, controller included | 2.7 / 0.5 ns | 2.386 / 0.247 ns (func, slow) | clock figures |
| `clk_cfg` mean arrival against `clk_sys` | 0.3 ns | +0.092 ns (slow), +0.012 ns (fast) | clock figures |
| D/S launch offset of one port | 100 ps | 1 ps at most | clock figures |
| Credit held by the far end after reconnection | 56 | 56 at most, with Run kept 16, 128 and 1024 cycles | reset test, final netlist |
| FCT requests across a `clk_tx` reset | as the interface specification's table | 575 cases at 3 phases | credit test (RTL) |
| Header to first character in a transmit FIFO | 12 cycles | 9 (idle slice), 10 (behind an end marker) | core latency test |
| Output load in the sustained workload | >= 95% | 100% | sign-off (workload run) |
| Static IR drop per rail | 3% | 0.17% | sign-off |
| Outline (die area) | 2,540,000 to 2,580,000 um2 | 2,561,829 um2, as release 1.0 | sign-off |
| ECO cells added / removed / moved | 16 / 0 / 0 (goals) | 8 / 0 / 0 | sign-off (frozen) |
| Scan chains | 16, <= 400 flops, one domain each | as release 1.0, traced as routed | layout check, scan flush |
| Clock controllers in capture | exactly two pulses, none in shift | two pulses, none in shift | controller simulation |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | sign-off |
| Coverage | 90% lines and branches | 99.8% lines, 99.7% branches | sign-off |
| DRC, LVS, antennas, router markers | none | none (density not judged) | sign-off |
| Power | | 35.15 mW in the workload (release 1.0: 35.15) | sign-off |

The clock figures of release 1.1 equal release 1.0's in every mode and corner to the
picosecond, but the two `clk_cfg` figures noted in `runs/eco1.rst`.

### Release 1.0

Release 1.0 is commit 8a7fb9a, signed off by run 12, the sign-off of record: `make signoff` on a
fresh clone, eight threads, which rebuilt every stage to GDS and ended **SIGNOFF PASS** (30
checks passed) with all seven of the project's own checks passing (`runs/signoff_record.rst`).
`make views` builds its hand-off set from that run's routed layout: GDS, LEF, the timing and
power-aware netlists, max and min RC SPEF, functional Liberty models at the slow and fast
corners, one SDC per mode and the scan chain order file (integration notes, section Hand-off
views).

Closed in this release: the whole sign-off from a clean checkout with the project's own checks
on the final layout and netlist, the outline goal, decap in the fill stage, the full-strength
reset test, tests for every surviving mutant, the unit picture, the tester's reset rules and
the hand-off views. Since the release, commit 61acad9 gives the edges at which a `clk_tx` reset
refuses FCTs in the interface specification, and the reset test judges them from the second
`clk_sys` edge (design review, W1). It changes no RTL, constraint or flow file.

Release 1.0's figures, from run 12. The source column names the check or stage of run 12 that
gave the figure. The RTL is frozen from commit f0710f4.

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

### Open items and weaknesses

- Metal density: the kit's density rules fail on Metal2 to Metal5 and TopMetal1, which hold
  about half of their minimum, because the block has no metal fill (`runs/density.rst`).
  Sign-off does not judge density, and fill is left to chip integration.
- Release 1.1 closes W2, but a front-end that keeps a link in Connecting or Run through a whole
  `clk_tx` reset, or brings it back before the reset is seen to end, leaves the granted credit
  above the far end's by 8 for each request dropped, until the link next falls below Connecting.
  With 56 granted, no FCT is sent and the link restarts on the far end's timeout (design review,
  E1). The interface specification requires the front-end to drop the link while
  `link{p}_disable` is high.
- The credit test runs on the RTL only, with the clocks phase-locked. A synchronizer that settles
  late, which moves the specification's edges by one, is not simulated.
- The ECO's patch search rests on random simulation. Sign-off's equivalence checks and a
  separate equivalence run proved the patched netlist equal to the patched RTL.
- In releases 1.0 and 1.1 the transmitters are not held in their own columns of the south
  band: fences caused overflow under the SRAM halos (`runs/transmitter_columns.rst`), so the
  placer spreads them (ports 3 and 6 lie between the strips) and the `clk_tx` spine taps
  whatever flops lie in each column. `clk_tx` insertion has the least margin (2.386 ns against
  2.7 ns). Release 1.2 holds each transmitter, its gates included, in its column for global
  placement, which routes with no marker and gives 2.175 ns (`runs/grade125_closure.rst`).
- The project's clock figures now count the SRAM clock pins among the sinks of each tree. On
  release 1.0's layout (rebuilt byte for byte) the `clk_sys` skew over every sink is 0.293 ns at
  the slow corner, against 0.106 ns over the registers alone that the tables above give, with
  the SRAMs' clocks 0.27 to 0.29 ns before the latest register's. Every limit is still met.
- Release 1.2's margins are those aimed for and no more: the worst buffer read keeps 0.089 ns
  at sign-off (aim 0.1 ns) and the `clk_sys` spread over every sink 0.055 ns under its cap. The
  two share the cap, so one cannot grow without the other. Its hold margin is 0.069 ns (a scan
  output in capture).
- Release 1.2's flow times its own stages at sign-off's RC corners, but releases 1.0 and 1.1
  keep nominal wires in the flow and in their project clock figures, which is why their figures
  are not comparable to the grade's to the picosecond.
- The grade's routed ECO can insert a delay buffer in front of an SRAM clock pin, timed on an
  unextracted net until the final stage; run 30 inserted one (slice 2).
- The grade's bench is the locked one, and two of its weaknesses stay: at 125 MHz a few start
  bits just before a link drop are judged in time only, and the G3 boundary of the transaction
  timer is measured on even input ports only.
- The grade's LEF differs from release 1.1's in its pins' antenna figures, so the chip's antenna
  check must be run again with it (integration notes, section Release 1.2).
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
  instances; the design has 28,056 synthesized cells and the grade 28,098, within both
  (`signoff/pending` lists it under a key of its own).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's function
checks (lock, design, bench, coverage, mutants), the model's pytest cases, the core-level
latency and SEC-DED tests, the depth elaboration check and the reset test, the flow through
detailed placement with equivalence, the early sign-off and the floorplan check, then scan
stitching and the netlist simulations (clock controllers, scan flush, four-state outputs). It
then runs release 1.1's function checks and tests, the released-netlist comparison, and the
125 MHz grade's function checks (faults included), tests and floorplan comparison.

`make all` builds release 1.0's layout to GDS (`build/flow/final.gds`), the pictures and the
hand-off views. `make signoff` rebuilds what has changed, runs the whole sign-off and then the project's
own checks (`scripts/project_checks.sh`: clock figures, layout check, scan flush, clock
controllers, four-state and reset tests on the final netlist, core latency), and fails if any
fails that `signoff/pending` does not list. `make views` writes and reads back the hand-off set
under `build/views/`. Each stage saves its database under `build/flow/` and runs again only
when the hash of its inputs changes.

Release 1.1 is built by the targets of `eco/eco.mk`. `make eco-signoff` rebuilds release 1.0's
layout where needed, synthesizes the patched copy (`make eco-tree`, `build/eco1/src`), finds the
patch against release 1.0's routed netlist (`eco/find_patch.py`), runs the ECO stage on release
1.0's final database (`eco/eco1.tcl`) and release 1.0's final stage and GDS merge on its result,
then runs the sign-off with `signoff/berbera_rsw_eco1.toml` and the project's own checks in the
patched copy on the ECO's layout and netlist. `make eco-views` writes and compares release 1.1's
hand-off set and times the SDC views' reference registers, `make eco-picture` draws the new
cells, `make eco-release-tests` shows that release 1.0's RTL and final netlist fail the
new reset cases, and `make eco-tests` runs the patched copy's tests, which `make ci` also runs
with the ECO configuration's function checks.

Release 1.2, the 125 MHz grade, is built by the targets of `flow/grade_125.mk` in
`build/grade125`. `make grade-signoff` builds it to GDS with the grade's settings on its patched
copy (`make grade-tree`), writes its hand-off views, runs the sign-off with
`signoff/berbera_rsw_125.toml` on the final layout and then the grade's project checks (`make
grade-project-checks`: clock figures, layout check, outline, rows, pins and macros against release
1.0's final layout, scan flush, clock controllers and four-state outputs at 8 ns, the reset test
with release 1.1's cases, core latency), and fails if any fails. `make grade-gds` (and the other
`grade-` stages) runs the flow alone, `make grade-report REPORT_STAGE=cts` or `final` writes a
stage's timing report, `make grade-views` the hand-off set under `build/grade125/views`, `make
grade-views-compare` compares it with release 1.1's, `make grade-views-commit` copies the kept
views into `views/berbera_rsw_125/`, `make grade-pictures` draws the final layout and its clock
trees, `make grade-floorplan-check` compares its floorplan with release 1.0's, `make
grade-function` runs the sign-off command's function checks, `make grade-tests` the core, ECC,
elaboration and reset tests on its RTL, and `make grade-equivalence-100` proves its RTL with the
100 MHz package equal to release 1.1's routed netlist. `make release-netlists` rebuilds release 1.0's and 1.1's synthesis from
their commits and compares them byte for byte with the tree's. `make ci` runs all of these but
the layout beyond the floorplan, the report, the pictures and the equivalence run.

The project needs the machine's `signoff` command (its verdict SIGNOFF PASS is the only
sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD for the pictures, clock figures and view read-back, KLayout for the GDS merge,
Verilator, Python 3 with pytest and NumPy (for the ECO's patch search), patch, rsync, and the
IHP SG13G2 kit under `$PDK_ROOT`.
