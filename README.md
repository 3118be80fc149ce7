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

![units of the routed base, run r07](runs/route_r07.png)

The base revision is **signed off**: `signoff run signoff/asd_top.toml` on run r07 (frozen RTL 213a91b, flow of commit 41e73ed) ends SIGNOFF PASS in both modes, `func` and `shift`, at the slow, typical and fast corners. The ECO revision is **signed off** too: `signoff run signoff/asd_top.toml -D variant=eco` on run r08 (the ECO built by `make eco` on run r07, flow of commit 1b9bdaf) ends SIGNOFF PASS in both modes at the three corners.

## RTL freeze and outline

The RTL is frozen at commit 213a91b. Every later RTL change needs a reason
from a report, a review or a failing test, and the ECO changes the RTL only
through `eco/rtl.patch`. The workload's cycle-stamped result trace
(`tests/cases/workload/trace.txt`) is compared by the bench from then on.

The outline is fixed: die 2,347.20 x 1,576.26 um (3,699,797 um2), core
2,308.80 x 1,538.46 um, aspect 1.49, 54.0% utilization on the plan's basis
(macros and cells at floorplan over the core).

## Targets and results

Figures of the base come from run r07 (flow of commit 41e73ed on the frozen RTL),
those of the ECO from run r08, the ECO revision built on r07 (flow of commit
1b9bdaf). Idle power and clock insertion of both come from the own scripts
of commit 1b9bdaf, which read the extraction (see `runs/r08_eco.rst`).

| target | specification | base, run r07 | ECO, run r08 |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), slow corner with OCV | met, setup slack +0.142 ns | met, setup slack +0.129 ns |
| fabric clock | 62.5 MHz, asynchronous | met | met |
| hold | 50 ps uncertainty, slow and fast corners | met, +0.028 ns worst | met, +0.031 ns worst |
| clocks | clock-pin slew 150 ps at typical, port registers within 0.5 ns of the mean | met | met |
| throughput | 8 pixels in at most 10,000 cycles | 9,792 cycles a group (96,000 pixels/s) | 9,792 on full lines; a partial line costs a whole group |
| size | about 32,000 cells (ceiling 64,000) | 37,127 cells after synthesis | 37 cells added, 6 moved |
| outline | near 3:2 at 53% utilization | 2,308.8 x 1,538.5 um core (1.50), 54.0% | same |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | DRC 0, LVS clean, no antenna violation | DRC 0, LVS clean, no antenna violation |
| IR drop | at most 3% per rail | 0.14% (1.68 mV) | 0.14% (1.68 mV) |
| scan | shift at 25 MHz on eight chains | shift simulation passes on all 8 chains | shift simulation passes on all 8 chains |
| clock gating | at least 90% of flops gated | 96.5% (5,160 of 5,345) | 96.5% (5,161 of 5,346) |
| idle power | at most 15% of the workload's | 14.0% (4.13 of 29.46 mW) | 14.0% (4.13 of 29.47 mW) |
| ECO | at most 150 cells added and 400 moved, clock tree and macros frozen | | 37 added, 6 moved, clock tree, macros, ports and outline unchanged (frozen passes); met |

The base figures come from `signoff run signoff/asd_top.toml` (recorded in
`runs/signoff.csv`), the ECO's from `signoff run signoff/asd_top.toml -D
variant=eco`, and the rest from the project's own scripts in `scripts/`
(`make checks`, `make checks-eco`): scan shift, four-state reset, gating
ratio, floorplan figures, clock skew, and idle power at the typical corner on
the routed netlist with extracted parasitics. Run records are in `runs/`.

## Status

Closed: every sign-off check of the base (run r07) and of the ECO (run r08), both recorded in `runs/signoff.csv`; coverage 99.9% of lines and 97.6% of branches; the project's own scripts on the base (reset four-state simulation, scan shift on all chains, gating 96.5%, utilization 54.0% at aspect 1.49, idle power 14.0%, clock skew figures) and on the ECO (scan shift, gating 96.5%, idle power 14.0%, clock skew figures). On the base, the clock-skew and idle-power figures come from the scripts of commit 1b9bdaf, run on r07's database; the other own checks were not run again, since their scripts did not change.

Open: nothing is in `signoff/pending`. Weaknesses, listed:

- Three surviving mutants (100, 13, 102, see `tb/README.rst`).
- The tree hook puts at most one delay cell ahead of a leaf in each of its two passes (run record r07).
- Idle power is 14.0% against 15%, with little margin.
- The ECO's repair times the nets it adds or changes by placement estimates until the next round extracts them, and on the ECO's critical path those estimates were 0.27 to 0.8 ns short (run record r08). The ECO met setup because its logic was restructured, not because the repair margin covers that error.
- Up to run r07, the own clock-skew and idle-power scripts read no wire parasitics; the figures above are from the corrected scripts (run record r08, finding 4).

Run records: `runs/r07_repair_parasitics.rst` (base: findings and intermediate builds), `runs/r08_eco.rst` (ECO: findings, builds and the corrected own scripts).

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
| `make test` | what CI runs: model tests, bench, coverage, mutants, the flow through placement, the floorplan check and its fault test, `signoff --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final` | the base flow to that stage, in `build/asd_top-base/` |
| `make eco` | the ECO revision on the base's routed database, in `build/asd_top-eco/` |
| `make eco-bench` | the ECO's bench on the patched copy, with the long-line run |
| `make views VIEW=base` (or `eco`) | hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC |
| `make signoff` | both revisions to GDS, the whole sign-off run on each, and the own checks |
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
