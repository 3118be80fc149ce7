Runs 5 and 6: delay cells on early leaves, a second post-route round
===================================================================

Run 5 took run 4's placement (same RTL, 213a91b) from the clock tree on, with
delay cells ahead of every early leaf or sink (commit e8b7172). Run 6 is run
5's routed database with a second round of the post-route repair, which also
puts delay cells on the clock pins of early port registers.

Run 5
-----

The tree hook measured a mean register arrival of 3.90 ns (clk) and 1.66 ns
(hclk) at the slow corner after placement and put 1,133 delay cells ahead of
early leaves and sinks. Repair after the tree needed 875 hold buffers (1,345 in
run 4). Global routing had no overflow, at -0.204 ns of setup and +0.051 ns of
hold on guide parasitics.

``signoff run --only timing,layout``::

  PASS  routing, antenna, grid, macros, power (44.4 mW), ir (0.16%), placement, sdc, exceptions, constrained
  FAIL  slack       setup/func/slow_1p08V_125C: -2.0577 ns, u_coef_mem/field[1] to
                    u_coef_mem/coefficient[1]; 62 of 11506 endpoints miss
  FAIL  clocks      port_skew/func/slow_1p08V_125C/clk: 1.7999 ns, u_input/line_take at 2.278,
                    mean 4.078; 19 of 117 port registers over
  FAIL  electrical  slew/func/slow_1p08V_125C: 54 pins over, worst 2.312 ns
                    at u_coef_mem/place18289/A

``scripts/idle_power.sh`` on run 5's routed database::

  idle_power PASS: idle 3.076 mW is 12.9% of busy 23.805 mW, target at most 15%

============================ ========== ========== ==========
figure                       run 3      run 4      run 5
============================ ========== ========== ==========
setup WNS (sign-off)         -1.450 ns  -0.736 ns  -2.058 ns
hold WNS (sign-off)          -0.128 ns  +0.013 ns  +0.012 ns
port registers over, slow    0 of 118   114 of 117 19 of 117
idle power                   21.1%      not run    12.9%
workload power, macros in    52.9 mW    43.7 mW    44.4 mW
============================ ========== ========== ==========

Diagnosis
---------

The post-route repair's log shows why setup got worse. Once the resizer has
changed one net it times every changed net by wire-load models (EST-0027), so
``repair_timing`` read +0.307 ns after eight resizes where the extraction had
read -0.302 ns, and the nets that ``repair_design`` had buffered were routed
afterwards with no view of their length. Estimating before reading the SPEF
stops ``insert_buffer`` instead (EST-0104). The stage therefore runs twice in
the flow, the second round on a new extraction of the first one's routing.

The port registers still early in run 5 (``line_take``, ``at_boundary``,
``s_axis_tready``, ``half_busy``, ``framing_error``) share leaves with the
input stage's local gates, whose subtrees arrive later, so the leaf as a whole
looked on time. The second round gives each clk port register more than
0.3 ns before the mean its own delay cells.

Run 6
-----

Run 6's figures are in ``runs/README.rst``. It is not a
clean rebuild: its first post-route round is run 5's, made before the port
register step existed, and a clean ``make final`` runs that step in both
rounds.
