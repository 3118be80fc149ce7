# asd_top: adaptive subspace detector in IHP SG13G2

`asd_top` is the hyperspectral target detector of an on-board payload
processor. It takes calibrated pixels of 128 bands, subtracts the background
mean, whitens each pixel against the background statistics, projects it on a
background subspace and on a combined background and target subspace, and
flags it when the ratio of the two residual energies passes a threshold. Eight
lanes work on eight pixels at a time against one coefficient stream from five
512x64 SRAMs. It is one flat block of about 35,000 cells and 14 SRAM macros,
clocked at 117.5 MHz, with an AHB-Lite port for the host and AXI4-Stream ports
for pixels and results.

![placed layout](runs/place_r03.png)

The block is **not signed off**. The RTL, the testbench and the flow through
placement are in place; the clock tree, routing, GDS and the sign-off run are
the next work (see Status).

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), slow corner with OCV | setup WNS +0.113 ns after placement, ideal clocks | r03 |
| fabric clock | 62.5 MHz, asynchronous | no failing path after placement | r03 |
| throughput | 8 pixels in at most 10,000 cycles | 9,792 cycles a group (96,000 pixels/s) | bench workload |
| size | about 32,000 cells (ceiling 64,000) | 34,595 cells at floorplan, ties aside (6,925 ties) | r03 |
| outline | near 3:2 at 53% utilization | 2,308.8 x 1,538.5 um core (1.50), 53.9% | r03 |
| hold | 50 ps uncertainty, fast corner too | not yet repaired: -0.619 ns after placement | r03 |
| scan | shift at 25 MHz on eight chains | eight chains stitched (seven on clk, one on hclk); shift simulation passes | checks |
| clock gating | at least 90% of flops gated | 96.6% | checks |
| idle power | at most 15% of the workload's | 21.2% (estimate, placed parasitics): **missed** | checks |
| IR drop | at most 3% per rail | not run yet | |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | global route overflowed in r02; r03 pending | r02 |

Figures marked with a run come from `runs/`; the table of runs is in
`runs/README.rst`. The figures of "checks" come from the project's own
scripts in `scripts/` on the clock-tree database of the flow run of the RTL
before the norm slice was rebuilt; they are estimates until a routed database
exists.

## Status

Closed:
- RTL of every unit at LANES = 8, and the self-checking testbench (twelve
  runs from the specification, all passing; `signoff run --only
  lock,design,bench` passes, group_cycles 9,792).
- Mutants: the bars are met (`signoff run --only mutants`).
- The floorplan, power grid, scan stitching and placement, with the CI
  floorplan check.

Open (each stands in `signoff/pending`):
- Clock tree, hold repair, routing, GDS and the whole sign-off run.
- Idle power at 21.2% against 15%. Most idle power is the clock tree between
  the clock pins and the 40 clock gates and 22 SRAM clock pins, which stays on
  when the block idles. Gating the SRAM clocks and hanging the local gates
  under the root gates is the planned fix.
- RTL freeze and coverage in CI.
- The ECO of requirement 7.

## Tools

The project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the IHP SG13G2
platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with numpy and pytest.

## Building

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, bench, mutants, the flow through placement, the floorplan check and its fault test, `signoff --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final` | the flow to that stage, in `build/asd_top-base/` |
| `make signoff` | the flow to GDS and the whole sign-off run |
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
| `tests/cases/` | generated test vectors; `tests/faults/` bad inputs for the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, clock and repair scripts |
| `scripts/` | the project's own checks: scan shift, four-state reset, gating ratio, idle power, floorplan figures, clock skew |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |
