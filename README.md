# asd_top: adaptive subspace detector in IHP SG13G2

`asd_top` is the hyperspectral target detector of an on-board payload
processor. It takes calibrated pixels of 128 bands, subtracts the background
mean, whitens each pixel against the background statistics, projects it on a
background subspace and on a combined background and target subspace, and
flags it when the ratio of the two residual energies passes a threshold. Eight
lanes work on eight pixels at a time against one coefficient stream from five
512x64 SRAMs. It is one flat block of about 37,000 cells and 14 SRAM macros,
clocked at 117.5 MHz, with an AHB-Lite port for the host and AXI4-Stream ports
for pixels and results. Two revisions are delivered: the base, and an ECO in
which a line's last pixels start a partial group at once (`eco/README.rst`).

![units of the routed base, run r13](runs/route_r13_small.png)

## Release 1.0.1

Release 1.0.1 fixes what a rebuild of release 1.0 showed: the flow did not
repeat from the clock tree on, the count of endpoints under exceptions moved
with routing, and the ECO's margin depended on the base's layout (record:
`runs/release_1.0.1.rst`). Its figures come from runs r13 (base) and r14
(ECO), built twice from commit 7d38b97, each time from a fresh clone into an
empty folder (builds A and B, side by side on separate cores, eight threads
each).

