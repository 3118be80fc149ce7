Runs
====

Each row is one flow run of ``asd_top`` that decided something. Setup and
hold are the worst slacks at the stage reached: slow corner for setup, both
corners for hold, with the parasitics of that stage. Area is the
standard-cell area of the netlist at floorplan, scan flip-flops in.

==== ======= ============== ========== ========== ========== ========== ======== ========== ======================================
run  RTL     stage reached  setup WNS  setup TNS  hold WNS   overflow   DRC      cell area  decided
                            (ns)       (ns)       (ns)                           (um2)
==== ======= ============== ========== ========== ========== ========== ======== ========== ======================================
r01  394a1dc placement      +0.486     0          not run    not run    not run  905,856    floorplan and flow; 56,861 cells
r02  c888725 global route,  -0.217     -2.2       1,502      1,719      not run  905,856    coefficient channels overflow
             stopped        after CTS             endpoints
r03  321e775 GDS and        -1.450     -20.7      -0.128     0          0 at     676,203    channel select and 110 um channels
             sign-off                             (fast)                router              route; one net misses setup
r04  213a91b GDS,           -0.736     -2.8       +0.013     0          0 at     680,247    buf_8 tree without insertion delay:
             timing and                                                  router              idle power down, port skew 2.0 ns
             layout checks
r05  213a91b GDS,           -2.058     -24.9      +0.012     0          0 at     680,247    delay cells on early leaves: port
             timing and                                                  router              skew 19 of 117; idle 12.9%; repair
             layout checks                                                                   after routing timed blind
r06  213a91b GDS and        -1.251     -15.6      met        0          not run  680,247    second post-route round and port
             sign-off                                                                        clock delays; the sign-off run
                                                                                             ended before its DRC finished
r07  213a91b GDS and        +0.142     0          +0.028     0          0        680,247    repair on sign-off's parasitics,
             sign-off                                                                        far loads by tile: base SIGNOFF PASS;
                                                                                             ECO setup -0.208 ns
r08  213a91b ECO on r07,    +0.129     0          +0.031     0          0        680,247    ECO: late take through three gates,
             sign-off                                                                        NOR4s at their drivers, nets that
                                                                                             gained pins timed by placement:
                                                                                             ECO SIGNOFF PASS, 37 added, 6 moved
r09  213a91b GDS and        +0.296     0          +0.027     0          0        680,247    base rebuilt, power at slow, third
             sign-off                                                                        repair round: one net still 1.232 ns
                                                                                             slew (listed), the rest passes
r10  213a91b ECO on r09,    +0.138     0          +0.031     0          0        680,247    ECO on the rebuilt base: ECO
             sign-off                                                                        SIGNOFF PASS, 38 added, 4 moved
r11  213a91b GDS and        +0.306     0          +0.031     0          0        680,247    release 1.0 base from an empty
             release                                                                         folder; slew buffer beside a weak
             sign-off                                                                        driver closes r09's slew miss
r12  213a91b ECO on r11,    +0.025     0          +0.032     0          0        680,247    release 1.0 ECO: 34 added,
             release                                                                         4 moved; setup kept 0.025 ns
             sign-off                                                                        inside the change
r13  213a91b GDS and        +0.302     0          +0.024     0          0        680,247    release 1.0.1 base: flow repeats
             sign-off                                                                        exactly (two builds identical stage
             (record)                                                                        by stage), reset exceptions end at
                                                                                             register pins: 360 excepted
r14  213a91b ECO on r13,    +0.302     0          +0.028     0          0        680,247    release 1.0.1 ECO: start_result
             sign-off                                                                        formed beside the unit, +2.516 ns
             (record)                                                                        through the change; 37 added, 1 moved
r15  213a91b GDS and        +0.318     0          +0.031     0          0        680,247    release 1.1 tree (buf_4, 400 um,
             sign-off                                                                        delay cells behind gates): clock
             (record)                                                                        4.89 mW, idle 9.85%, 33.58 mW;
                                                                                             sign-off failed fanout at 7 roots
