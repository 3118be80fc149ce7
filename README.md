# asd_top: adaptive subspace detector in IHP SG13G2

`asd_top` is the hyperspectral target detector of an on-board payload
processor. It takes calibrated pixels of 128 bands, subtracts the background
mean, whitens each pixel against the background statistics, projects it on a
background subspace and on a combined background and target subspace, and
flags it when the ratio of the two residual energies passes a threshold. Eight
lanes work on eight pixels at a time against one coefficient stream from five
512x64 SRAMs. It is one flat block of about 37,100 cells and 14 SRAM macros,
clocked at 117.5 MHz, with an AHB-Lite port for the host and AXI4-Stream ports
for pixels and results. Two revisions are delivered: the base, and an ECO in
which a line's last pixels start a partial group at once (`eco/README.rst`).

![units of the routed base, run r21](runs/route_r21_small.png)

## Release 1.0.3

Every SRAM input and every cell input that an SRAM drives has an antenna
diode beside it, placed before global routing (`flow/diodes.tcl`), because
the router reads an SRAM pin's antenna figures from its LEF only and the
kit's deck passes a net once any diffusion is on it.
`scripts/antenna_strict.sh` checks each revision's GDS with a copy of the
kit's deck that counts a diffusion only at the layers where it is joined,
and finds no gate over the limit in r21 or r22. CI does not route, so it
runs only that check's fault test (`make antenna-fault`), and `make checks`
runs the check itself. The bench reads every register's reset value after
core resets that find it set (`tb/README.rst`, Reset values). The run
record is `runs/release_1.0.3.rst`.

The RTL is release 1.0.2's. The base is built from an empty folder, into run
r21, and the ECO script runs on it, into run r22, each with the hold
closure. Both revisions end SIGNOFF PASS in their record runs.

