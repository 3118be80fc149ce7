# asd_top: adaptive subspace detector in IHP SG13G2

`asd_top` is the hyperspectral target detector of an on-board payload
processor. It takes calibrated pixels of 128 bands, subtracts the background
mean, whitens each pixel against the background statistics, projects it on a
background subspace and on a combined background and target subspace, and
flags it when the ratio of the two residual energies passes a threshold. Eight
lanes work on eight pixels at a time against one coefficient stream from five
512x64 SRAMs. It is one flat block of about 37,000 cells and 14 SRAM macros,
clocked at 117.5 MHz, with an AHB-Lite port for the host and AXI4-Stream ports
for pixels and results.

![routed layout](runs/route_r03.png)

The block is **not signed off**. Run r03 (RTL of commit 321e775) is routed to
GDS with no router or antenna violation, and the whole sign-off command has
been run on it once. Setup at the slow corner, hold on a few scan-data pins
and the clock slew of one gated branch still miss (see Status).

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), slow corner with OCV | setup -1.45 ns on 24 of 11,425 endpoints (one unrepaired net in the compare unit); **missed** | r03 sign-off |
| fabric clock | 62.5 MHz, asynchronous | met, worst hclk setup slack +5.67 ns | r03 sign-off |
| hold | 50 ps uncertainty, slow and fast corners | -0.128 ns worst, 38 endpoints at the fast corner, all on scan-data pins; **missed** | r03 sign-off |
| throughput | 8 pixels in at most 10,000 cycles | 9,792 cycles a group (96,000 pixels/s) | bench workload |
| size | about 32,000 cells (ceiling 64,000) | 37,127 cells after synthesis, 34,595 at floorplan without ties | r03 |
| outline | near 3:2 at 53% utilization | core 2,308.8 x 1,538.5 um (1.50), 53.9% | r03 |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed clean, no antenna violation, DRC and LVS clean | r03 sign-off |
| IR drop | at most 3% per rail | 0.20% (VDD), 0.16% (VSS), fed from the TopMetal1 pins | r03 sign-off |
| scan | shift at 25 MHz on eight chains | eight chains (seven clk chains of 720 or 721 flops, one hclk chain of 259); shift simulation passes on the routed netlist; shift setup met, shift hold misses on the scan-data pins listed above | r03 sign-off, scripts |
| clock gating | at least 90% of flops gated | 96.5% (5,120 of 5,305) | scripts on r03 |
| idle power | at most 15% of the workload's | 21.1% (6.75 of 31.94 mW, typical corner, extracted), **missed** | scripts on r03 |

The sign-off figures come from `signoff run signoff/asd_top.toml` on run r03
(record in `runs/r03_channels.rst`). Scan shift, gating ratio and the
floorplan figures come from the project's own scripts in `scripts/` on r03.
Idle power comes from `scripts/idle_power.sh` on r03, with activity from the
workload run on the routed netlist and extracted parasitics.

## Status

Closed on r03: bench, coverage, mutants, gate-level simulation, size,
equivalence of the final netlist with synthesis and with the RTL, placement,
macros, grid, routing, antennas, power and IR drop, DRC (the kit's deck with
its extra rules, density not checked) and LVS, parasitics, the SDC and its
exceptions, corners, the throughput goal. Structure and crossings failed in
that run only for want of their entries, and pass with them (`--only
structure,crossings` on the same database). The verdict was SIGNOFF FAIL on
slack, clocks, electrical and the missing record.

Open, each in `signoff/pending`:
- Setup at the slow corner: a minimum-size inverter in the compare unit drives
  a 477 fF net (2.1 ns, slew 3 ns) that repair left behind, and a few other
  long nets break the 1 ns transition and 300 fF limits. A post-route repair
  stage is the next work.
- Hold on 38 scan-data pins between gated clock branches of the coefficient
  memory and the sequencer, up to -0.128 ns at the fast corner.
- Clock slew of 360 ps at the typical corner on 22 flip-flops of one gated
  branch (coefficient channel C address registers), against 150 ps.
- Idle power at 21.1% against 15%. Most idle power is the clock tree between
  the clock pins and the clock gates and SRAM clock pins, which stays on when
  the block idles. Gating the SRAM clocks and hanging the local gates under
  the root gates is the planned fix.
- RTL freeze, the recorded figures (`runs/signoff.csv`) and the ECO of
  requirement 7.

The design is one flat level, so timing across levels needs no script of its
own.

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
