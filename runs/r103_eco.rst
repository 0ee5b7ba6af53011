Release 1.1: the frame-buffer guard as an ECO on the routed top (r103 to r105)
==============================================================================

Release 1.1 adds the frame-buffer guard of the interface document ("Camera ports") and the buffer-conflict flags,
``ERR`` bits 8:7, to the routed top of release 1.0 by a functional ECO. The slice is that of 1.0. The frozen RTL and
bench stay as they are, and the ECO's changes to RTL, bench, model and cases are the patches in ``eco/``, which ``make
eco-src`` applies to a copy in ``build/eco/src``.

Synthesis
---------

The released RTL is synthesized again with the released settings, which gives the released netlist byte for byte, to
record how its operators were built, and the patched RTL is built with those choices (``make eco-synth``; all 110
operators built as before). The patched netlist has 37,200 cells against 36,701 by synthesis's own count, most of the
difference coming from logic that the patch does not touch and that synthesis mapped anew. Two choices in the RTL
patch keep the ECO small. The crossing's two new error bits ride above the released status word, so that its 53
registers keep their bits (the first patch shifted 46 of them). The guard gates each camera's enable on a kept net,
so that the frame start behind it keeps its depth. Without that net the netlist update put its gates after the frame
start's AND gate, in the path from ``cam1_tvalid``, and flat setup at SS was -99.6 ps on the camera's pixel
register; with it the guard's gates sit before the gate, on the paths from the configuration registers.

Layout (r103)
-------------

``make eco-layout`` reads the routed top of 1.0 (``build/fpb_top/final/fpb_top.odb``), removes the fill and has the
routed design take on the patched netlist with the released scan chains (``scripts/eco_scan_target.py``, which
checks the chain list against the layout's connections and fails on a list with two members swapped). Each of the ten
new flops is stitched into its clock's chain right behind the flop it is named after (``errors[7]`` behind
``errors[6]``, ``refused`` behind ``protocol_error``) and clocked from that flop's leaf. The new cells are placed with
every released cell locked, the changed nets are routed incrementally, and rounds of repair on extracted parasitics
follow, held to the ECO's cells and nets. The update's own report:

.. code-block:: text

   Of 51023 inputs of registers, blocks and output ports 48 get another signal. 27 gates of the new netlist come,
   2 signals are mended by a few gates, 3 inputs of gates move.
   Of 82032 cells 11 go and 52 come; 11 pins of cells that stay change nets; 121 nets have other pins.
   ECO: round 1, 310 register inputs behind new cells, 174 under 20 ps of setup, 1 under 18 ps of hold
   ECO: setup repair added 26 cells
   ECO: u_cam.u_pyr0.row1[5]$_DFFE_PP_/SI, hold -5.8 ps, 2 delay cells, now 18.6 ps, setup 653.0 ps
   ECO: round 3, worst setup behind new cells -0.2 ps
   ECO: 79 cells added, 11 removed, 0 released cells moved

The removed cells are ten released hold buffers and one buffer on nets that the ECO changed. Three of the hold buffers
were on the scan hop from camera 0's ``protocol_error`` to ``u_pyr0.row1[5]``, which the new ``refused`` flop now
takes; that hop got two delay cells of its own. The repair could not bring every register input behind the new cells
to its 20 ps margin in the top's own reading (worst -0.2 ps), since it may not touch the released cells; flat timing
on OpenROAD's extraction, which sign-off uses, is clean.

Checks of the ECO'd top (r103, the project's own scripts on ``build/eco/final``):

.. list-table::
   :header-rows: 1

   * - group (flat, func)
     - setup at SS, 1.0 (r96)
     - setup at SS, 1.1
     - hold at FF, 1.0 (r96)
     - hold at FF, 1.1
   * - all paths
     - +11.5
     - +11.4
     - +3.9
     - +3.9
   * - into the SRAMs
     - +190.6
     - +190.4
     - +17.5
     - +17.5
   * - out of the SRAMs
     - +104.0
     - +104.1
     - +157.1
     - +157.1
   * - top to slice
     - +53.9
     - +53.9
     - +67.9
     - +67.9
   * - slice to top
     - +119.4
     - +119.4
     - +23.5
     - +23.5
   * - fill broadcast into the slices
     - +205.3
     - +205.3
     - +83.6
     - +83.6

Every corner and mode is clean (``make eco-flat-timing``: worst setup +11.4 ps at SS, worst hold +3.9 ps at FF, both
in ``func`` and ``shift``). The clock targets pass 11 of 11 (``make eco-clock-targets``: insertion 573.6 ps at SS and
394.2 ps at FF, skew 86.3 ps and 71.6 ps, slice clock pin spread 2.0 ps and 1.8 ps, hold buffers 4.09%, SLVT 0%),
all as in r96. The insertion sheet of the ECO'd top, ``doc/clock_insertion_eco.csv``, differs from 1.0's in one pin
(``u_mesh.u_ram1.u_ram/clk``, 0.2 ps at SS). The scan shift simulation passes through all 17 chains of the ECO'd
netlist, the pclk chain now with 859 flops (``make eco-scan``), and the four-state check passes on the patched RTL
and bench (``make eco-xcheck``).

Sign-off (r104, r105)
---------------------

r104 is ``signoff run signoff/fpb_top_eco.toml --only frozen`` on r103: ``PASS frozen 6 of 6``, with the eleven
removed cells and the ten new flops listed under ``except``. Its figures: cells_added 79, cells_removed 11,
cells_resized 0, cells_moved 0, nets_rerouted 197. The goal on cells added is at most twice the 52 cells that the
patched netlist brings into the layout (10 flops, 27 gates of the patched netlist, 15 gates that mend two signals),
so 104.

r105 is the ECO's test patch under sign-off's function checks, ``--only design,bench,coverage,mutants`` in the
patched copy: design 14 of 14, bench 16 of 16, coverage 100% of lines and 99.7% of branches, and ``mutants`` passing
with 27 of 30 caught (19 of 20 in control logic) on the patch's second version. The survivors are numbers 19, 27, 30
and 94, in ``write_stream``, ``fetch_ctl``, ``clock_gate`` and ``fetch_level``; none lies in the guard, and the draw
placed no mutant in the guard or the error path. Of eleven mutants of the guard made by hand outside the repository,
nine are caught, one (the ``presetn`` gate on incoming flags dropped) is equivalent, and one survives: a clear that
wins over a refusal in the same cycle cannot be told at the ports from a refusal that arrived a cycle earlier. The
patch's final version was run with design, bench and coverage only. The five new runs fail on the 1.0 RTL, as they
must. The whole run of sign-off on the ECO's configuration had not finished when this record was written.
