r97 to r102: release run of 1.0, and ``drc`` with two further seeds
===================================================================

Release 1.0 is commit ``a29818a``: the RTL, constraints, layout flow and sign-off configuration from which r96 built
both levels. Later commits change only documents, run records and the generated port budget table, so that a clean
checkout of any of them builds the same layout. All runs below ran in the clean checkout of ``a29818a`` in which r96
had run ``make signoff``, each sign-off run with its own ``--out`` folder, so that the folders of r96 stayed as they
were.

r97: release run of ``fpb_slice``
---------------------------------

``signoff run signoff/fpb_slice.toml --release -j 4 --out build/signoff_release/fpb_slice``, 3,161 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 929 s
   PASS  power        3 of 3 items passed, 1144 s
   PASS  bench        15 of 15 items passed, 1583 s
   PASS  gatesim      24 of 24 items passed, 2518 s
   PASS  drc          3 of 3 items passed, 3012 s
           note: the deck ran on 76 of the die's 380 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3161 s
           note: survivor 14 (all): rtl/bilinear.sv:81: bit 3 of 'rise[c] * $signed({1'b0, edge_g})' stuck at 0 in
           '$signed({2'b00, top[c], WB'(0)}) + rise[c] * $signed({1'b0, edge_g})', in the logic of
           u_src.u_sampler.u_level0.u_filter.g_channel[0].total (Yosys's $add, pin B, bit 3 of 20)
   figures: bench_display_px_per_cycle=3.792 bench_camera_px_per_cycle=1.752 synth_cells=49423 die_area_um2=36649
     core_area_um2=20391 cell_area_um2=8589 wire_length_um=4.2318e+05 power_mw=80.161 period_ns=0.943
     setup_slack_ns=0.064569 hold_slack_ns=0.011561 timed_endpoints=48380 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS fpb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures are those of r96's slice run. ``lock`` does not apply outside the project's own folder. In the same
checkout, with the lock beside it, ``signoff lock`` gave ``LOCK PASS`` (0 of 2 locked files missing or changed).

r102: the same release run of ``fpb_slice`` with the lock beside the checkout
-----------------------------------------------------------------------------

Once the other runs had ended, the slice's release run was made again in the same checkout with the lock beside it
(``-j 8``, ``--out build/signoff_release_lock/fpb_slice``, 1,860 s). ``lock`` now ran and passed, and every other check
and figure equals r97's, the survivor included:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1769 s
   PASS  mutants      2 of 2 items passed, 1860 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made again with the lock present: it takes about 2.6 hours.

The slice's surviving mutant
----------------------------

The slice's draw holds one survivor in r88, r96 and r97 (29 of 30 caught, 20 of 20 in control logic, against bars of 85%
and 70%). The README had kept r81's figure of 30 of 30 until this record. The mutant forces bit 3 of the product
``rise * g`` to 0 in the level-0 filter's vertical step, where the sum is ``{top, 5'b0} + rise * g + 512`` and the
output takes bits 10 to 19. The first addend's five low bits are zero, so bits 0 to 4 of the sum are the product's own
bits and never carry into bit 5. The mutant therefore changes no output under any inputs, and no case can catch it.
Sign-off's own proof, on the whole slice, did not show this (its report names the mutant a survivor), so it stays one
there.

The stage was proved equivalent on its own, outside the project (not committed): the expression of the design, as
written, against the same expression with bit 3 of the product forced to 0, for all 15-bit ``top``, 17-bit signed
``rise`` and 5-bit ``g``, by Yosys 0.69 (``miter -equiv -flatten`` and ``sat -verify -prove trigger 0``):

.. code-block:: text

   bit 3 of the product at 0:  SAT proof finished - no model found: SUCCESS!
   bit 5 of the product at 0:  SAT proof finished - model found: FAIL!

The second line is the same proof on a mutant that does change the output (bit 5), run to see it fail.

r98: release run of ``fpb_top``, stopped by the machine's memory
----------------------------------------------------------------

The first release run of the top (``-j 8``) ran beside r97 and the ``drc`` run of seed 2 (r100), which had just been
started again with more cores. At 1,545 s, with ``sdc``, ``clocks`` and 20 more checks passed and none failed, the
kernel ended sign-off's own process, which held 24.5 GB, for want of memory (47 GB, no swap). The run left no verdict.
The machine was given a swap file of 16 GB, and the release run of the top was made again as r99.

r99: release run of ``fpb_top``
-------------------------------

``signoff run signoff/fpb_top.toml --release -j 8 --out build/signoff_release/fpb_top``, 9,358 s, beside the
``drc`` runs of seeds 2 and 3 below:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1038 s
   PASS  slack        36 of 36 items passed, 1055 s
   PASS  gatesim      24 of 24 items passed, 1194 s
   PASS  power        4 of 4 items passed, 1465 s
           note: each fpb_slice counts with the 80.16 mW of its own run
   PASS  mutants      2 of 2 items passed, 1651 s
   PASS  clocks       16 of 16 items passed, 2096 s
   PASS  lvs          7 of 7 items passed, 2415 s
   PASS  ir           2 of 2 items passed, 2753 s
   PASS  routing      6 of 6 items passed, 5090 s
   PASS  drc          3 of 3 items passed, 9358 s
           note: the deck ran on 682 of the die's 3408 windows; --seed draws others
           note: 576064 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_display_px_per_cycle=3.792 bench_camera_px_per_cycle=1.752 synth_cells=36689 die_area_um2=3.3259e+05
     core_area_um2=3.3092e+05 cell_area_um2=8826.7 wire_length_um=8.5046e+05 power_mw=422.07 period_ns=0.943
     setup_slack_ns=0.00985 hold_slack_ns=0.015722 timed_endpoints=53562 exceptions=18 excepted_endpoints=1956
     max_delays_ns=0.943
   SIGNOFF PASS fpb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure and every item equals r96's: setup +9.9 ps (``m_axi_wready`` to the write path's order register), hold
