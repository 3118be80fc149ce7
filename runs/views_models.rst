Timing models of runs r09 and r10 against flat timing
=====================================================

The hand-off timing models of ``asd_top`` are written by ``make views`` from
the routed database, one corner a session (``flow/views.tcl``). Each corner
now has a late model (``asd_top_<corner>.lib``) and an early one
(``asd_top_<corner>_early.lib``), which a top loads with ``read_liberty -max``
and ``-min``. ``scripts/model_check.tcl`` compares them with flat timing of
the block under the same top. Both sides get ``sg13g2_buf_4`` on every input,
the specification's loads on the outputs (20 fF on ``m_axis``, 15 fF on AHB,
10 fF on ``s_axis_tready``) and the 5% OCV of the sign-off, and the flat side
reads the block's netlist with the SPEF of the corner. A figure fails where
the model asks less of the top than flat timing does by more than 5 ps.

Cause
-----

The previous generator's fast models failed the check on both revisions::

    MODEL CHECK FAIL: 24 figures optimistic by more than 5.0 ps or missing (.../asd_top-base/asd_top_fast.lib)

Setup into every input read 34 to 63 ps better than flat timing, and the
shortest clock to output was 30 to 36 ps too long. We first suspected the
input pin capacitance, but the model's value is the whole port net. At
``s_axis_tdata[0]`` the model has 3.7 fF, which is the 2.39 fF of wire in the
fast SPEF (scaled by 0.88) plus the 1.60 fF of the ``sg13g2_dlygate4sd3_1``
pin. At ``s_axis_tlast`` the model has 33.6 fF against 32.6 to 34.3 fF in flat
timing, and the top's driver is only 2 ps faster with the model. Reading both
setup paths of ``s_axis_tlast`` on r09 then showed three other causes.

The check's flat side read the standard-cell Liberty of the PDK's
``libs.ref``, which is revision 0.1.4. The flow, sign-off and the models use
the platform's copy in the flow, revision 0.1.3, with other pin capacitances.
With the 0.1.4 cells the data from ``s_axis_tlast`` reached its register
32 ps later (0.984 ns against 0.952 ns), and flat setup at ``s_axis_tlast``
was -0.512 ns instead of -0.556 ns.

The models were characterized with an ideal source on every input, at the
slew of ``sg13g2_buf_4``. OpenSTA times a driving cell on the extracted net
as one driver delay and no wire delay (73 ps on the 0.117 pF ``clk`` net).
In the model, the same net got 26 ps of wire delay from the ideal source and
a slower slew at ``clkbuf_0_clk`` (135 ps against 107 ps), and at the top
``sg13g2_buf_4`` on the lumped pin took another 57.6 ps. The clock reached
the first delay cell of the tree 18 ps later than in flat timing, which made
setup optimistic, hold pessimistic and every clock to output too long.

``write_timing_model`` builds each clock-to-output table from the output
driver's own Liberty table around the block's own load, without the wire to
the pin. ``m_axis_tvalid`` is driven by ``place18698`` (``sg13g2_buf_4``)
through a wire of 127 ps, and 20 fF at the top cost 18 ps in flat timing but
9 ps in the model. Once the first two causes were fixed, its longest clock to
output came out 10 ps short.

Fix
---

Both sides of the check now read the platform's standard cells, and the top
loads the late model with ``-max`` and the early one with ``-min``. The
generator works in three sessions a corner:

- ``parasitics`` extracts and writes the scaled SPEF, as before.
- ``model`` writes the model with ``sg13g2_buf_4`` on every input, clocks
  included, so that every arc holds the driver as flat timing sees it. It
  times each setup and hold requirement with and without the derates, per
  edge. It also times the shortest and the longest arrival and slew at every
  output for seven extra loads from 0 to 0.5 pF, reading the SPEF again after
  each load, because OpenSTA does not time a load that is set after timing
  until the parasitics are read again.
- ``drivers`` reads the database without parasitics, puts the model's pin
  capacitance on each input net and times the driver on it, with and without
  the derates. That is the delay that the top computes for the model's pin.

Setup values then get the early clock driver delay added and the late data
driver delay taken off, and hold values the reverse. Delay arcs lose the
nominal clock driver delay, because the top adds its own and derates both.
The clock-to-output tables are indexed from the pin's own capacitance up to
0.5 pF more, with the longest paths in the late model and the shortest in
the early one. ``write_timing_model`` could not give the early tables. It
fixes its analysis at max for the clock-to-output arcs, so a session set up
for min would have written the same arcs. For r09 and r10 the early tables
equal the late ones to 1.5 ps (r10, slow) or better, because the shortest and
the longest nominal path to each output are nearly always the same path. The
difference between them at the top comes from the derates.

Results
-------

Figures in ns, from the check after the fix. Setup and hold are the
requirements at the top's port against the clock edge at the top's clock
port, and clock to output is the arrival at the top's output. A negative
difference is optimistic for setup and hold, a positive one for ``co_min``.
The old models are the committed ones before this change, under the same
check.

