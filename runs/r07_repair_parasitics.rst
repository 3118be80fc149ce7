Run 7: post-route repair on sign-off's parasitics, far clock loads by tile
=========================================================================

Run 7 is a clean rebuild of the frozen RTL (213a91b) from synthesis, with the
flow of commit 0fd8681. Up to global routing, the rebuild with run 6's tree
hook gave run 5's figures (1,133 leaf-step calls, mean clk arrival 3.904 ns at
the tree, global route at -0.204 ns and +0.051 ns). Two intermediate builds were
timed with ``signoff run --only slack,electrical,clocks`` before the final
one; the logs they were read from are listed with each finding.

Findings
--------

1. **Delay-cell chains stopped after their first cell.** ``insert_buffer``
   ignores ``-buffer_name`` for a single load pin, so the step that looked up
   ``portdly_N/A`` or ``clkdly_N/A`` to chain the next cell found nothing, and
   every further cell of a chain failed with RSZ-3015 (610 times in the tree
   hook's log, ``4_1_cts.log``). The tree hook therefore put one cell ahead of
   a leaf in each of its two passes, not the 1,133 cells that runs 5 and 6
   reported; their tree is the one that was measured (idle power 13.0% in
   run 6). The hook now says so and counts the cells it inserts (519 in the
   final tree). The post-route port-register step finds each new cell as the
   driver of the clock pin's net and chains in full. Run 6's worst port
   register, ``u_input/at_boundary``, was 1.22 ns early, which takes three
   cells.
2. **One far-load buffer between two clusters.** The tree hook grouped a
   net's far loads by x only, so ``clkbuf_far_57`` sat between loads 1.2 mm
   apart and left 600 um of wire on each side: 291 ps of clock slew at the
   typical corner on ``u_bcast/side_dump[0]`` (limit 150 ps). Far loads are
   now grouped by 150 um tiles first (132 far buffers instead of 76).
3. **Estimates from global routes stop the second round.** With
   ``estimate_parasitics -global_routing`` under the extraction, the first
   round repaired on real estimates, but the second stopped in
   ``repair_design`` with RSZ-0074 (a route to three of a net's four pins, on
   a net with an antenna diode beside a flip-flop), also after a fresh global
   route. Placement estimates under the extraction serve both rounds.
4. **Nominal extraction.** Sign-off extracts with the same rules and via
   resistances and scales capacitance by 1.12 at the slow corner and 0.88 at
   the fast one (``C_UNIT`` of its SPEF files). The repair now reads its
   extraction so scaled.
5. **Port references picked without parasitics.** ``at_mean_arrival`` picks
   each port's reference register when the SDC is read. Read before the SPEF,
   the first build's worst port path read +0.026 ns in the flow where
   sign-off read -0.295 ns; read again after the SPEF, the same session read
   -0.291 ns and +0.021 ns for hold (sign-off +0.021 ns). The repair now reads
   the SDC again once the parasitics are in.
6. **Macro outputs.** ``repair_design`` left the mean SRAM's ``A_DOUT[9]``
   (62.5 fF in the flow, 69.8 fF at sign-off, limit 64 fF) alone in runs 6 and
   7: its own estimate of the net stayed under the limit. The repair now puts
   a buffer at every macro output pin whose net carries more than 45 fF.

Intermediate builds
-------------------

========================== ===================== =====================
figure (sign-off, slow)    build A               build B
========================== ===================== =====================
tree                       run 6's hook          far loads by tile
first round's estimates    global routes         global routes
second round's estimates   placement             placement
setup WNS                  -0.295 ns, 1 endpoint -0.274 ns, 33 endpoints
worst setup path           s_axis_tvalid to      m_axis_tready to
                           u_input pipe gate     u_output.tail[1]
hold WNS                   +0.021 ns             +0.020 ns
capacitance                2 pins (A_DOUT[9]     1 pin (coefficient
                           69.8 fF, [10])        A_DOUT[2] 65.0 fF)
port skew (clk)            0.657 ns, 1 of 117    0.569 ns, 1 of 117
                           (host_fields[40])     (host_fields[40])
clock slew (typical)       287 ps, 2 pins        met
========================== ===================== =====================

Both builds' misses are port paths, a register that reaches ``hrdata``, and
macro outputs: findings 5, 6 and the port step's port list (now every
functional port, not only the pixel and result streams) came from them.
Build B's worst path starts with a hold delay cell at the ``m_axis_tready``
input that the second round added while it read the path as met.

Final build
-----------

With commit 41e73ed's repair, the first round started at -1.114 ns setup and
-0.034 ns hold (scaled extraction, SDC read again), added 16 buffers on macro
outputs, 55 on loads over their slew limits, 132 delay cells on early port
registers and 98 hold buffers; the second round started at -0.143 ns and
-0.070 ns and changed 35 cells. Both rounds routed to 0 violations and 0
antenna violations.

Sign-off of the base (``signoff run signoff/asd_top.toml -j 7 --record``):
SIGNOFF PASS, 29 checks passed; setup +0.142 ns, hold +0.028 ns (fast
corner), clock slew 106 ps, IR drop 0.14%, DRC 0, workload power 44.9 mW.

ECO on this base (``make eco``, ``-D variant=eco``): SIGNOFF FAIL on slack
only, setup -0.208 ns on 2 endpoints (``u_compare/lane[1]`` to ``lane[2]``),
hold +0.030 ns; 52 cells added, 4 moved; DRC 0, LVS, frozen and every other
check passed. Its second round started at -4.267 ns (5.35 ns of slew on
compare-unit result nets that the change taps) and read +0.140 ns after
repair.

