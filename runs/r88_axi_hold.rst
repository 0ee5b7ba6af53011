r88 to r96: full sign-off of the plain channel's layout, and hold at the AXI read inputs
========================================================================================

The layout of r87 passed sign-off's ``slack``, ``electrical`` and ``clocks``, but flat timing missed hold at FF by
3.4 ps on 15 of the arbiter's registers behind ``m_axi_arready`` and ``m_axi_rvalid``. These runs rebuilt that layout
from the committed files, ran both levels' full sign-off on it, found the cause of the hold miss and closed it with a
scripted ECO on the routed top. Slacks are in ps.

r88: the r87 flow rebuilt, full sign-off
----------------------------------------

Both levels were rebuilt from commit ``15bba0a`` on a fresh machine. The top's flow reports came out as r87's (routed
setup +6.88, TNS 0), and so did flat timing and the clock targets, so the layout is reproducible. The slice's full
sign-off passed:

.. code-block:: text

   SIGNOFF PASS fpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=80.161 period_ns=0.943 setup_slack_ns=0.064569 hold_slack_ns=0.011561

The top's full run passed every check up to ``mutants`` (``slack`` +9.9 and +12.6, ``clocks``, ``electrical``,
``lvs``, ``routing``, ``gatesim``, ``bench``, ``coverage``, ``mutants`` with the three survivors of r81). Its ``power``
and ``ir`` checks ran before the slice's run had written its report, so the slices drew no power in them: the drop of
1.18% (VDD) and 1.10% (VSS) that they read covers the top's own 101.4 mW alone and does not stand for the block. The
static drop with each slice drawing its power comes from the clean-checkout run below.

Flat timing failed, with the flat-timing target now judging its own lines (it had only printed them):

.. code-block:: text

   setup slow func, all paths: wns 11.7 ps, tns 0.0 ps, 0 of 122151 endpoints failing
   hold fast func, all paths: wns -3.4 ps, tns -18.8 ps, 15 of 121662 endpoints failing
   make: *** [flow/clock_checks.mk:51: flat-timing] Error 1

The insertion sheet and the slice port budget table were regenerated from r88.

Cause of the hold window
------------------------

The port budgets count from the register nearest the mean clock arrival. With the slices as timing views, as sign-off
and the flow read the top, that register is one of the top's own (``u_frame1.idle[1]``, early arrival 338.9 ps at
FF). Read flat, the slices' 46,100 flops set the mean, and the register chosen inside a slice arrives at 326.6 ps. At
FF the slices' flops are 3 ps before the flat mean while every region of the top is 4 to 21 ps after it, since the
slices' trees are made of cells whose delay shrinks with the corner and the top's feeds carry long wires whose delay
does not. The arbiter's registers are clocked from the north feed, 45 ps after the top's reference at FF. So the
same paths met hold by 13.1 ps as sign-off reads them and missed it by 3.4 ps flat.

The flow's hold repair could not buy more, because it buffers at the registers: there ``fill_data`` also takes the read
data (``m_axi_rdata[154]`` to ``u_arb.fill_data[154]``: setup +26.7 at SS flat), while the branch from
``m_axi_rvalid`` through the enable had +55.9 at SS flat and the one from ``m_axi_arready`` to ``u_arb.grant_valid``
+53.1.

r89: a hold margin on every AXI input at every stage
----------------------------------------------------

The flow's constraints moved the minimum input delay of all AXI inputs 15 ps earlier, so that every repair stage
worked to it. The whole top moved with it: the flow's routed setup fell to -7.3 (``disp0_tdata[11]``), and sign-off's
``slack`` failed.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.013715 ns (at least 0), m_axi_bvalid to u_cam.u_axi_wr.response_error$_DFF_P_/D;
         126 of 26232 endpoints miss, by 0.3979 ns in all
   PASS  electrical   13 of 13 items passed

``clocks`` was stopped unfinished when the next layout replaced this one. Rejected.

r91: a last routed repair round with the margin on the two inputs
-----------------------------------------------------------------

The margin moved to ``m_axi_arready`` and ``m_axi_rvalid`` only, in one more round of the routed repair after the
usual one. The repair stopped where more hold would have cost its setup margin, since it again
buffered at the registers. Sign-off's ``slack``, ``electrical`` and ``clocks`` passed (setup +14.4, hold +13.6), but
flat hold stayed at -1.2 ps on 2 endpoints and flat setup fell to +7.0. Rejected.

