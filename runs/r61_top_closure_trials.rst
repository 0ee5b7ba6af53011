r61 to r76: the top's open items tried again, the static drop with the slices' power, and ``make signoff``
==========================================================================================================

The top of r55 left two items open in ``signoff/pending``: the north strip's port-register skew (51.4 ps against
47.2 at SS) and the fill broadcast's data slew (7 pins, worst 353 ps against 320). These runs tried each again in the
layout flow, found a third miss that the earlier runs had not seen (the static drop, once the slices draw their own
power), and ran ``make signoff`` as a whole from a clean checkout. Checks named below are sign-off's (``signoff run
signoff/fpb_top.toml --only ...``, each with its own ``--out``) unless they say flat, which is the project's flat
assembly (``make flat-timing clock-targets``); "the slew view" is the project's own OpenSTA session on the top's
netlist and OpenROAD SPEF, which gave the same worst slews as sign-off's electrical check (353 ps on r55, 359 ps on
r61). Each trial was built from commit ``eba8136`` in a build folder of its own, with the change described; none of
the trials' flow changes landed, and the committed top stays that of r55.

Port-register skew: the north port registers one delay buffer later (r61)
-------------------------------------------------------------------------

The north region sits early at SS because its feed up the plain channel is wire-bound, and its AXI port registers set
the port skew. A step after the tree gave the registers that take an AXI input or drive an AXI output through logic
alone (found by ``get_fanout`` and ``get_fanin`` from the ``m_axi_`` ports) one BUFx12f of their own behind each of
their leaf buffers, 370 registers on 18 leaves, which moved their mean estimate from 439.5 to 460.9 ps at SS. The step's
guard was seen to fail on a bad input: with the region named ``nowhere`` it stopped with ``FLW-0143 no port register
in the nowhere region``.

* Sign-off: ``clocks`` passes (port skew within 47.2 ps at SS; only the pending row, now stale, fails), ``slack``
  passes 36 of 36 (setup +8.9 ps, hold +4.6 ps), ``electrical`` keeps 15 fill-broadcast pins over (worst 358.9 ps).
* Flat: setup +5.5 ps at SS, but hold -5.4 ps at FF on 59 endpoints, all inputs of the arbiter, the worst from
  ``m_axi_rvalid`` into ``u_arb.fill_data[157]``. The flat assembly refers the port budgets to the mean clock arrival
  over all registers, the slices' among them, which at FF lies about 21 ps before the top's own mean, and the later
  port registers spent the hold margin that r55 had there (+8.8 ps).
* Clock targets: 11 of 11 (insertion 568.4 ps, skew 78.3 ps at SS).

The skew at the port registers and the flat hold at the AXI inputs pull the north port registers' clock in opposite
directions by a few ps. r61 did not land: it trades an open sign-off item for a flat hold miss of the same size.

Fill broadcast slew: spacing in the flow (r62 to r65)
------------------------------------------------------

On r55, the channel nets' slews split by their neighbours, not by their length: the 159 nets on M7 ran from 88 to
353 ps, those one track apart from their neighbours near 150 ps, those on neighbouring tracks at the channel's edges up
to 353 ps (58 fF, 48 of them coupling). The 94 nets on M5 had 267 ps at most. So each net was given twice the least
spacing on the channel's upright layers before global routing, a rule that the ECOs of r49 to r53 had applied to M6
as well and to every net at once after routing.

.. list-table::
   :header-rows: 1

   * - run
     - change, each on the one before
     - result
   * - r62
     - a tie cell for each constant output of the top (the AXI write channel's 42 constant outputs had shared one tie
       net and one buffer, 332 ps of slew at SS in r55)
     - slew view: worst 366.6 ps on the channel nets; the routed repair's own view ended at -43.8 ps of setup
   * - r63
     - the 263 channel nets at twice the spacing on M5 and M7
     - M7 held 88 of them, M5 67, and 108 ran up M3 at about 7 kOhm: worst 473 ps; those on M7 146 ps at most, on M5
       209 ps
   * - r64
     - the nets kept to M4 to M7
     - the global router still ran 47 of them up M3 where the channel was full: worst 390 ps
   * - r65
     - M3 closed in the plain channel between the north slices' edges
     - no pin over: worst 273 ps. Sign-off: ``electrical`` and ``clocks`` pass, ``slack`` misses setup by 6.3 ps on
       one endpoint (``scan_in[2]`` into the chain head ``u_fill_pipe2.out_data[171]``, SI); flat setup -14.2 ps
       (``m_axi_wdata[245]``), hold -2.8 ps at FF (17 arbiter inputs); clock targets 11 of 11

