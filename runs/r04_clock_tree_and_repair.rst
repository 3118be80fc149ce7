Run 4: buf_8 tree without insertion delay, repairs after routing
================================================================

Run 4 took the RTL of commit 213a91b (each norm slice with its own DUMP_SHIFT
copy) through the whole flow with the changes of commit 16bcefc: a clock tree
of buf_8 built without insertion-delay balancing, a buffer for every clock load
farther than 200 um from its tree driver, a second repair round on the final
guides, and a repair stage on the routed database's own extraction.

Why the tree changed
--------------------

In run 3 the idle block spent 5.87 mW of its 6.75 mW in the clock tree. The
whole tree was buf_16, and 156 of them were delay buffers in front of the gates
and macros, which never stop. Trial trees on the run 3 placement, with idle
power from ``scripts/idle_power.sh`` on estimated parasitics:

=============================== ========== =============== ===================
tree                            idle       setup misses    delay buffers
                                           before repair
=============================== ========== =============== ===================
stock (run 3, routed)           21.1%      790 at GRT      156 buf_16
buf_8                           16.3%      437             154 buf_8
buf_8, -no_insertion_delay      10.6%      5               none
=============================== ========== =============== ===================

Results
-------

Global routing had no overflow, with -0.153 ns of setup and +0.051 ns of hold
on guide parasitics after the second repair round. The post-route repair read
-0.190 ns and -0.082 ns on its own extraction, then fixed 48 slew and one
capacitance miss and 26 hold endpoints with 47 changed cells, and the router
finished clean with no antenna violation.

``signoff run --only timing,layout`` on the routed database::

  PASS  routing, antenna, grid, macros, power (43.7 mW), ir (0.16%), placement, sdc, exceptions, constrained
  FAIL  slack       setup/func/slow_1p08V_125C: -0.73575 ns, u_coef_mem/field[1] to
                    u_coef_mem/coefficient[2]; 10 of 11506 endpoints miss
  FAIL  clocks      port_skew/func/slow_1p08V_125C/clk: 2.0183 ns (at most 0.5),
                    u_input/line_take at 1.715, mean 3.733; 114 of 117 port registers over
                    slew/func/typ_1p20V_25C: 272.48 ps, u_bcast/side_dump[0]; 3 of 5345 pins over
  FAIL  electrical  slew/func/slow_1p08V_125C: u_coef_mem/g_macro[0].u_sram/u_macro/A_DIN[53]
                    1.307 ns (at most 0.5952); 34 pins over

Hold passed at every corner for the first time (+0.013 ns fast), and the
setup, slew and capacitance misses of run 3 on the compare unit's detoured
nets are gone.

============================ ============== ==============
figure                       run 3          run 4
============================ ============== ==============
setup WNS (sign-off)         -1.450 ns      -0.736 ns
hold WNS (sign-off)          -0.128 ns      +0.013 ns
workload power with macros   52.9 mW        43.7 mW
clock power                  not read       9.57 mW
port skew, clk, slow         0.41 ns        2.02 ns
============================ ============== ==============

Diagnosis
---------

Without insertion-delay balancing the free-running registers and the local
gates hang about 1.9 ns ahead of the registers behind the root gates, whose
subtrees span the die. The port registers are almost all free-running or
behind local gates, so they sit 1.5 to 2 ns before the mean arrival that the
port budgets count from. The fix that followed keeps the cheap tree and adds
delay cells (dlygate4sd3, about 0.5 ns each at the slow corner) in front of the
early leaves only, in the post-CTS hook.

The remaining setup miss is the coefficient field select, whose select
registers drive several hundred um of wire. The SRAM data-in slew misses come
from the macros' own pin limit (0.595 ns at the slow corner) against the
shared write-data nets. The post-route repair now keeps 30% of slew and 20% of
capacitance in hand, and 0.3 ns of setup, since its extraction reads about 11%
below sign-off's maximum-RC corner.

Not run on this database: drc, lvs, the function and logic groups, and the
project's own scripts.
