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

![units of the routed base, run r15](runs/route_r15_small.png)

## Release 1.1 (in progress, not signed off)

Release 1.1 rebuilds the clock tree for power; RTL, outline, floorplan and
placement stay as in release 1.0.1. The plan is in the specification's
clock-tree section, the trees tried at the clock step in
`runs/r15_clock_tree.rst`, and the first full build in
`runs/release_1.1.rst`.

- **The tree.** Leaves and repeaters are `buf_4` under `buf_8` roots, a
  repeater every 400 um instead of 100, no dummy loads (r13's tree had 419
  inverters with no output), and each `buf_8` leaf with eight flip-flops or
  fewer becomes a `buf_4`. Delay cells that move early leaves toward the mean
  go behind the clock gates, so they stop with them; a free-running register
  gets one only on a port path. The root gates stay beside the sequencer.
- **What it saves.** On the same placement, run r15's clock network takes
  4.89 mW of busy power at the slow corner against r13's 8.64 mW, and the
  idle block 9.85% of the busy power against 13.97%. Sign-off's workload
  power is 33.58 mW against 37.37 mW. Pictures of both trees at the clock
  step: `runs/clock_tree_r13_cts.png`, `runs/clock_tree_r15_cts.png`.
- **What failed.** r15's record run failed sign-off's electrical check: with
  a repeater every 400 um the builder left seven gated trees' roots with 16
  or 32 loads (limit 8). The ECO revision r16 signed off its timing at
  +0.121 ns, short of +0.25 ns, because the ECO's repair kept only 0.1 ns of
  margin. Commit 055decf splits such clock loads in the clock step and gives
  the ECO the base's 0.3 ns; on r15's database the ECO then reached +0.256 ns,
  on r17's only +0.153 ns (run r18).
- **Not yet run.** A build that passes sign-off, its record runs, the views
  and `runs/signoff.csv` from it, build B, `make signoff`, `make release` and
  `make compare`. Run r17 (055decf) fixed the fanout and passed setup at
  +0.337 ns, but one clock pin sees 155 ps at typical (limit 150 ps). The
  committed views are r15's and r16's, so sign-off's `rebuilt` fails on a
  build of the current commit until they are replaced.

Typical-corner power and IR drop of release 1.0.1's databases (sign-off
`--only power,ir -D power_corner=typ_1p20V_25C`): 44.96 mW (r13) and
44.97 mW (r14), IR drop 0.142% in both (`runs/release_1.0.1_typ_power.txt`).

## Release 1.0.1

Release 1.0.1 is commit 39f4d8e, runs r13 (base) and r14 (ECO), both SIGNOFF
PASS in their record runs and in a third clean build's `make signoff` and
`make release` (`runs/release_1.0.1.rst`). It made the flow repeat exactly
(two clean builds identical stage by stage), ended the reset exceptions at
register pins, formed the ECO's `start_result` beside the compare unit and
put every Liberty file in one list (`flow/config.mk`).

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
the fast corner too.

### Release 1.1, runs r15 and r16

Sign-off figures from the record runs of r15 and r16
(`runs/release_1.1_signoff.txt`), the others from the project's own scripts
in the same build (`runs/release_1.1_checks.txt`). Neither revision is
signed off.

| target | release 1.1 | base, run r15 | ECO, run r16 |
|---|---|---|---|
| clock-network power | busy at most 5.5 mW | met, 4.89 mW (`idle_power`; sign-off 4.89 mW) | met, 4.89 mW (`idle_power`) |
| total power | sign-off's `power_mw` at most 34.5 mW | met, 33.58 mW | met, 33.58 mW |
| idle power | at most 10% of busy at slow, 15% at every corner | met, 9.85% slow, 9.87% typical, 9.81% fast | met, 9.85%, 9.87%, 9.81% |
| setup | at least +0.25 ns at slow with OCV | met, +0.318 ns | **missed, +0.121 ns** (ECO margin 0.1 ns; with 0.3 ns +0.256 ns on r15, +0.153 ns on r17) |
| hold | met at slow and fast | met, +0.031 ns | met, +0.032 ns |
| clock pins | slew 150 ps at typical; port registers within 0.5 ns | met, 138 ps and 0.447 ns | met, 139 ps and 0.448 ns |
| gating | at least 90% | met, 96.5% | met, 96.5% |
| sequencer loop | positive slack at its ends and root-gate enables | met, +0.399 ns closest (C4 address) | met, +0.121 ns closest (C4 address) |
| layout | DRC, LVS, antenna and IR drop clean | met; IR 0.140% (1.52 mV) | met; IR 0.141% (1.52 mV) |
| sign-off | SIGNOFF PASS with `--release` | **failed**: electrical, fanout of seven clock roots (fixed in 055decf, not rerun) | **failed**: electrical, the base's seven clock roots |
| ECO | at most 150 added and 400 moved, frozen, +0.1 ns through the change | | 38 added, 6 removed, 1 resized, 1 moved, frozen passes (sign-off); `eco_paths` not run, the worst path (+0.121 ns) runs through the change |