With the channel nets spread, the routed layout's timing before the routed repair read -49.1 ps and -1,342 ps in all
(r55: -52.9 ps and -223 ps): the nets that reach M7 over the slices turn at the north mouth and in the spine, beside
the arbiter's AXI wiring and the chains' first hops. r65 was then taken further, one change at a time:

.. list-table::
   :header-rows: 1

   * - run
     - change on r65
     - result
   * - r66
     - the layout's constraints repair hold into the arbiter's registers with 20 ps more uncertainty
     - ``slack``: setup -16.0 ps on 198 AXI read inputs (``m_axi_rdata[43]`` into ``u_arb.fill_data[43]``); flat
       setup -14.0 ps, hold -10.4 ps
   * - r67
     - the routed repair aims at 35 ps of setup, not 20
     - ``slack``: setup -9.5 ps (``scan_in[2]``, 11 endpoints); flat setup -14.1 ps, hold -1.9 ps
   * - r68
     - the layout's constraints tighten the clk ports' budgets by 10 ps and add 8 ps of hold uncertainty at the
       arbiter
     - ``slack``: setup -39.0 ps (``scan_in[1]`` into ``u_fill_pipe2.out_data[110]``); flat setup -38.7 ps, hold
       -3.7 ps
   * - r69
     - the north port registers back on their leaves (no delay buffer)
     - ``slack``: setup -40.0 ps on 232 AXI read inputs (``m_axi_rvalid`` into ``u_arb.fill_data[186]``)
   * - r70
     - each chain through a slice also begins on a flop fenced in the south strip below the slice's scan input, as
       its tail already is, so that the scan input's hop across the south channel runs between registers
     - ``slack``: setup -62.3 ps on 185 endpoints (``m_axi_arready`` into ``u_arb.grant_len[0]``); ``electrical``
       found ``cam0_tlast`` and ``cam0_tuser`` without a port buffer

The first hop of a chain through a slice runs from ``scan_in`` on the south edge across the south plain channel to the
chain's head at the quad centre. In the functional mode it carries the 500 ps input budget, and the spine's registers
sit about 100 ps before the registers' mean at SS and 50 ps after it at FF, so that the hop must be slow at FF and
fast at SS: it met setup by 10.2 ps in r58 and missed by 6.3 ps in r65, with hold buffers of the routed repair in it.
The AXI read inputs into the arbiter have a window of the same kind. Every change upstream of routing in these runs
moved one of the two over its edge, and none of r62 to r70 landed.

Static drop with the slices' power (r71, r72, r74)
--------------------------------------------------

``make signoff`` from a clean checkout of ``eba8136`` (r71) built both levels again; the top's DEF and netlist came out
identical to r55's. Its top run passed ``size``, ``structure``, ``design``, ``crossings``, ``placement``,
``parasitics``, ``corners``, ``slack`` (36 of 36), ``grid``, ``equiv``, ``rtl``, ``coverage``, ``lvs``, ``bench``,
``power``, ``constrained``, ``exceptions``, ``sdc``, ``macros``, ``gatesim`` and ``routing``, kept ``electrical`` and
``clocks`` open as in r58, and failed ``ir``:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1436 s
           fail drop/VDD: 2.3433 % (at most 2), 16.4 mV at u_slice3 (508.302, 112.773)
           fail drop/VSS: 2.2811 % (at most 2), 16 mV at u_slice2 (312.426, 113.157)

Here the slice's own run had judged the GDS that the top merged, so each slice drew the 80.2 mW of that run (422 mW
in all). In r47 and r58 no slice run had judged the merged GDS, the slices drew nothing, and the drop read 0.63% and
0.68%; those figures stand corrected. The run was stopped after ``routing``, before ``mutants`` and ``drc``, when the
machine's disk filled and the shell that had started it was restarted; ``make signoff`` was started again (r73).

