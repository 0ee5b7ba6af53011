r41: first full sign-off run of the top
=======================================

``signoff run signoff/fpb_top.toml --record -j 4`` ran on the layout of r40 (commit ``2f2a27f``), with the
configuration of that commit. The crossings, equiv and rtl checks were then run again with the configuration of
commit ``ca92862``, which lists the clock-domain crossings and holds the slices' scan inputs at 0 in the
comparisons (runs r43 and r44, ``--only``); all three pass there.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 555 s
   FAIL  electrical   7 of 13 items passed, 550 s
           fail slew/func/SS: 6 pins over; worst wire34351/A 0.3439 ns (at most 0.32), rebuffer8092/A 0.34 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 1221 s
           fail slew/func/TT: 103.52 ps (at most 60), u_arb.mesh_low[1]$_DFFE_PP_/CLK; 348 of 12023 pins over
   FAIL  lvs          6 of 7 items passed, 1343 s
           fail shorts: 4 shorts: _12275_ to _12276_, _12139_ to _12140_, _12071_ to _12072_, _12207_ to _12208_
   FAIL  gatesim      0 of 24 items passed, 1384 s
           fail synth/test=workload,seed=1: fails from seed3, ones: %Error: collapse.sv:568: Assertion failed in
           fpb_tb.dut.u_u_slice3.u_collapse.row1_port: 'assert' failed.
   FAIL  ir           0 of 2 items passed, 2207 s
           fail drop/VDD: 4.9404 % (at most 2), 34.6 mV at u_slice1 (508.302, 346.227)
           fail drop/VSS: 4.6513 % (at most 2), 32.6 mV at u_slice2 (312.426, 113.157)
   PASS  routing      6 of 6 items passed, 3139 s

   r43, r44 (configuration of ca92862):
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
           note: listed with a reason, and not verified: other/u_mesh.commit_ok, static/u_slice*.pix_data
   PASS  rtl          6 of 6 items passed

The run also passed ``mutants`` (2 of 2 items) with four survivors: ``!req_valid`` in ``fetch_ctl.sv`` held at 0 in
``u_slice2``, the clock of ``u_axi_wr``'s level-2 slot-0 clock gate inverted, and in ``u_slice3``'s level-0 fetch
walker ``run_taken`` held at 1 and ``!rst_n || start`` held at 0. ``drc`` passed on the 682 of the die's 3,408 windows that it draws (9,745 s into the run),
``levels`` and ``goals`` passed, and the run wrote its 15 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9745 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... synth_cells=36689 ... cell_area_um2=8917.2 wire_length_um=8.8763e+05 power_mw=422.28 period_ns=0.943
     setup_slack_ns=0.014262 hold_slack_ns=0.004809 timed_endpoints=53562 exceptions=18 excepted_endpoints=1956
   SIGNOFF FAIL fpb_top (not signed off): 21 passed; failed: gatesim, equiv, rtl, crossings, ir, lvs, clocks, electrical

The whole run took 2 hours 43 minutes with four jobs, most of it in ``drc``.

The misses, each in ``signoff/pending`` with its cause:

* Six pins of the fill broadcast's nets down the plain channel are up to 7.5% over the slew limit. The channel holds
  no cell, and the router steps a few of its 263 nets between layers many times (record of r31 to r40).
* 348 clock pins of the north strip have up to 103.5 ps of slew at TT, against 60 ps. The strip is 24 um tall and the
  tree builder's leaf clusters span long wires there. Smaller clusters met the limit in every region (r42), but moved
  other paths out of closure, and have not landed.
* The two constant pixel bits of each slice share one tie cell's net inside the slice, so the top's two nets on those
  pins meet in the slice's layout, which LVS reports as four shorts.
* Sign-off simulates the slices as their RTL. From an all-ones start, and from one random start of three, the slices'
  reset is released for the first cycles, since it comes through the top's reset synchroniser and a register, and
  their invariant assertions stop the run at 0 ns.
* The top's grid drops 4.9% on VDD and 4.7% on VSS at the slices, against 2%.
