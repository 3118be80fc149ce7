Run 3: channel select, smaller netlist and wider channels
=========================================================

Run 3 took the RTL of commit 321e775, which picks each coefficient field inside
its macro's channel and has the smaller norm slice and lane, through global
routing. The outline was recomputed from the new netlist at 53% and 3:2
(core 2,308.8 x 1,538.5 um), and the three coefficient channels were widened
from 90 to 110 um, with the band above the column cut from 200 to 150 um.

Synthesis gave 37,127 cells (34,595 at floorplan without ties). After the
clock tree and repair at both corners::

  setup WNS 0.005 ns, TNS 0.000 ns (slow corner), hold WNS 0.049 ns (both corners)
  [INFO RSZ-0046] Found 1150 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1343 hold buffers.

Global routing finished without overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          218657         87244           39.90%             0 /  0 /  0
  Metal3          380716        141066           37.05%             0 /  0 /  0
  Metal4          538166         72982           13.56%             0 /  0 /  0
  Metal5          657009         64981            9.89%             0 /  0 /  0
  Total          1794548        366273           20.41%             0 /  0 /  0

With global-route parasitics the setup slack read -0.199 ns (TNS -11.4 ns) on
the lanes' product registers and hold +0.051 ns, which is the usual pessimism
of this stage on this kit, so detailed routing was started.

========================= ============== ==============
figure                    run 2          run 3
========================= ============== ==============
cells (synthesis)         61,884         37,127
core (um)                 2,462 x 1,641  2,309 x 1,538
setup after CTS repair    -0.217 ns      +0.005 ns
hold after CTS repair     1,502 left     +0.049 ns
GRT overflow              1,719          0
setup at GRT              not reached    -0.199 ns
========================= ============== ==============

Detailed routing ended with no violation and no antenna violation, and the
run went on to fill and GDS.

Sign-off
--------

``signoff run signoff/asd_top.toml`` was run on the routed database. Passed:
design, size, equiv, rtl, bench, coverage, mutants, gatesim, placement,
macros, grid, routing, antenna, power, ir, corners, sdc, constrained and
exceptions, lvs, drc (with the extra rules, 64 minutes), parasitics and goals.
IR drop read 0.20% on VDD and 0.16% on VSS, fed from the TopMetal1 pins, and
workload power 52.9 mW with the macros. The verdict was SIGNOFF FAIL. These
failed::

  FAIL  structure    fail unread_input: htrans[0]
  FAIL  crossings    233 crossings with no [[crossing]] entry
  FAIL  slack        setup/func/slow_1p08V_125C: -1.4499 ns, u_compare/bit_index[2] to
                     u_compare/difference[29]; 24 of 11425 endpoints miss, by 20.7 ns in all
                     hold/func/fast_1p32V_m40C: -0.12834 ns, u_coef_mem/g_capture[4].captured[7]
                     to u_coef_mem/channel_c_address[3] (SCD); 38 of 11380 endpoints miss
  FAIL  clocks       slew/func/typ_1p20V_25C: 359.8 ps (at most 150),
                     u_coef_mem/channel_c_address[7]/CLK; 22 of 5305 pins over

The structure and crossings items were configuration: HTRANS[0] is unread by
design in an AHB-Lite slave, and the crossings were listed from the
command's drafts (synchronizers, the two qualified FIFO and read-data paths,
and both resets). With those entries both pass on the same database
(``--only structure,crossings``). The record check failed as well, since
``runs/signoff.csv`` has no row yet.

The setup miss comes from one net. A minimum-size inverter in the compare unit
(``u_compare/_1288_``) drives 477 fF with a 3 ns slew, 2.1 ns of delay,
which the repair before routing did not meet once the net was routed. The
hold misses are all on scan-data pins between gated clock branches, and the
slew miss is one gated branch of the coefficient channel C address registers.
All three are for a post-route repair stage on the routed database.

Still open as well: the DUMP_SHIFT register drives every norm slice's
rounding shifter across the die (2.3 mm of wire).
