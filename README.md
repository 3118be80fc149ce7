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

![units of the routed base, run r09](runs/route_r09_small.png)

Figures below come from runs r09 (base, flow of commit 0034c75, whole
sign-off run at 318a215) and r10 (ECO, built at 318a215, signed off at
8582d05) (full-size picture: `runs/route_r09.png`; record:
`runs/r09_r10_slow_corner.rst`). The ECO revision is **signed off**
(`signoff run signoff/asd_top.toml -D variant=eco` on run r10 ends SIGNOFF PASS, 31 checks passed). The base revision is **open** on one item: sign-off's
electrical check finds one net 0.232 ns over the slew limit at the slow corner
(listed in `signoff/pending`); every other check of the base passes
(run r09: 28 checks passed in the whole run; rebuilt then passed on the rebuilt views).

## RTL freeze and outline

The RTL is frozen at commit 213a91b. Every later RTL change needs a reason
from a report, a review or a failing test, and the ECO changes the RTL only
through `eco/rtl.patch`. The workload's cycle-stamped result trace
(`tests/cases/workload/trace.txt`) is compared by the bench from then on.

The outline is fixed: die 2,347.20 x 1,576.26 um (3,699,797 um2, within the
locked goal of 3,699,000 to 3,700,000 um2), core 2,308.80 x 1,538.46 um,
aspect 1.49. It was derived in run r03 before the freeze (`doc/spec.rst`).
On the plan's basis (macros and cells at floorplan over the core) the frozen
RTL gives 54.0% in run r09, 1.0 point above the 53% target and within the
floorplan check's 3 points.

## Targets and results

Every target is judged at the slow corner (1.08 V, 125 C) with 5% OCV, hold at
the fast corner too. The sign-off figures are from `signoff run
signoff/asd_top.toml` on each revision (`runs/signoff.csv`), the others from
the project's own scripts (`make checks`, `make checks-eco`, excerpts in
`runs/r09_r10_checks.txt`).

| target | specification | base, run r09 | ECO, run r10 |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), slow corner with OCV | met, setup slack +0.296 ns (sign-off) | met, setup slack +0.138 ns (sign-off) |
| fabric clock | 62.5 MHz, asynchronous | met (sign-off) | met (sign-off) |
| hold | 50 ps uncertainty, slow and fast corners | met, +0.027 ns worst (sign-off) | met, +0.031 ns worst (sign-off) |
| clocks | clock-pin slew 150 ps at typical, port registers near the mean | met (sign-off) | met (sign-off) |
| electrical | Liberty's and the SDC's slew, capacitance and fanout | **open**: one net at 1.232 ns against 1 ns slew at slow (sign-off) | met (sign-off) |
| throughput | 8 pixels in at most 10,000 cycles | 9,792 cycles a group (sign-off bench) | 9,792 on full lines (sign-off bench); a partial line costs a whole group |
| size | about 32,000 cells (ceiling 64,000) | 37,487 cells after synthesis (sign-off) | 38 cells added, 4 moved (sign-off) |
| outline | near 3:2 at 53% utilization | 2,347.20 x 1,576.26 um die (goal met, sign-off), 54.0% on the plan's basis (`floorplan_figures`) | same |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | DRC 0, LVS clean, no antenna violation (sign-off) | DRC 0, LVS clean, no antenna violation (sign-off) |
| IR drop | at most 3% per rail | 0.14% (1.51 mV) at slow (sign-off); 0.136% (1.63 mV) at typical (`--only power,ir`) | 0.14% (1.51 mV) at slow (sign-off); 0.136% (1.64 mV) at typical |
| power | workload at the slow corner | 37.3 mW (sign-off; 44.9 mW at typical) | 37.4 mW (sign-off) |
| scan | shift at 25 MHz on eight chains | shift simulation passes on all 8 chains (`scan_shift`) | passes on all 8 chains |
| clock gating | at least 90% of flops gated | 96.5% (5,160 of 5,345, `gating_ratio`) | 96.5% (5,161 of 5,346) |
| idle power | at most 15% of the workload's, slow corner | 13.89% (3.37 of 24.25 mW, `idle_power`); 14.06% typical, 14.13% fast | 13.88% (3.37 of 24.27 mW); 14.05% typical, 14.13% fast |
| ECO | at most 150 cells added and 400 moved, clock tree and macros frozen | | 38 added, 4 moved, frozen passes (sign-off) |

