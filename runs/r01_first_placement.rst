Run 1: first placement of the full design
=========================================

The complete RTL (commit 394a1dc, LANES = 8) went through synthesis,
floorplan, scan replacement, power grid, placement and scan stitching for the
first time. Synthesis used the hierarchical flow with ABC's area script and
ABC's buffers removed, so that cells can be counted by unit.

::

  Functional mode, slow corner, placement parasitics
  WNS 0.486 ns, TNS 0.000 ns
     slack levels  wire_um  startpoint                          endpoint
     0.486     32     2629  u_regs/dump_shift[2]$_DFFE_PN0P_/Q  g_lane[7].u_norm/dump_value[15]$_DFF_P_/D

  total 56861 cells, 5780 flops, 7438 ties, 905856 um2
  macro area 1238804 um2, core area 4039616 um2, utilization 53.1%

Timing after placement met with margin, but the design was 56,861 cells
against the planned 32,000. Each lane came to about 2,300 cells and each norm
slice to about 4,000, because the kit has no full-adder cell and the norm
slice squared one dump a cycle. The worst path already ran from the shared
DUMP_SHIFT register across the die into every norm slice.

What followed: the norm slice was rebuilt with a queue and a multi-cycle
squarer, and the lane's multiply written as Booth rows in carry-save form,
which took the netlist to about 37,000 cells with the same results (run 3).
