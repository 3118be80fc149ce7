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

![units of the routed base, run r11](runs/route_r11_small.png)

## Release 1.0

Release 1.0 is commit 474b411. Its figures come from runs r11 (base) and r12
(ECO), built from a clean checkout into an empty build folder with the flow
of commit 95ffcfc. The release runs (`signoff run signoff/asd_top.toml
--release`, and `-D variant=eco`) ran at ce40efd for the base and at 474b411
for the ECO; the two commits differ only in the ECO's rows of
`runs/signoff.csv`. Both revisions end **SIGNOFF PASS** there (31 and 32 checks passed), and
`signoff/pending` is empty (record: `runs/release_1.0.rst`, excerpts in
`runs/release_1.0_signoff.txt`; full-size picture: `runs/route_r11.png`).

Before that, the whole sign-off of `make signoff` and a first release run
(at 05706de and d5ba0c4) failed only `record` on both revisions: the new
databases count 370 endpoints under exceptions where `runs/signoff.csv` held
372 from runs r09 and r10. The figures were then recorded with `--record`
(SIGNOFF PASS on both) and committed, with no other change.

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
the fast corner too. The sign-off figures are from the release run of each
revision (`runs/release_1.0_signoff.txt`, recorded in `runs/signoff.csv`),
the others from the project's own scripts in the same build (`make
checks-both`, excerpts in `runs/release_1.0_checks.txt`).

| target | specification | base, run r11 | ECO, run r12 |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), slow corner with OCV | met, setup slack +0.306 ns (sign-off) | met, setup slack +0.025 ns (sign-off) |
| fabric clock | 62.5 MHz, asynchronous | met (sign-off) | met (sign-off) |
| hold | 50 ps uncertainty, slow and fast corners | met, +0.031 ns worst (sign-off) | met, +0.032 ns worst (sign-off) |
| clocks | clock-pin slew 150 ps at typical, port registers near the mean | met: 105 ps, spread 0.463 ns against 0.5 ns (sign-off) | met: 105 ps, spread 0.470 ns (sign-off) |
| electrical | Liberty's and the SDC's slew, capacitance and fanout | met; worst slew 0.469 ns at an SRAM input against 0.595 ns (sign-off) | met; worst slew 0.443 ns against 0.595 ns (sign-off) |
| throughput | 8 pixels in at most 10,000 cycles | 9,792 cycles a group (sign-off bench) | 9,792 on full lines (sign-off bench); a partial line costs a whole group |
| size | about 32,000 cells (ceiling 64,000) | 37,487 cells after synthesis, 50,794 placed (sign-off) | 34 cells added, 6 removed, 7 resized, 4 moved (sign-off) |
| outline | near 3:2 at 53% utilization | 2,347.20 x 1,576.26 um die (goal met, sign-off), 54.0% on the plan's basis (`floorplan_figures`) | same |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | DRC 0, LVS clean, no antenna violation (sign-off) | DRC 0, LVS clean, no antenna violation (sign-off) |
| IR drop | at most 3% per rail | 0.139% (1.50 mV) at slow (sign-off); 0.135% (1.62 mV) at typical (`--only power,ir`) | 0.140% (1.51 mV) at slow; 0.136% (1.63 mV) at typical |
| power | workload at the slow corner | 37.33 mW (sign-off; 44.92 mW at typical) | 37.33 mW (44.92 mW at typical) |
| scan | shift at 25 MHz on eight chains | shift simulation passes on all 8 chains (`scan_shift`) | passes on all 8 chains |
| clock gating | at least 90% of flops gated | 96.5% (5,160 of 5,345, `gating_ratio`) | 96.5% (5,161 of 5,346) |
| idle power | at most 15% of the workload's, slow corner | 13.83% (3.35 of 24.24 mW, `idle_power`); 14.00% typical, 14.07% fast | 13.83% (3.35 of 24.25 mW); 14.00% typical, 14.08% fast |
| ECO | at most 150 cells added and 400 moved, clock tree and macros frozen | | 34 added, 4 moved, frozen passes (sign-off) |

## Status

Closed: every sign-off check of both revisions in the release run (SIGNOFF PASS);
the locked limits, die-area goal included (`signoff lock` passes); coverage and
mutants as `tb/README.rst` gives them; the project's own scripts on both
revisions (four-state reset, scan shift, gating, floorplan figures, clock
insertion at three corners, idle power at three corners with the slow corner
binding); hand-off views of both revisions, committed in `views/` and equal to
the ones rebuilt in the release build (sign-off's `rebuilt`), with timing
models that agree with flat timing at the specification's drivers and loads
at all three corners (`scripts/model_check.tcl`, `runs/views_models.rst`).
The base's slew miss of run r09 is closed by the repair's buffer beside a
weak driver (`runs/release_1.0.rst`).

Open: nothing in `signoff/pending`.

Weaknesses, listed:

- The flow does not repeat exactly from the clock tree on: run r11 repeats
  r09's inputs, but its tree stage's log and its routed database differ (the
  repair found 141 early port registers against 72). A rebuild gives an
  equivalent layout, not the same one, so the committed views equal the views
  of the build that wrote them, and `rebuilt` fails on another build until the
  views are committed from it (`runs/release_1.0.rst`, finding 2).
- The ECO keeps +0.025 ns of setup on a path inside its change
  (`u_compare/lane[0]` to `lane[1]`): its repair times the nets that it adds by
  placement estimates until the next round extracts them (run record r08).
- Three surviving mutants in sign-off's mutant run (13, 100, 102). The bench's
  pixel-buffer read probes catch 13 and 100, but sign-off's bench may not bind
  them, so they run in the own idle-power script on the routed netlist. 102 is
  cleared by the first clk edge of any allowed reset (`tb/README.rst`).
- The 146 delay cells that the tree hook puts ahead of the clock gates run while
  idle and take 0.64 mW of the 3.35 mW idle power at the slow corner.
- The timing models match flat timing exactly for the specification's drivers
  (`sg13g2_buf_4`) and loads; a top with other drivers must time the block
  flat (`runs/views_models.rst`).
- The repair's extraction sets the kit's via resistances as sign-off does,
  but OpenRCX does not read them, so this changes nothing
  (`runs/r09_r10_slow_corner.rst`).
- Sign-off checked no metal density in any run (its own note), and the
  release runs left the kit's extra DRC rules out, as sign-off does for over
  10,000 cells; the whole runs before them ran those rules and passed.
- `.ci/run` itself was not run on the release commits; `make ci`, which it
  calls, passed on a fresh clone of 9e9f842 with an empty build folder and an
  empty HOME (8 of 8 steps, 844 s).

Run records: `runs/release_1.0.rst` (this release), `runs/r09_r10_slow_corner.rst`,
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
minutes when it ran alone or beside one other (`runs/release_1.0.rst`).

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
| `scripts/` | the project's own checks: scan shift, four-state reset, gating ratio, idle power, floorplan figures, clock skew |
| `signoff/` | sign-off configuration of both revisions, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
