r120 to r124: write data through two entries, and sign-off of both levels
=========================================================================

The top of r118 missed the insertion-delay target at SS by 2.5 ps (597.5 ps against 595). The write data registers of
``axi_wr`` loaded on ``m_axi_wready``, which reached all 256 of them through a buffer tree to their load enable, and
the flow clocked them one delay buffer later to give those paths their setup; without the buffer (r113) flat setup
missed by 25.3 ps, with two (r114) insertion was 624.2 ps (``r106_relayout.rst``). The cause was mended in the RTL,
in ``eco/mends.patch``:

* the beats go out from two entries of 240 bits, each loaded as a whole beat behind its own clock gate while the other
  is on the channel, and ``m_axi_wdata`` and ``m_axi_wlast`` are the entry that the read pointer selects;
* the load of an entry, the pop of a write stream and the beat count follow the registered entry count alone, and
  ``m_axi_wready`` reaches only the two entry pointers, the entry count and ``m_axi_wvalid``;
* the write data registers' delayed clock leaves the flow (``LATE_CLOCK_CELLS`` and ``LATE_CLOCK_BUFFERS``).

Checks of the change before layout, on a scratch checkout with the new ``axi_wr.sv``: sign-off's ``--only
design,bench,rtl,mutants,coverage`` of the top passed design 14 of 14, bench 16 of 16 (display 3.792 and camera 1.074
pixels a cycle, as before), coverage and the draw of mutants; its survivors are the three of the top's list in
``r106_relayout.rst`` (``write_stream.sv:89``, ``fetch_ctl.sv:119``, ``fetch_level.sv:624``). ``rtl`` had no layout
to read there and was left to the whole runs below. The camera path unit test (``tb/unit/cam_path/run.sh`` of the
patched bench) passed its four seeds with an intake of 0.890 beats a cycle per camera, the same as on the previous RTL.
The slice's netlist is unchanged: synthesis of the slice wrote the same netlist, and no later stage of the slice ran.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - r120
     - whole sign-off of the slice of r112 on the current RTL files, with ``--record`` (36 minutes at ``-j 4``)
     - ``SIGNOFF PASS fpb_slice: 28 passed``; setup +53.0 ps, hold +11.7 ps, 51.3 mW, 50,145 cells after synthesis;
       every figure equal to r116's
   * - r121
     - the top laid out again (``make gds-top``, 8 threads, 8 minutes) on commit ``d1d17e4``
     - flat setup +11.7 ps at SS, hold +8.0 ps at FF, no endpoint failing at any corner or mode; clock targets 11 of
       11: insertion delay 554.6 ps at SS, 435.4 ps at TT, 374.9 ps at FF, skew 68.4 ps at SS, slice clock pins within
       0.3 ps, hold buffers 4.62% of the cell area; the flat ECO measured a shift of 12.9 ps of input setup and 1.3 ps
       of output hold and found no hold miss; detailed routing ended with no violation. Scan shift passes through 17
       chains, the four-state check, the top's floorplan checks (``check-top check-top-final probe-top``) and the
       supply points (unchanged) pass
   * - r122
     - whole sign-off of r121's top, with ``--record`` (90 minutes at ``-j 8``); a first start stopped in ``structure``
       on the 16 tied bits of ``m_axi_wdata``, which the top's configuration now lists as constant outputs
     - ``SIGNOFF PASS fpb_top: 29 passed``; setup +22.8 ps, hold +10.1 ps, 304.7 mW, 38,586 cells after synthesis,
       slack 36 of 36, clocks 16 of 16, ``levels`` passing on r120
   * - r123
     - ``signoff run signoff/fpb_slice.toml --release``, in its own folder (36 minutes at ``-j 4``)
     - ``SIGNOFF PASS fpb_slice: 29 passed``, every figure equal to r120's record
   * - r124
     - ``signoff run signoff/fpb_top.toml --release``, in the default folder (about 110 minutes at ``-j 8``)
     - ``SIGNOFF PASS fpb_top: 30 passed``, ``record`` 17 of 17 (every figure equal to r122's)

Sign-off's report of r122, in part:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 598 s
   PASS  clocks       16 of 16 items passed, 1199 s
   PASS  mutants      2 of 2 items passed, 1718 s
           note: survivor 19 (all): .../src/rtl/write_stream.sv:89: bit 0 of a constant inverted in 'if (!rst_n) begin'
           note: survivor 27 (all): .../src/rtl/fetch_ctl.sv:119: '!req_valid' stuck at 0
           note: survivor 94 (control): .../src/rtl/fetch_level.sv:624: '!rst_n || start' stuck at 0
   PASS  drc          3 of 3 items passed, 4573 s
           note: the deck ran on 668 of the die's 3337 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... synth_cells=38586 ... power_mw=304.71 period_ns=0.943 setup_slack_ns=0.022786 hold_slack_ns=0.010134
   SIGNOFF PASS fpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The survivors are those of ``r106_relayout.rst``, at both levels. Flat timing of r121 by group, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup, SS
     - hold, FF
   * - all paths
     - +11.7
     - +8.0
   * - into the SRAMs
     - +202.2
     - +16.0
   * - out of the SRAMs
     - +108.6
     - +152.5
   * - top to slice
     - +46.6
     - +54.7
   * - slice to top
     - +62.8
     - +32.3
   * - fill broadcast into the slices
     - +283.3
     - +79.1

The least flat setup slack is now on a scan input of the fill broadcast's last stage (+11.7 ps), and the write data
outputs have +18.1 ps against their 500 ps budget through the entries' multiplexer. Hold is least, as in 1.0, on the
AXI read inputs into the arbiter. The insertion delay fell from 597.5 to 554.6 ps at SS: the delayed write data clock
is gone, and the slice clock pins are reached 30 ps earlier (293.5 against 324.3 ps) with the same trunk and H-tree,
which was not traced further.

``make handoff HANDOFF_RUN=r121`` then built the hand-off views of both levels and read them back (manifests at commit
``0ae0ad0``, clean). Not run: ``make signoff`` as a whole from a clean checkout with these files, and ``drc`` with
further seeds.
