r77 to r85: repeaters in the plain channel
==========================================

Both items open after r76 (the fill broadcast's slew and the north strip's port-register skew) came from one cause:
the 12 um channel between the west and east slices held no cell, so every net from the north strip to the spine ran
about 210 um unrepeated, and the north region's clock feed crossed it in one run of 205 um. The plan's rule for the
channel was changed (the plan, "Plain channel"): it holds no function logic and no registers, but it holds the
repeaters and clock buffers of the nets that run along it, on rows with their own taps, and stays 12 um wide or less.
These runs built that rule into the top's flow. Each was judged at placement or global route first; slacks are in ps.

r77: repeaters chosen by position
---------------------------------

The first hook chose, after global placement, the nets whose wire crossed the channel's length and put a BUFx6f at
each end of the channel on them. It failed first on variables that the hook kept in its own procedure (the flow
sources a hook inside a procedure, so shared names need ``::``); fixed, it placed 640 repeaters on 320 nets. Placement
setup stood at -96.4. After the tree and global route (-91), each fill hop's first segment carried a zigzag chain of
repair buffers: the fences at the channel's north mouth left the repair no room beside the repeater, and the repair
did not know the repeater was meant to drive the channel. Not routed.

r78: repeaters at both ends, chain nets kept
--------------------------------------------

The hook put a repeater at each end of the channel and one every segment between them (960 repeaters), and set the
repeaters and the nets they drive ``dont_touch``, so that repair leaves them alone. Placement -95.8, global route -88
(TNS -670) with a total congestion of 10; routed with no router violation. Sign-off's ``slack``, ``electrical`` and
``clocks`` (run with ``--only`` into a folder of their own):

.. code-block:: text

   setup   -40.5 ps  u_arb.req_ready[0] -> u_slice0/req_ready   (a crossing net with no repeater)
   hold    -0.97 ps  m_axi_arready -> u_arb.m_axi_araddr[39]
   clocks  port_skew/func/SS passes; port_skew/func/FF 47.96 ps against 47.15
   electrical  1 pin at 333 ps (a crossing net with no repeater)

The skew at FF came from the west region: the other regions were balanced at SS with many lightly loaded delay
buffers, whose delay shrinks more between SS and FF than the west region's wire. The review of the channel (the design review,
"Review of the plain channel", C1) found 89 nets that cross the channel with no repeater, since
choosing by the wire's position after global placement misses nets whose ends the placer had not yet pulled apart.

r79: slice sign-off
-------------------

``fpb_slice`` was signed off again on the same commit: SIGNOFF PASS, 29 passed, with the outline goal of the locked
limits.

r80: repeaters by connection
----------------------------

The hook chose the fill hop by connection rather than position: for each net of ``u_fill_pipe1``'s fence group that
is not a buffer's, it traced through buffers to the sinks in ``u_fill_pipe2``'s group, removed the traced buffers and
put repeaters at the channel's north end, one every further 100 um, and at its south end, sized from the load at 0.2
fF/um: 263 nets, 264 pins, 789 repeaters (526 BUFx8, 263 BUFx4f). The channel became an exclusive region so that
placement puts nothing else there. The north clock feed got repeaters up the channel's centre line every 80 um or
less, and the region allowance that had been set for its unbuffered run was removed. The flow's hop check gained a
fault for a hop-2 pin reached other than through the channel's cells (seen to fail on r78's layout, 13 faults).

Placement -58 (TNS -256), but after the tree -115.9 (``m_axi_wready`` into ``u_axi_wr``'s data registers, whose pins
spread over 180 um against a 500 ps input budget) and -164.6 at global route (``disp0_tdata`` from ``u_merge0`` to the
east edge's pins). Not routed.

r82: rows and taps appended to the tap step
-------------------------------------------

The channel's rows were cut by the tap step like any row between macros. The tap step was extended (flow/fpb_top/
tapcell.tcl): after the stock taps, rows ``CHANNEL_ROW_<n>`` fill the channel (x 405.432 to 415.314 um, 183 sites) on
every row that the slices' halos overlap (1,508 rows), each with a firm tap at both ends (3,016). Placement -44.8
(TNS -62.5), the best of the series; the hop check passed.

r83: rows beside the slices only
--------------------------------

To keep r55's global placement, the rows were added only beside the slices and the taps after global placement. The
global placement still differed from r55's in every register, and placement came to -117 (TNS -3,791). Abandoned; the
flow went back to r82's.