r92 to r95: delay cells on the branches that have setup to spare
----------------------------------------------------------------

A scripted step after the routed repair (``flow/fpb_top/eco_hold.tcl``) takes each path from the two inputs whose hold,
as the top reads it, is under 30 ps, walks it back from the register and puts one ``HB1xp67`` on the last pin whose
setup at SS is 50 ps or more. Only the new cells move; they are placed, routed incrementally and extracted again.

.. list-table::
   :header-rows: 1

   * - run
     - choice of pin, target
     - delay cells
     - flat hold FF
     - flat setup SS
   * - r92
     - last pin with setup to spare, 30 ps
     - 212
     - +3.9
     - +11.5
   * - r93
     - first such pin, shared by the paths behind it, 36 ps
     - 244
     - -0.3
     - +11.5
   * - r94
     - last such pin, 40 ps
     - 271
     - +4.0
     - +8.8
   * - r95
     - as r92, rebuilt from the files committed
     - 212
     - +3.9
     - +11.5

A higher target does not reach the worst register left (``u_arb.fill_data[161]``, +14.8 as the top reads it and +3.9
flat: its reference lies 10.8 ps apart in the two readings), and costs setup elsewhere, so r92's settings were kept.
r95 reproduced r92 from the committed files. Its flat timing passes at every corner and mode (setup at SS +11.5, hold
at FF +3.9, no group failing), and the clock targets pass with the delay cells counted as hold buffers (4.09% of the
cell area). Sign-off on r95 (``--only``, own folder):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.943 setup_slack_ns=0.00985 hold_slack_ns=0.015722

The aim of 10 ps of flat hold is not reached on these two inputs: +3.9 is what the window between their budgets and
the north feed's clock leaves with the read data's setup kept. Closing it further needs the north region's clock feed
to scale with the corner as the slices' trees do (shorter repeater spacing up the channel), which changes the tree's
balance at every corner and was not tried.

r90 and r96: make signoff from a clean checkout
-----------------------------------------------

r90 ran ``make signoff`` from a clean checkout of ``43c150c`` (the r87 flow with the regenerated insertion sheet). The
slice's layout, full sign-off (``SIGNOFF PASS fpb_slice: 28 passed``; ``lock`` does not apply outside the project's
own folder), its scan shift simulation, the top's layout, the floorplan checks and the supply points passed, and the
top's sign-off had passed 15 checks when the run was stopped, to give the machine to the same run on the hold ECO's
commit. That layout is r88's, whose flat timing fails as above.

r96 ran ``make signoff`` from a clean checkout of ``a29818a`` with ``SIGNOFF_JOBS=8``, and every step passed in about
three hours. The top's layout came out identical to r95's (the same final DEF and netlist, by sha256). The top's
sign-off took 8,499 s, most of it in ``drc``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1045 s
   PASS  power        4 of 4 items passed, 1684 s
           note: each fpb_slice counts with the 80.16 mW of its own run
   PASS  clocks       16 of 16 items passed, 1869 s
   PASS  lvs          7 of 7 items passed, 2349 s
   PASS  ir           2 of 2 items passed, 3121 s
   PASS  routing      6 of 6 items passed, 5108 s
   PASS  drc          3 of 3 items passed, 8499 s
           note: the deck ran on 682 of the die's 3408 windows; --seed draws others
   SIGNOFF PASS fpb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and ``make signoff``'s summary:

.. code-block:: text

   slice_layout pass, slice_signoff pass, slice_scan pass, top_layout pass, top_floorplan pass, top_power pass,
   top_signoff pass, top_scan pass, flat_timing pass, clock_targets pass, insertion_sheet pass, xcheck pass
   SIGNOFF PASS fpb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The static drop with each slice drawing its own power is 1.98% on ``VDD`` and 1.96% on ``VSS``, as in r74 before the
channel held cells. Flat timing gives +11.5 ps of setup at SS and +3.9 ps of hold at FF, and the clock targets pass
as on r95. ``lock`` does not apply outside the project's own folder, and passes in it (r88).

``make handoff HANDOFF_RUN=r95`` built the hand-off views of both levels from r95's layout (the same as r96's) and
read each LEF and Liberty back beside its netlist (``build/handoff/fpb_top/manifest.txt: 9 files, run r95``).

Not run: ``drc`` with two further seeds, since each takes about as long as the top's whole sign-off, and the release
run.