## Status

Closed: every sign-off check of the ECO revision (run r10) and every sign-off
check of the base (run r09) but one, both recorded in `runs/signoff.csv`;
the locked limits, die-area goal included (`signoff lock` passes); coverage and
mutants as `tb/README.rst` gives them; the project's own scripts on both
revisions (four-state reset, scan shift, gating, floorplan figures, clock
insertion at three corners, idle power at three corners with the slow corner
binding); hand-off views of both revisions, committed in `views/` and equal to
the ones rebuilt (sign-off's `rebuilt`), with timing models that agree with
flat timing at the specification's drivers and loads (`runs/views_models.rst`).

Open, in `signoff/pending`: the base's electrical check at the slow corner. One
net (`u_coef_mem/_0648_`, a `nand2_2` on 252 fF) reads 1.232 ns of slew
against 1 ns. The post-route repair places each slew buffer halfway between a
driver and its load, which left this driver 458 um of wire in each of its three
rounds; the fix is a buffer beside the driver, which rebuilds both revisions.

Weaknesses, listed:

- Three surviving mutants in sign-off's mutant run (13, 100, 102). The bench's
  pixel-buffer read probes catch 13 and 100, but sign-off's bench may not bind
  them, so they run in the own idle-power script on the routed netlist. 102 is
  cleared by the first clk edge of any allowed reset (`tb/README.rst`).
- The 148 delay cells that the tree hook puts ahead of the clock gates run while
  idle and take 0.65 mW of the 3.37 mW idle power at the slow corner.
- The ECO's repair times the nets it adds or changes by placement estimates
  until the next round extracts them (run record r08).
- The timing models match flat timing exactly for the specification's drivers
  (`sg13g2_buf_4`) and loads; a top with other drivers must time the block
  flat (`runs/views_models.rst`).
- The repair's extraction now sets the kit's via resistances as sign-off does,
  but OpenRCX does not read them, so this changes nothing
  (`runs/r09_r10_slow_corner.rst`).
- CI (`.ci/run`) was not run after this record's commits; the steps it runs
  were run one by one (bench, coverage and mutants in sign-off, floorplan
  check).
- Run r09's database was built with the flow of commit 0034c75 and run r10's
  with that of 318a215 (the same flow inputs). The post-CTS hook's comment
  changed afterwards (8582d05), so the next `make final` reruns the base from
  the clock tree, with the same commands.

Run records: `runs/r09_r10_slow_corner.rst` (this record), `runs/r08_eco.rst`,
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
| `make test` | what CI runs: model tests, bench, coverage, mutants, the flow through placement, the floorplan check and its fault test, `signoff --early` on the placed database; it prints how many of its eight steps ran and passed |
| `make place`, `make cts`, `make route`, `make final` | the base flow to that stage, in `build/asd_top-base/` |
| `make eco` | the ECO revision on the base's routed database, in `build/asd_top-eco/` |
| `make eco-bench` | the ECO's bench on the patched copy, with the long-line run |
| `make views VIEW=base` (or `eco`) | hand-off views in `build/views/asd_top-<revision>/`: GDS, LEF, late and early Liberty and SPEF for each corner, netlist, SDC of each mode; LEF, Liberty and SDC are committed in `views/` |
| `make signoff` | both revisions to GDS and views, the whole sign-off run on each, and the own checks |
| `make cases` | regenerates `tests/cases/` from the reference model |

Every stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder; a clean checkout rebuilds everything from committed
files.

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