- **The flow repeats exactly.** The clock-tree hook walked clock nets in the
  order of their handles' text, a memory address; it now walks them by name.
  `scripts/compare_builds.sh` (`make compare OTHER=<folder>`) compares two
  builds stage by stage: the DEF and netlist of every stage's database, the
  SDC, routing guides, GDS and every view file. On A and B, 77 of 78 items
  are identical; the one difference is the commit named in the ECO views'
  `run.txt` (build A's checkout was advanced before that file was written)
  (`runs/compare_r13a_r13b.txt`). On the build folders of runs r09 and r11
  the same script fails from the clock tree on (`runs/compare_r09_r11.txt`).
- **Exceptions end where they should.** The reset ports' max-delay and
  hold exceptions had no `-to`, so they also reached the antenna diodes that
  routing puts on the port nets: one diode more on `hresetn`, counted under
  both exceptions, made 372 against 370. They now end at asynchronous
  register pins; 360 endpoints are under exceptions in both revisions.
- **The ECO closes by its structure.** `start_result` is formed beside the
  compare unit from its RTL definition instead of from the lanes' take
  outputs, so no path through the change crosses the die and comes back in
  one cycle. Sign-off's own analysis gives +2.516 ns as the worst slack
  through the change (+5.069 ns at the lane counter), against +0.025 ns in
  r12 and -0.126 ns in the rebuild of release 1.0.
- **One Liberty set.** `flow/config.mk` names the Liberty files of every
  corner once; the views and the own timing and power scripts read them
  through `scripts/libs.sh`. The sequencer loop's closest end reads +0.376 ns
  in `scripts/loop_slack.tcl` and +0.3755 ns in sign-off (r13).

Sign-off's record runs of both revisions (`signoff run signoff/asd_top.toml
--record`, and `-D variant=eco`) ended **SIGNOFF PASS** (30 and 31 checks
passed; `record` wrote the figures now in `runs/signoff.csv`). The ECO's run
was in build B, whose views passed `rebuilt` against those committed from
build A. `signoff/pending` is empty.

On a third fresh clone (build C), `make signoff` and then `make release`
ended **SIGNOFF PASS** on both revisions against the committed views and
record (`make signoff`: 31 and 32 checks passed, `rebuilt` 9 of 9 and
`record` 20 of 20 in each; `make release`: 31 and 32 passed), with nothing
committed in between. Build C was cloned at dbf4e57 and fast-forwarded to
2b595a8, this record's commit, after its flow: no flow input differs between
them and no stage reran. Its stages and views equal build A's
(`runs/compare_r13a_r13c.txt`).

## Release 1.0

Release 1.0 is commit 474b411, runs r11 (base) and r12 (ECO), both SIGNOFF
PASS in their release runs (`runs/release_1.0.rst`). A fresh clone of its docs
commit (ff0cd43) rebuilt into an empty folder failed `rebuilt` and `record`
on both revisions and `slack` on the ECO (-0.126 ns), which release 1.0.1
fixes.

## RTL freeze and outline

The RTL is frozen at commit 213a91b. Every later RTL change needs a reason
from a report, a review or a failing test, and the ECO changes the RTL only
through `eco/rtl.patch`. The workload's cycle-stamped result trace
(`tests/cases/workload/trace.txt`) is compared by the bench from then on.

The outline is fixed: die 2,347.20 x 1,576.26 um (3,699,797 um2, within the
locked goal of 3,699,000 to 3,700,000 um2), core 2,308.80 x 1,538.46 um,
aspect 1.49. It was derived in run r03 before the freeze (`doc/spec.rst`).
On the plan's basis (macros and cells at floorplan over the core) the frozen
RTL gives 54.0% in runs r09 and r11, 1.0 point above the 53% target and within the
floorplan check's 3 points.

## Targets and results

Every target is judged at the slow corner (1.08 V, 125 C) with 5% OCV, hold at
the fast corner too. The sign-off figures are from the record run of each
revision (`runs/release_1.0.1_signoff.txt`, recorded in `runs/signoff.csv`),
the others from the project's own scripts in the same build (`make
checks-both`, excerpts in `runs/release_1.0.1_checks.txt`).

| target | specification | base, run r13 | ECO, run r14 |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), slow corner with OCV | met, setup slack +0.302 ns (sign-off) | met, setup slack +0.302 ns; +2.516 ns through the change (sign-off) |
| fabric clock | 62.5 MHz, asynchronous | met (sign-off) | met (sign-off) |
| hold | 50 ps uncertainty, slow and fast corners | met, +0.024 ns worst (sign-off) | met, +0.028 ns worst (sign-off) |
| clocks | clock-pin slew 150 ps at typical, port registers near the mean | met: 105 ps, spread 0.454 ns against 0.5 ns (sign-off) | met: 105 ps, spread 0.452 ns (sign-off) |
| electrical | Liberty's and the SDC's slew, capacitance and fanout | met; worst slew 0.442 ns at an SRAM input against 0.595 ns (sign-off) | met; worst slew 0.442 ns against 0.595 ns (sign-off) |
| throughput | 8 pixels in at most 10,000 cycles | 9,792 cycles a group (sign-off bench) | 9,792 on full lines (sign-off bench); a partial line costs a whole group |
| size | about 32,000 cells (ceiling 64,000) | 37,487 cells after synthesis, 50,676 placed (sign-off) | 37 cells added, 6 removed, 1 resized, 1 moved (sign-off) |
| outline | near 3:2 at 53% utilization | 2,347.20 x 1,576.26 um die (goal met, sign-off), 54.0% on the plan's basis (`floorplan_figures`) | same |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | DRC 0, LVS clean, no antenna violation (sign-off) | DRC 0, LVS clean, no antenna violation (sign-off) |
| IR drop | at most 3% per rail | 0.146% (1.58 mV) at slow (sign-off) | 0.146% (1.58 mV) at slow |
| power | workload at the slow corner | 37.37 mW (sign-off) | 37.37 mW |
| scan | shift at 25 MHz on eight chains | shift simulation passes on all 8 chains (`scan_shift`) | passes on all 8 chains |
| clock gating | at least 90% of flops gated | 96.5% (5,160 of 5,345, `gating_ratio`) | 96.5% (5,161 of 5,346) |
| idle power | at most 15% of the workload's, slow corner | 13.97% (3.34 of 23.88 mW, `idle_power`); 14.16% typical, 14.26% fast | 13.97% (3.34 of 23.89 mW); 14.16% typical, 14.26% fast |
| ECO | at most 150 cells added and 400 moved, clock tree and macros frozen | | 37 added, 1 moved, frozen passes (sign-off) |

## Status

Closed in runs r13 and r14: every sign-off check of both revisions in the
record runs and in build C's `make signoff` and `make release` (SIGNOFF PASS); the locked limits, die-area goal included
(sign-off's `lock`); coverage and mutants as `tb/README.rst` gives them; the
project's own scripts on both revisions (four-state reset, scan shift,
gating, floorplan figures, clock insertion at three corners, idle power at
three corners with the slow corner binding, the ECO's paths); hand-off views
of both revisions, committed in `views/` from build A and equal to the ones
of build B (sign-off's `rebuilt` in build B), with timing models that agree
with flat timing at the specification's drivers and loads at all three
corners (`scripts/model_check.tcl`). Two clean builds of one commit are
identical stage by stage (`scripts/compare_builds.sh`). The own timing and
power scripts read the Liberty files that the flow and sign-off read.

Open: nothing in `signoff/pending`. Build C was a fresh clone one commit
before the release record, fast-forwarded after its flow (see Release 1.0.1).

Weaknesses, listed:

- At eight threads the global router's database differs in bytes between
  builds (its pin-access data is stored in thread order) while its DEF,
  netlist and guides are identical and every later database is
  byte-identical; the comparison judges the dumps. A different thread count
  was not tried and may give another layout.
- The first pass of `make checks-both` in build A failed the base's idle
  power on a race in `scripts/idle_power.sh` (fixed in 7a377f4; the figures
  above are from the run after the fix, `runs/release_1.0.1.rst`).
- Three surviving mutants in sign-off's mutant run (13, 100, 102). The bench's
  pixel-buffer read probes catch 13 and 100, but sign-off's bench may not bind
  them, so they run in the own idle-power script on the routed netlist. 102 is
  cleared by the first clk edge of any allowed reset (`tb/README.rst`).
- The 146 delay cells that the tree hook puts ahead of the clock gates run while
  idle and take 0.64 mW of the 3.34 mW idle power at the slow corner (r13).
- The timing models match flat timing exactly for the specification's drivers
  (`sg13g2_buf_4`) and loads; a top with other drivers must time the block
  flat (`runs/views_models.rst`).
- The repair's extraction sets the kit's via resistances as sign-off does,
  but OpenRCX does not read them, so this changes nothing
  (`runs/r09_r10_slow_corner.rst`).
- Sign-off checked no metal density in any run (its own note), and its DRC
  leaves the kit's extra rules out for over 10,000 cells, as in every run
  since release 1.0's release runs.
- `.ci/run` itself was not run on the release commits; `make ci`, which it
  calls, passed on a fresh clone of 9e9f842 with an empty build folder and an
  empty HOME (8 of 8 steps, 844 s).

Run records: `runs/release_1.0.1.rst` (this release), `runs/release_1.0.rst`, `runs/r09_r10_slow_corner.rst`,
`runs/r08_eco.rst`, `runs/r07_repair_parasitics.rst` and earlier ones listed in
`runs/README.rst`.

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
| `make test` | what CI runs: model tests, bench, coverage, mutants, the flow through placement, the floorplan check and its fault test, `signoff --early` on the placed database; it prints how many of its eight steps ran and passed |
| `make place`, `make cts`, `make route`, `make final` | the base flow to that stage, in `build/asd_top-base/` |
| `make eco` | the ECO revision on the base's routed database, in `build/asd_top-eco/` |
| `make eco-bench` | the ECO's bench on the patched copy, with the long-line run |
| `make views VIEW=base` (or `eco`) | hand-off views in `build/views/asd_top-<revision>/`: GDS, LEF, late and early Liberty and SPEF for each corner, netlist, SDC of each mode; LEF, Liberty and SDC are committed in `views/` |
| `make views-all` | both revisions to GDS and both views, the base's views beside the ECO's flow |
| `make signoff` | `make views-all`, then the whole sign-off of each revision (`build/signoff/asd_top-base/`, `build/signoff/asd_top-eco/`) and the own checks of both |
| `make release` | sign-off's release bars on both revisions (`build/signoff/release-base/`, `build/signoff/release-eco/`) |
| `make compare OTHER=<folder>` | compares this build with another build folder stage by stage (`scripts/compare_builds.sh`) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`make signoff` and `make views` leave each revision's database and GDS at
`build/asd_top-<revision>/results/6_final.odb` and `6_final.gds`, with the
routed netlist `6_final.v` beside them, and a copy of the GDS in
`build/views/asd_top-<revision>/asd_top.gds`.

Every stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder; a clean checkout rebuilds everything from committed
files. In release 1.0, `make views-all` took 86 minutes from an empty folder
to both revisions' GDS and views, `make signoff` then 89 minutes (views
rebuilt, both whole sign-offs side by side), and each release run 26 to 28
minutes when it ran alone or beside one other (`runs/release_1.0.rst`). In
release 1.0.1, two builds side by side took 105 and 107 minutes each, and a
whole sign-off 83 (base) and 103 minutes (ECO) beside other work
(`runs/release_1.0.1.rst`). `make compare OTHER=<build folder>` compares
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
| `scripts/` | the project's own checks: scan shift, four-state reset, gating ratio, idle power, floorplan figures, clock skew, sequencer loop, ECO paths, build comparison; `libs.sh` lists each corner's Liberty files from `flow/config.mk` |
| `signoff/` | sign-off configuration of both revisions, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
