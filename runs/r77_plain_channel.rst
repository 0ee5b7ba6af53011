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

The machine was replaced, so both levels were built again from the committed files.