r84: r82 again
--------------

r82's flow was run again to route it. The machine was restarted during placement; nothing of it remains.

r85: r82's flow from an empty build folder
------------------------------------------

The machine was replaced, so both levels were built again from the committed files, and the top routed with r82's
flow. Placement -44.8 (TNS -62.5), after the tree -139.2, at global route -121.7, routed -91.8 in the flow's report.
Sign-off's ``slack``, ``electrical`` and ``clocks`` (``--only``, own folder):

.. code-block:: text

   FAIL  slack        setup/func/SS -98.6 ps, u_arb.req_ready[3] -> u_slice3/req_ready; 243 endpoints miss
   OPEN  electrical   slew: load_slew21393/A 410 ps, wire20552/Y 333 ps (at most 320)
   FAIL  clocks       port_skew at SS, TT and FF: u_cfg_cross.gaze1_x[8] 63 ps before the mean at FF (at most 47.2)

Diagnosis, from the paths and the flat clock arrivals:

* The slices' requests and the arbiter's grants run between the north strip and the slices' port edges along the
  channel, 220 to 280 um, with no repeater: the channel is closed to other cells and the slices to all, so the
  repair could only stack buffers at the mouths (``load_slew21393`` drove 265 um). Flat setup from top to slice
  stood at -101.0 and from slice to top at -64.6.
* Routing added to each region's clock more than the placement's estimate foretold, and not alike: the tree (the
  slices' flops) 44 ps, west 51, north 69, spine 28, south 4 (its feed starts at the trunk's foot) and east 49. The
  regions, balanced on the estimate, came out 71 ps apart, the south strip's scan tails early and the north strip
  late; the insertion delay at SS was 608.8 ps (at most 595) and the skew 104.5 (at most 100).
* One tie cell drove 45 constant AXI outputs along the north edge through one buffer (``wire20552``).
* The display outputs zigzagged between the display merges' fence edges (y 169 and 289 um) to their pins: the
  detailed placement keeps cells of no group out of a fence, and the repair's buffers join none.

r86: every strip-spine net repeated, regions balanced with allowances
---------------------------------------------------------------------

The channel's chains were extended from the fill broadcast's second hop to every net between the north strip and
the spine or the slices' port edges, found by its connections through buffers: 4 nets down and 115 up besides the
263 of the fill broadcast, 1,146 repeaters in all. The regions are balanced on their estimate plus the allowance that
r85 measured for each. A clock gate whose registers come out more than 9 ps after its region's mean moves up its
region's tree (none did). Each constant output gets a tie cell of its own beside its pin. Placement +37.2.

Sign-off (``--only``): electrical passes, and the two rows of ``signoff/pending`` have nothing left under them; clocks
pass at every corner; slack fails on setup at SS by -44.4 ps (``u_merge0.read_pointer[0]`` to ``disp0_tdata[1]``, the
zigzag above) and -17.2 ps (``m_axi_wready`` into the AXI writer's data registers). The clock targets pass (insertion
587.6 ps, skew 86.3 at SS).

r87: the display merges' fences taken off after global placement
-----------------------------------------------------------------

The fences have put the merges beside their pins by then; taken off, the repair's buffers stand on the outputs' way.
Placement +47.1, global route +5.7, routed +6.9 (TNS 0) in the flow's reports. Sign-off (``--only``, own folder):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.943 setup_slack_ns=0.00985 hold_slack_ns=0.012563

Flat timing: setup at SS +11.7 ps with no endpoint failing, top to slice +54.0, slice to top +119.4, the fill
broadcast +205.3; hold at FF -3.4 ps on 15 endpoints, all the arbiter's registers behind the AXI read inputs
(``u_arb.grant_valid``, ``u_arb.fill_data[154]``), the window of a few ps that the earlier layouts had too. The clock
targets pass: insertion 573.6 ps at SS, skew 86.3, 74.6 and 71.6 ps at SS, TT and FF, the slice clock pins within
2.0 ps, hold buffers 4.06% of the cell area. Regions' mean arrivals at SS: tree 534.6, west 540.8, north 526.2,
spine 547.6, south 544.0, east 529.2 ps.

The full sign-off of the top, with the slice's of the same files, the static drop and the three drawings of
``drc``, was not run on this layout.