r16  213a91b ECO on r15,    +0.121     0          +0.032     0          0        680,247    ECO rounds at 0.1 ns margin fall
             sign-off                                                                        short of +0.25 ns; 0.3 ns gives
             (record)                                                                        +0.256 ns on the same base
r17  213a91b GDS, partial   +0.337     0          +0.031     0          0        680,247    fanout split and ECO margin 0.3:
             sign-off                                                                        electrical passes; one clock pin
                                                                                             155 ps at typical (far-load wire)
r18  213a91b ECO on r17,    +0.153     0          +0.031     0          0        680,247    ECO rounds at 0.3 ns still short:
             partial                                                                         lane counter to lane 7's result
             sign-off                                                                        gate across the die
r19  ff7cf96 GDS, hold      +0.412     0          +0.030     0          0 at     679,886    core reset mend on release 1.0.1's
             closure,                                                    router              flow; first record failed hold
             sign-off                                                                        (-0.023 ns) and a scan head's clock
             (record)                                                                        (0.523 ns): hold closure stage
r20  ff7cf96 ECO on r19,    +0.412     0          +0.030     0          0 at     679,886    ECO script again on the mended base:
             hold closure,                                               router              28 added, 8 removed; +2.481 ns
             sign-off                                                                        through the change
             (record)
r21  ff7cf96 GDS, hold      +0.428     0          +0.034     0          0 at     679,883    diode beside every SRAM input and
             closure,                                                    router              every cell input on an SRAM output
             sign-off                                                                        (3,414); strict antenna check of
             (record)                                                                        the GDS: 0 gates over the limit
r22  ff7cf96 ECO on r21,    +0.428     0          +0.031     0          0 at     679,883    ECO script unchanged on the diode
             hold closure,                                               router              base: 45 added, 11 removed against
             sign-off                                                                        the closed base; strict antenna
             (record)                                                                        check: 0 gates over the limit
==== ======= ============== ========== ========== ========== ========== ======== ========== ======================================

Records: ``r01_first_placement.rst``, ``r02_first_route_attempt.rst``,
``r03_channels.rst``, ``r04_clock_tree_and_repair.rst``,
``r05_leaf_delay.rst`` (runs 5 and 6), ``r07_repair_parasitics.rst``,
``r08_eco.rst`` (with worst paths in ``r08_eco_paths.txt`` and the routed
ECO layout in ``route_r08_eco.png``), ``r09_r10_slow_corner.rst`` (with
``r09_r10_signoff.txt``, ``r09_r10_checks.txt`` and ``route_r09.png``),
``release_1.0.rst`` for runs r11 and r12 (with ``release_1.0_signoff.txt``,
``release_1.0_checks.txt`` and ``route_r11.png``), ``release_1.0.1.rst`` for
runs r13 and r14 (with ``release_1.0.1_signoff.txt``,
``release_1.0.1_checks.txt``, ``compare_r13a_r13b.txt``,
``compare_r09_r11.txt`` and ``route_r13.png``), ``r15_clock_tree.rst``
for the clock-tree trials of release 1.1 (with the trees' pictures and
excerpts ``clock_tree_r13_cts``, ``clock_tree_r15_cts``,
``clock_tree_r13_routed.txt`` and ``clock_tree_r15_routed.txt``),
``release_1.1.rst`` for runs r15 and r16 (with ``release_1.1_signoff.txt``,
``release_1.1_checks.txt`` and ``route_r15.png``) and the partial sign-off
of r17 (``r17_partial.txt``), ``release_1.0.2.rst`` for runs r19 and r20
(with ``release_1.0.2_signoff.txt``, ``release_1.0.2_checks.txt`` and
``route_r19.png``, the closed base), ``release_1.0.3.rst`` for runs r21
and r22 (with ``release_1.0.3_signoff.txt``, ``release_1.0.3_checks.txt``
and ``route_r21.png``, the closed base),
``release_1.0.1_typ_power.txt`` for the typical corner of r13 and r14,
``views_models.rst`` for
the timing models and ``views_manifest.rst`` for the view files of r11 and
r12. Row r08 gives the ECO revision's figures; its base is r07's.