+15.7 ps, the static drop 1.9783% on ``VDD`` at ``u_slice1`` and 1.9643% on ``VSS`` at ``u_slice2`` against 2%, and the
mutants 28 of 30 and 19 of 20 with the three survivors of r81. The draw of windows with the default seed is r96's
(576,064 markers of stock rules in both), so this run's ``drc`` adds no window to r96's. As in r97, ``lock`` does not
apply outside the project's own folder.

r100 and r101: ``drc`` with seeds 2 and 3
-----------------------------------------

Each ran ``signoff run signoff/fpb_top.toml --only drc --seed N --out build/signoff_drc/seedN`` on the release's GDS,
beside r99 (seed 2 with ``-j 7`` after a first start at ``-j 3`` was stopped as too slow; seed 3 with ``-j 11``):

.. code-block:: text

   seed 2 (r100):
   PASS  drc          3 of 3 items passed, 7965 s
           note: the deck ran on 682 of the die's 3408 windows; --seed draws others
           note: 568101 markers lie in 14 rules that stock blocks break too, and are not judged
   seed 3 (r101):
   PASS  drc          3 of 3 items passed, 6830 s
           note: the deck ran on 682 of the die's 3408 windows; --seed draws others
           note: 571592 markers lie in 14 rules that stock blocks break too, and are not judged

Both verdicts are ``SIGNOFF PARTIAL``, as for any ``--only`` run. With the default seed's draw (r96, r99: 576,064
stock markers), 2,046 windows of 10 um were drawn, three times the default, and none holds a violation: the GDS holds
every wire, via and pin of the database, and no cell differs (``gds/wires``, ``gds/cells``) in each. Sign-off does not
list the windows that it draws, so the overlap between the three draws was not counted. The differing counts of stock
markers show that the draws differ; drawn independently, a fifth of the die three times would cover about 1,660
distinct windows (49%), an expectation and not a count.

Margins reached, by group
-------------------------

The aim of 10 ps of flat setup at SS and flat hold at FF on every group, as the release's layout reaches it in r96's
flat timing (``build/fpb_top/flat/timing.txt``, ``make flat-timing``; worst slack in ps, ``func``; ``shift`` has the
same hold figures and 252.5 ps or more of setup):

.. list-table::
   :header-rows: 1

   * - group
     - setup, SS
     - hold, FF
     - endpoints (setup / hold)
   * - all paths
     - +11.5
     - +3.9
     - 122,151 / 121,662
   * - into the SRAMs
     - +190.6
     - +17.5
     - 4,940
   * - out of the SRAMs
     - +104.0
     - +157.1
     - 7,082
   * - top to slice
     - +53.9
     - +67.9
     - 3,704
   * - slice to top
     - +119.4
     - +23.5
     - 688
   * - fill broadcast into the slices
     - +205.3
     - +83.6
     - 1,052

Every group but "all paths" reaches the aim. The hold of "all paths" is the AXI read inputs' window of
``runs/r88_axi_hold.rst`` (+3.9 ps), which stays short of the aim, with its cause written there. The chains' first hops
from ``scan_in`` have no group of their own. In ``shift`` at FF the 20 worst hold endpoints of ``clk``
(``build/fpb_top/flat/paths_fast_shift.txt``) are all the arbiter's registers behind those inputs, at +3.9 to +9.8 ps,
so every first hop from ``scan_in`` has at least +9.8 ps of flat hold; its exact figure was not read.

README commands from the release checkout
-----------------------------------------

Besides ``make signoff`` (r96), these ran in the same clean checkout of ``a29818a``:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make handoff HANDOFF_RUN=r96``
     - both hand-off folders in 3 min 16 s, each LEF, Liberty, SPEF and SDC read back beside its netlist:
       ``build/handoff/fpb_top/manifest.txt: 9 files, run r96, commit a29818a (clean)``
   * - ``make port-budgets BUDGET_RUN=r96``
     - ``doc/slice_port_budgets.csv`` in 2 min 12 s, no group failing; it differs from the committed table of r88
       only in the request groups' setup slack (``func``: +156.2 to +124.8 ps for the requests, +54.0 to +53.9 ps for
       request ready), where the hold ECO's delay cells stand. The table of r96 is committed after the release
   * - ``make cases``
     - ``tests/cases`` written again, equal to the committed files
   * - ``make image-top-final image-slice-final``
     - both pictures; the top's is byte for byte the committed one of r95
   * - ``make test``
     - the landing test as CI runs it (``.ci/run`` with an empty home, four threads): 10 of 10 steps in a clean
       clone of ``a29818a`` (a dry run before r96), and 10 of 10 in 1,377 s in a clean clone of ``0ac3a69``, the
       main line with the port budget table and the slice's picture of r96