Release 1.1, which rebuilt the clock tree for power, is on hold: its flow
(with `flow/pre_grt.tcl` and its clock step) stands at commit 016b8df, with
runs r15 to r18 (`runs/release_1.1.rst`,
`runs/r15_clock_tree.rst`), and it did not reach sign-off (r17 failed the
clock-pin slew limit at one pin, 155 ps at typical, and the ECO on it, r18,
ended at +0.153 ns against the release's +0.25 ns). Its power targets are not
this release's; r21 has release 1.0.1's tree and power.

Earlier releases: 1.0.2 is commit e086571, runs r19 and r20, SIGNOFF PASS on
both (`runs/release_1.0.2.rst`), which mended the core reset and added the
hold closure (`flow/close.mk`); 1.0.1 is commit 39f4d8e, runs r13 and r14
(`runs/release_1.0.1.rst`); 1.0 is commit 474b411, runs r11 and r12
(`runs/release_1.0.rst`).

## RTL and outline

The RTL was frozen at commit 213a91b. Since then it has changed once, for
the core reset (commit ff7cf96, reviewed in `doc/design_review.rst`, Core
reset). The ECO changes the RTL only through `eco/rtl.patch`. The workload's
cycle-stamped result trace (`tests/cases/workload/trace.txt`) is compared by
the bench, and still matches after the reset mend.

The outline is fixed: die 2,347.20 x 1,576.26 um (3,699,797 um2, within the
locked goal of 3,699,000 to 3,700,000 um2), core 2,308.80 x 1,538.46 um,
aspect 1.49. It was derived in run r03 before the freeze (`doc/spec.rst`).
On the plan's basis (macros and cells at floorplan over the core) the RTL
gives 54.0% in run r21, 1.0 point above the 53% target and within the
floorplan check's 3 points.

## Targets and results

Every target is judged at the slow corner (1.08 V, 125 C) with 5% OCV, hold at
the fast corner too. The sign-off figures are from the record run of each
revision (`runs/release_1.0.3_signoff.txt`, recorded in `runs/signoff.csv`),
the others from the project's own scripts on the same databases (`make
checks` and `make checks-eco`, excerpts in `runs/release_1.0.3_checks.txt`).

| target | specification | base, run r21 | ECO, run r22 |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), slow corner with OCV | met, setup slack +0.428 ns (sign-off) | met, +0.428 ns; +2.321 ns through the change (`eco_paths`) |
| fabric clock | 62.5 MHz, asynchronous | met (sign-off) | met (sign-off) |
| hold | 50 ps uncertainty, slow and fast corners | met, +0.034 ns worst, fast corner (sign-off) | met, +0.031 ns worst, fast corner (sign-off) |
| clocks | clock-pin slew 150 ps at typical, port registers within 0.5 ns of the mean | met: 103 ps, spread 0.343 ns (sign-off) | met: 103 ps, spread 0.334 ns (sign-off) |
| electrical | Liberty's and the SDC's slew, capacitance and fanout | met; worst slew 0.438 ns at an SRAM input against 0.595 ns (sign-off) | met; worst slew 0.435 ns against 0.595 ns (sign-off) |
| throughput | 8 pixels in at most 10,000 cycles | 9,792 cycles a group (sign-off bench) | 9,792 on full lines (sign-off bench); a partial line costs a whole group |
| size | about 32,000 cells (ceiling 64,000) | 37,118 cells after synthesis, 34,626 logic cells, 53,835 placed with 3,639 antenna diodes (sign-off) | 37,093 after synthesis, 53,872 placed (sign-off) |
| outline | near 3:2 at 53% utilization | 2,347.20 x 1,576.26 um die (goal met, sign-off), 54.0% on the plan's basis (`floorplan_figures`) | same |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | DRC 0 over the kit's 862 rules, the extra ones included; LVS clean, no antenna violation (sign-off); no gate over the antenna limit in the GDS (`antenna_strict`) | the same |
| IR drop | at most 3% per rail | 0.131% (1.42 mV) at slow (sign-off) | 0.132% (1.43 mV) at slow (sign-off) |
| power | workload at the slow corner | 37.30 mW (sign-off) | 37.31 mW (sign-off) |
| scan | shift at 25 MHz on eight chains | shift simulation passes on all 8 chains (`scan_shift`) | passes on all 8 chains |
| clock gating | at least 90% of flops gated | 96.4% (5,161 of 5,355, `gating_ratio`) | 96.4% (5,162 of 5,356) |
| idle power | at most 15% of the workload's, slow corner | 14.22% (3.39 of 23.81 mW, `idle_power`); 14.42% typical, 14.55% fast | 14.21% (3.38 of 23.82 mW); 14.41% typical, 14.54% fast |
| four-state reset | control outputs known after both resets | `reset_xcheck` passes (RTL) | - |
| ECO | at most 150 cells added and 400 moved, clock tree and macros frozen | | 45 added, 11 removed, 8 resized, 3 moved against the closed base; frozen passes (sign-off) |

## Status

Both revisions are signed off: the record runs (`signoff run
signoff/asd_top.toml --record -j 6` at commit 5e5759b, and the same with `-D
variant=eco` at commit 78e8809) ended SIGNOFF PASS, the base with 30 checks
passed, the ECO with 31 (`runs/release_1.0.3_signoff.txt`). Their figures are
in `runs/signoff.csv`. Nothing is open in `signoff/pending`.

Done for this release: the antenna diodes at the SRAMs (`flow/diodes.tcl`),
the strict antenna check and its fault test, the bench's reset-value checks;
the base built from an empty folder (r21) and the ECO script on it (r22),
each with the hold closure; the hand-off views of both, committed in
`views/`; the record runs; the project's own scripts on both closed
databases (strict antenna check, four-state reset, scan shift, gating,
floorplan figures, clock insertion and idle power at three corners,
sequencer loop, pins, timing models against flat timing at three corners,
paths through the ECO); sign-off's bench, coverage and mutants on the new
bench, the ECO's bench in sign-off (16 of 16) and `make eco-bench` (13 of
13 runs, the long-line run included); `.ci/run` in a new checkout with an
empty HOME (9 of 9 steps).

Not run for this release: a second clean build and `make compare`, and
`make release` (sign-off's release bars).

Weaknesses, listed:

- The strict antenna check fails only above a ratio of 220, because its copy
  of the deck counts metal that the kit's own deck credits to a diode. It
  was not run on r19's GDS, so the finding of 243 on Metal3 there is not
  reproduced by it. It takes 20 to 25 minutes a revision.
- Runs from a random start state fail (`make random-start`, 8 of 16), and
  no run of the sign-off list starts from one, so the power-on checks read
  Verilator's zero start for the registers on gated clocks; later core
  resets test their reset values (`tb/README.rst`). In Icarus the bench's
  `reset_core` run fails in its table write bursts.
- The bench cannot tell a COEF high half that the core took just before
  `rst_n` fell from one that waited in the crossing, so RTL that clears the
  staging register at the reset's assertion passes it (review fault 31,
  fixed in the RTL; `tb/README.rst`, Limits of these checks). The macro
  models' pin check works in a simulation without delays: it judges when a
  pin changes, not how close to the edge.
- Four surviving mutants in sign-off's mutant run (12, 18, 102, 104), each
  listed with its reason in `tb/README.rst`. 12 and 102 are caught by the
  pixel-buffer read probes, which sign-off's bench may not bind, so they run
  in the own idle-power script on the routed netlist.
- The bench's runs take 34 s in all on the base and 40 s on the ECO, where
  sign-off notes that its gate-level and mutant runs slow down.
- The hold closure (`flow/close.mk`) mends, on the routed database, what the
  post-route repair reads differently from sign-off: the repair picks the
  port budgets' reference register with both corners loaded. The repair
  itself is unchanged, so a later layout may again need the stage. The scan
  chains' heads are checked against the mean clock arrival only there; the
  chains' last flip-flops are not.
- r21 was built once, and a later commit changes a comment of
  `flow/diodes.tcl`, so a build from it reruns the stages from the clock
  tree on (`runs/release_1.0.3.rst`). Release 1.0.1 showed two clean builds
  of this flow identical stage by stage; this release ran no second build,
  `make release` or `make compare`.
- The 148 delay cells ahead of the clock gates run while idle (0.65 mW of
  the 3.39 mW idle standard-cell power at the slow corner, r21); the idle
  ratio, 14.22%, is 0.78 points inside its 15% target.
- The timing models match flat timing exactly for the specification's
  drivers (`sg13g2_buf_4`) and loads; a top with other drivers must time the
  block flat (`runs/views_models.rst`).
- The abstract LEF carries no antenna figures, so the top must place diodes
  at the block's pins (`doc/integration.rst`).
- Sign-off checked no metal density (its own note). Its DRC ran the kit's
  extra rules in these record runs (73 minutes on the base); a `--release`
  run of over 10,000 cells leaves them out.

Run records: `runs/release_1.0.3.rst`, `runs/release_1.0.2.rst`, `runs/release_1.1.rst` and
`runs/r15_clock_tree.rst` (release 1.1, on hold), `runs/release_1.0.1.rst`,
`runs/release_1.0.rst`, `runs/r09_r10_slow_corner.rst`, `runs/r08_eco.rst`,
`runs/r07_repair_parasitics.rst` and earlier ones listed in `runs/README.rst`.

The design is one flat level, so timing across levels needs no script of its
own. The ECO revision is built by script on the base's routed database (`make
eco`), so the base's RTL and scripts stay as they are.

## Tools

The project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the IHP SG13G2
platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with numpy and pytest.

## Building

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, bench, coverage, mutants, the strict antenna check's fault test, the flow through placement, the floorplan check and its fault test, `signoff --early` on the placed database; it prints how many of its nine steps ran and passed |
| `make random-start` | `reset_core` and `coef_halves` from random start states, seeds 1 to 8; a listed miss (8 of 16 fail, `tb/README.rst`) |
| `make place`, `make cts`, `make route`, `make final` | the base flow to that stage, in `build/asd_top-base/` |
| `make eco` | the ECO revision on the base's routed database, in `build/asd_top-eco/` |
| `make close`, `make close-eco` | the hold closure of each revision on sign-off's terms (`flow/close.mk`), in `build/asd_top-<revision>/close/`; sign-off, the views and the own checks read its database |
| `make eco-bench` | the ECO's bench on the patched copy, with the long-line run |
| `make views VIEW=base` (or `eco`) | hand-off views in `build/views/asd_top-<revision>/`: GDS, LEF, late and early Liberty and SPEF for each corner, netlist, SDC of each mode; LEF, Liberty and SDC are committed in `views/` |
| `make views-all` | both revisions to GDS and both views, the base's views beside the ECO's flow |
| `make signoff` | `make views-all`, then the whole sign-off of each revision (`build/signoff/asd_top-base/`, `build/signoff/asd_top-eco/`) and the own checks of both |
| `make release` | sign-off's release bars on both revisions (`build/signoff/release-base/`, `build/signoff/release-eco/`) |
| `make compare OTHER=<folder>` | compares this build with another build folder stage by stage (`scripts/compare_builds.sh`) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`make signoff` and `make views` leave each revision's signed-off database
and GDS at `build/asd_top-<revision>/close/results/6_final.odb` and
`6_final.gds`, with the routed netlist `6_final.v` beside them, and a copy of
the GDS in `build/views/asd_top-<revision>/asd_top.gds`. The flow's own
database before the hold closure stays at
`build/asd_top-<revision>/results/6_final.odb`; the ECO revision is built on
the base's.

Every stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder; a clean checkout rebuilds everything from committed
files. In release 1.0, `make views-all` took 86 minutes from an empty folder
to both revisions' GDS and views, `make signoff` then 89 minutes (views
rebuilt, both whole sign-offs side by side), and each release run 26 to 28
minutes when it ran alone or beside one other (`runs/release_1.0.rst`). In
release 1.0.1, two builds side by side took 105 and 107 minutes each, and a
whole sign-off 83 (base) and 103 minutes (ECO) beside other work
(`runs/release_1.0.1.rst`). In release 1.1, `make views-all` took 96 minutes
from an empty folder and a record run 78 minutes for each revision, the two
side by side (`runs/release_1.1.rst`). In release 1.0.2, the flow from an
empty folder to both revisions' databases took about 2 h 25 min at eight
threads beside other work, and the hold closure about 25 minutes a
revision (`runs/release_1.0.2.rst`). In release 1.0.3, the base flow took 79
minutes from an empty folder to its GDS at eight threads (its clock-tree
stage started three times), the ECO script 28 minutes, the hold closure 15
minutes for the base and 11 for the ECO, and each record run about 75
minutes, the two side by side (`runs/release_1.0.3.rst`). `make compare OTHER=<build folder>` compares
this build with another, stage by stage (`scripts/compare_builds.sh`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; wrappers name the kit's cells and macros |
| `tb/` | the testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors and the workload trace; `tests/faults/` bad inputs for the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, clock, repair, ECO and view scripts |
| `eco/` | the ECO revision as patches on a copy, and its make targets |
| `scripts/` | the project's own checks: strict antenna check of the GDS, scan shift, four-state reset, gating ratio, idle power, floorplan figures, clock skew, sequencer loop, ECO paths, build comparison, random start states; the clock tree by level and its picture (`make clock-figures`); `libs.sh` lists each corner's Liberty files from `flow/config.mk` |
| `signoff/` | sign-off configuration of both revisions, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