Of the VDD current, 0.6 A passed through the M7-M8 and M8-M9 crossings, each held to 16 cuts by the grid script,
and the busiest crossings carried 2.5 mA (M7-M8) and 1.7 mA (M8-M9). With the grid script's full arrays (7 x 23 cuts at
M7-M8 and 16 x 16 at M8-M9), r72 read 1.98% on VDD and 1.96% on VSS, but the grid script runs before placement, and
that layout's placement and routing came out otherwise and missed hold on 194 AXI read inputs by up to 7.7 ps.
The full arrays are therefore made once the top is routed (``flow/fpb_top/grid_vias.tcl``), in the crossings' own
footprints above the signal layers: rebuilt so, the top's DEF components, nets and netlist are identical to r55's and
its SPEF identical but for its date line, so that r55's flat timing, clock targets and scan figures stand for it. The
step's guard was seen to fail on a layout without such crossings (``FLW-0146 no M7-M8 or M8-M9 crossing of the grid
was found``, on the slice's final database).

Fill broadcast slew: spacing as an ECO on the routed top (r75)
--------------------------------------------------------------

With r55's routing kept, only the channel nets with the most capacitance were to be routed again after the routed
repair: in the repair's own extraction the eleven nets over 300 ps at SS in r55 had 47 to 54 fF, and 41 of the 263
had 40 fF or more. Those 41 were given twice the least spacing on M7, kept to M6 and M7, their wires destroyed and
routed again incrementally. The router began from 7,692 violations and stopped at 197 after its first pass (105
shorts on M7, 35 on M6, 15 cut-spacing faults on V6, the rest end-of-line rules at the channel's mouths), judging
that more rounds could not part them (DRT-9984), and the extraction of the final report then refused the layout
(RCX-0577, 108 faults). With all 263 nets the same ECO had routed clean on r40's layout (r49) and not on later ones
(r50, r53). It did not land.

The top with full via arrays (r74)
----------------------------------

The committed flow (``e3410c6``) rebuilt the top of r55 in the project's build folder with the full arrays, and the
slice's own run then judged the slice files that the top merges (``SIGNOFF PASS fpb_slice: 28 passed``, 27 minutes).
The top's full run passed ``lock``, ``size``, ``structure``, ``crossings``, ``design``, ``placement``, ``equiv``,
``bench``, ``rtl``, ``coverage``, ``parasitics``, ``corners``, ``slack`` (36 of 36), ``grid``, ``power``,
``constrained``, ``exceptions``, ``sdc``, ``lvs``, ``gatesim`` and ``macros``, kept ``electrical`` and ``clocks``
open as before, and read the drop within the limit:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1458 s
           fail pending/drop/*: nothing fails under the pending row fpb_top:ir:drop/*: remove the row

The drop was 13.85 mV (1.978%) on VDD at ``u_slice1`` and 13.75 mV (1.964%) on VSS at ``u_slice2``, read from the
check's voltage files. The row left ``signoff/pending`` (``463171c``), and the run was stopped there, before
``mutants``, ``drc`` and ``routing``, for the whole ``make signoff`` of that commit (r76).

``make signoff`` (r73, r76)
---------------------------

r73 ran ``make signoff`` from a clean checkout of ``e3410c6``. Its steps passed but one: both levels to GDS, the
slice's sign-off (``SIGNOFF PASS fpb_slice: 27 passed``; ``lock`` was not applicable, since the clone had no locked
limits beside it), both scan shift simulations, the supply points and the insertion sheet equal to the committed
ones, flat timing, the clock targets and the four-state check. The top's sign-off step was killed by the kernel's
out-of-memory killer after 484 s (17.9 GB resident), while two other top runs and the landing test shared the
machine's 47 GB. r76 ran it again on ``463171c`` alone, with eight sign-off jobs and the locked limits beside the
clone.

r76 took 82 minutes on this machine and every step passed:

.. code-block:: text

   slice_layout     pass
   slice_signoff    pass
   slice_scan       pass
   top_layout       pass
   top_power        pass
   top_signoff      pass
   top_scan         pass
   flat_timing      pass
   clock_targets    pass
   insertion_sheet  pass
   xcheck           pass
   SIGNOFF PASS fpb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN fpb_top (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The top's run read setup +8.3 ps and hold +16.4 ps, the drop at the slices 1.978% on VDD and 1.964% on VSS, LVS,
netlist simulation (24 of 24), mutants, routing and drc (682 of 3,408 windows) passing, and the two open items as in
r55: 7 fill-broadcast pins up to 353 ps, and the port skew at 51.4 ps. Its flat timing (setup +0.9 ps at SS, hold
+8.8 ps at FF) and clock targets (11 of 11; insertion 573.3 ps, skew 91.1 ps at SS) equal r55's, as its signal
layout does.