### Release 1.0.1, runs r13 and r14

The sign-off figures are from the record run of each revision
(`runs/release_1.0.1_signoff.txt`, recorded in `runs/signoff.csv`), the
others from the project's own scripts in the same build (`make checks-both`,
excerpts in `runs/release_1.0.1_checks.txt`).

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

Release 1.1 is open. Its first build (runs r15 and r16, commit 802694b) met
every power target and was routed clean, but is not signed off: the base's
record run failed sign-off's electrical check on clock fanout, and the ECO
missed the release's +0.25 ns setup target at +0.121 ns. Commit 055decf fixes
both. Its base, run r17, passes sign-off's electrical and slack checks
(setup +0.337 ns, 33.59 mW, idle 9.83%) but fails `clocks` on one pin:
`u_bcast/lane_dump[7]` sees 155 ps of clock slew at typical (limit 150 ps),
because it shares a net with the 1.3 mm wire to a far-load buffer
(`runs/release_1.1.rst`, `runs/r17_partial.txt`). Still to do for release
1.1: that fix, a clean build with its record runs and views, build B (`make
signoff`, `make release`), `make compare`, and the ECO's `scripts/eco_paths.tcl`
(not run on r16). The ECO on r17, run r18, reached +0.153 ns, so the 0.3 ns
ECO margin alone does not close release 1.1's +0.25 ns; its worst path runs
from the compare unit's lane counter to lane 7's result-gate enable.
`signoff/pending` is empty, since no
build of the current flow commit has had its whole sign-off.

Release 1.0.1 (commit 39f4d8e) closed in runs r13 and r14: every sign-off check of both revisions in the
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

In release 1.0.1 nothing was open in `signoff/pending`. Build C was a fresh clone one commit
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
- The 34 delay cells that still sit ahead of the clock gates, on free-running
  port registers, run while idle and take 0.13 mW of the 1.98 mW idle power at
  the slow corner (r15; r13 had 146 cells and 0.64 mW). The idle ratio,
  9.85%, is 0.15 points inside its 10% target.
- The free-running registers that are on no port path stay up to 2.2 ns
  before the mean clock arrival (r15: `clk` spread 2.89 ns at slow against
  r13's 2.45 ns), which costs hold buffers on their data paths.
- The trees tried in `runs/r15_clock_tree.rst` were judged on power,
  insertion, slack and slew, but not on the clock buffers' fanout, which
  only sign-off read (run r15).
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

Run records: `runs/release_1.1.rst` and `runs/r15_clock_tree.rst` (release 1.1),
`runs/release_1.0.1.rst`, `runs/release_1.0.rst`, `runs/r09_r10_slow_corner.rst`,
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
(`runs/release_1.0.1.rst`). In release 1.1, `make views-all` took 96 minutes
from an empty folder and a record run 78 minutes for each revision, the two
side by side (`runs/release_1.1.rst`). `make compare OTHER=<build folder>` compares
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
| `scripts/` | the project's own checks: scan shift, four-state reset, gating ratio, idle power, floorplan figures, clock skew, sequencer loop, ECO paths, build comparison; the clock tree by level and its picture (`make clock-figures`); `libs.sh` lists each corner's Liberty files from `flow/config.mk` |
| `signoff/` | sign-off configuration of both revisions, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
