Timing models of runs r09 and r10 against flat timing
=====================================================

The hand-off timing models of ``asd_top`` are written by ``write_timing_model``
from the routed database, one corner a session. Until now they were written
with the functional SDC as it stands, so the SDC's ``sg13g2_buf_4`` on every
input, ``clk`` and ``hclk`` included, was counted into every arc, and the top
then counted its own driver once more. We compared the fast models with flat
timing of the block under the same top, using ``scripts/model_check.tcl``.
Both sides get ``sg13g2_buf_4`` on every input, the specification's loads on
the outputs (20 fF on ``m_axis``, 15 fF on AHB, 10 fF on ``s_axis_tready``)
and the 5% OCV of the sign-off, and the flat side reads the block's netlist
with its fast SPEF. A figure fails where the model asks less of the top than
flat timing does by more than 5 ps.

Cause
-----

The old generator on the r09 database gave these lines::

    s_axis_tlast       hold        1.261     1.333    -0.072 optimistic
    m_axis_tdata[0]    co_min      2.127     1.983    +0.144 optimistic
    MODEL CHECK FAIL: 28 figures optimistic by more than 5.0 ps or missing

Two things were wrong. The driving cell on the clock ports put a buffer's
delay (77 ps into the 0.12 pF of the ``clk`` net) inside the model, ahead of
the top's own driver, so every clock-to-output arc was 0.11 to 0.15 ns long
and setup into the inputs read 0.13 to 0.21 ns better than flat timing. Also, ``write_timing_model`` leaves the SDC's derates
out, and at the top the derates reach only the model's delay arcs, never its
setup and hold values. Hold at ``s_axis_tlast`` thus read 72 ps better than
flat timing, where run 7 signed off with a hold slack of +0.028 ns.

Fix
---

``flow/views.tcl`` now writes the model from a copy of ``func.sdc`` without
``set_driving_cell`` and ``set_load``. Each input gets the slew that
``sg13g2_buf_4`` gives it on the extracted port net instead, measured in the
parasitics session of the same corner, because a driving cell cannot be taken
off a port again. Each setup and hold value then gets the change that the
derates make in the block's own requirement at that port, timed in the model's
session with and without them.

Results
-------

Figures in ns at the fast corner. Setup and hold are the requirements at the
top's port against the clock edge at the top's clock port, and clock to
output is the arrival at the top's output. A negative difference is
optimistic for setup and hold, a positive one for ``co_min``.

=================== ====== ====== ========= ========= ========== ===
port                arc    flat   old model new model new - flat run
=================== ====== ====== ========= ========= ========== ===
``s_axis_tdata[0]`` setup  -1.141 -1.354    -1.178    -0.037     r09
``s_axis_tdata[0]`` hold   1.414  1.397     1.416     +0.002     r09
``s_axis_tlast``    hold   1.333  1.261     1.333     +0.000     r09
``m_axis_tdata[0]`` co_max 2.260  2.383     2.257     -0.003     r09
``m_axis_tdata[0]`` co_min 1.983  2.127     2.017     +0.034     r09
``hwdata[0]``       setup  -0.060 -0.223    -0.096    -0.036     r09
``hwdata[0]``       hold   0.231  0.284     0.244     +0.013     r09
``hrdata[0]``       co_max 0.934  1.063     0.950     +0.015     r09
``hrdata[0]``       co_min 0.816  0.950     0.849     +0.033     r09
``s_axis_tlast``    hold   1.310            1.308     -0.001     r10
``m_axis_tdata[0]`` co_min 1.985            2.019     +0.034     r10
=================== ====== ====== ========= ========= ========== ===

Over the 23 ports of the check, hold of the new models is never optimistic by
more than 1 ps in either revision, and the longest clock to output is at most
3 ps short, except at ``m_axis_tvalid`` (12 ps).

What still fails
----------------

The check still fails on both revisions' fast models::

    MODEL CHECK FAIL: 24 figures optimistic by more than 5.0 ps or missing (.../asd_top-base/asd_top_fast.lib)
    MODEL CHECK FAIL: 24 figures optimistic by more than 5.0 ps or missing (.../asd_top-eco/asd_top_fast.lib)

Setup into every input reads 34 to 63 ps better than flat timing, and the
shortest clock to output is 30 to 36 ps too long, which is optimistic for hold
at the receivers of ``m_axis`` and the AHB read data. The second part follows
from the model's single clock-to-output arc, which carries the longest path
and serves min analysis too. We tried a second arc with the shortest values on
r09's routed database before its repair, and the top read it as a copy of the
first, so it was dropped. The setup part lies between the early clock that
flat timing gets through the top's driver and the one that the model was
characterized with. In the same trial, replacing each setup value with the
block's own requirement timed in the model's session gave the same figures to
1 ps, so the shift does not come from the model's values. We have not found
where it comes from.

Until then, hold at the receivers of the block's outputs and setup into its
inputs must be timed flat at the top, or with 40 ps and 65 ps of margin. Only
the fast models were compared. The slow and typical models are written the
same way, unchecked.