=================== ====== ====== ====== ========= ========= ========== ===
port                arc    corner flat   old model new model new - flat run
=================== ====== ====== ====== ========= ========= ========== ===
``s_axis_tdata[0]`` setup  fast   -1.160 -1.178    -1.160    0.000      r09
``s_axis_tlast``    setup  fast   -0.556 -0.572    -0.556    0.000      r09
``s_axis_tlast``    hold   fast   1.315  1.333     1.315     0.000      r09
``hwdata[0]``       setup  fast   -0.073 -0.096    -0.073    0.000      r09
``m_axis_tdata[0]`` co_min fast   2.003  2.017     2.003     0.000      r09
``m_axis_tvalid``   co_max fast   2.281  2.291     2.281     0.000      r09
``hrdata[0]``       co_min fast   0.826  0.849     0.826     0.000      r09
``s_axis_tdata[0]`` setup  slow   -2.730 -2.759    -2.730    0.000      r09
``hwdata[0]``       setup  slow   -0.045 -0.107    -0.045    0.000      r09
``hrdata[0]``       co_min slow   1.981  2.043     1.981     0.000      r09
``s_axis_tlast``    setup  fast   -0.528 -0.544    -0.528    0.000      r10
``m_axis_tdata[0]`` co_min fast   2.005  2.019     2.005     0.000      r10
``s_axis_tlast``    setup  slow   -1.043 -1.075    -1.043    0.000      r10
=================== ====== ====== ====== ========= ========= ========== ===

Under the fixed check, the old models failed 23 figures at fast and at slow
in both revisions. Setup was 13 to 24 ps optimistic at fast and 21 to 63 ps
at slow, and the shortest clock to output was 8 to 23 ps and 21 to 62 ps too
long. The new models differ from flat timing by at most 0.07 ps in any of the
46 figures, at all three corners and in both revisions::

    MODEL CHECK PASS: 46 figures, none optimistic by more than 5.0 ps (fast: .../asd_top-base/asd_top_fast.lib .../asd_top-base/asd_top_fast_early.lib)
    MODEL CHECK PASS: 46 figures, none optimistic by more than 5.0 ps (slow: .../asd_top-base/asd_top_slow.lib .../asd_top-base/asd_top_slow_early.lib)
    MODEL CHECK PASS: 46 figures, none optimistic by more than 5.0 ps (typ: .../asd_top-base/asd_top_typ.lib .../asd_top-base/asd_top_typ_early.lib)
    MODEL CHECK PASS: 46 figures, none optimistic by more than 5.0 ps (fast: .../asd_top-eco/asd_top_fast.lib .../asd_top-eco/asd_top_fast_early.lib)
    MODEL CHECK PASS: 46 figures, none optimistic by more than 5.0 ps (slow: .../asd_top-eco/asd_top_slow.lib .../asd_top-eco/asd_top_slow_early.lib)
    MODEL CHECK PASS: 46 figures, none optimistic by more than 5.0 ps (typ: .../asd_top-eco/asd_top_typ.lib .../asd_top-eco/asd_top_typ_early.lib)

Fault cases
-----------

The check must fail on a model with the driving cell folded in. Every
``make views`` leaves one, the intermediate model before the driver delays
and the derates are applied, and the check rejects it::

    tclsh scripts/model_check.tcl build/views/asd_top-base fast \
      build/views/asd_top-base/asd_top_fast.lib.raw build/views/asd_top-base/asd_top_fast.lib.raw

    s_axis_tlast       setup      -0.726    -0.556    -0.170 optimistic
    m_axis_tdata[0]    co_min      2.057     2.003    +0.054 optimistic
    MODEL CHECK FAIL: 28 figures optimistic by more than 5.0 ps or missing (fast: .../asd_top_fast.lib.raw .../asd_top_fast.lib.raw)

The fast model that ``flow/views.tcl`` of commit 0aeb067 wrote from r09, with
``func.sdc`` as it stands, fails in the same way (not kept in the
repository)::

    s_axis_tlast       setup      -0.720    -0.556    -0.164 optimistic
    m_axis_tdata[0]    co_min      2.127     2.003    +0.124 optimistic
    MODEL CHECK FAIL: 26 figures optimistic by more than 5.0 ps or missing (fast: .../asd_top_fast.lib .../asd_top_fast.lib)

What the check does not cover
-----------------------------

The models are exact for the specification's driver and the check's loads,
since the generator times the same set-up. We also ran a copy of the check
with other drivers on the top's inputs, on r09 at fast. With ``sg13g2_buf_1`` the model failed 24 figures, the worst being
the longest clock to output, 48 ps short at ``m_axis_tdata[0]``. With
``sg13g2_buf_16`` it failed 20, the worst being hold at ``hwrite``, 12 ps
optimistic. A Liberty pin is one lumped load, and a weaker or stronger
driver on the 0.117 pF ``clk`` net and the long input nets sees the extracted
net differently. Loads other than the specification's are covered by the
tables but were not compared. A top that drives the block with anything but
``sg13g2_buf_4`` must time the block flat.

Release 1.0 (runs r11 and r12)
------------------------------

The check was run again on the views that ``make signoff`` wrote at commit
05706de from the release databases, at each corner of both revisions. All
six runs pass, and every one of the 46 figures equals flat timing to the
picosecond that the check prints (``runs/release_1.0_checks.txt``)::

    MODEL CHECK PASS: 46 figures, none optimistic by more than 5.0 ps (slow: build/views/asd_top-base/asd_top_slow.lib build/views/asd_top-base/asd_top_slow_early.lib)
    MODEL CHECK PASS: 46 figures, none optimistic by more than 5.0 ps (fast: build/views/asd_top-eco/asd_top_fast.lib build/views/asd_top-eco/asd_top_fast_early.lib)

The runs with other drivers were not repeated on r11 and r12.
