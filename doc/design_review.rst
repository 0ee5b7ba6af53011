Design review
=============

The plan was reviewed twice before design work, from the requirements and the plan alone, by reading concrete cases
through it. Every finding below was shown with a failing case and was accepted, and the plan was corrected as stated.
No requirement was eased. The last column names the test or run that covers the finding. A run named ``test=NAME`` is
a run of the top-level testbench, and the bench's README lists them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The slice clock gate is closed while rendering is off, which is the reset default. A gate enable that powers up
       at 0, or a slice reset that arrives a cycle after the enable clears, lets no edge reach the slice during reset,
       so ``req_valid``, ``pix_valid`` and ``sts_`` stay unknown. The pyramid builder's gate does the same. A reset of
       ``clk`` alone in mid-frame stopped a slice with reads outstanding.
     - critical
     - Every functional clock-gate enable is forced on while its domain is in reset. Each reset is held for at least
       16 cycles. A slice's gate closes only when it has no read outstanding.
     - four-state check from all-unknown with both resets low for 20 cycles; ``test=reset_clk``
   * - R2
     - With 120 cycles of read latency and 128 cycles a chunk, one chunk of look-ahead gives a chunk period of about
       230 cycles outside the gaze window and 280 inside it, against the 204 that 0.626 pixels a cycle per slice
       needs. The read budget compared one slice's demand with the whole channel.
     - critical
     - Requests run at least two chunks ahead. Each window holds four chunk slots. The read budget is restated over
       four slices at the needed rate, 0.35 to 0.75 beats a cycle.
     - ``test=workload`` and ``test=tilt5`` throughput figures
   * - R3
     - A 256-bit beat needed two 128-bit writes into one level-1 or level-2 macro, so a 16-beat run needed 32 write
       cycles in 16. In the gaze window the sampler read all four level-0 banks every cycle and left no cycle for the
       next chunk's writes. ``fill_`` has no ready, so beats were lost.
     - high
     - A level-1 or level-2 beat is split over ``u_win1`` and ``u_win2`` at one address, a level-0 beat writes one
       word into each bank of its row parity, fill writes have priority, and the sampler keeps its last word per
       macro and waits a cycle on a conflict.
     - ``test=bursts`` with an assertion that every fill beat is written in the cycle after it arrives
   * - R4
     - At FF a flop launches in about 45 ps, the SRAM needs 50 ps of hold and 8 ps of uncertainty, so hold slack is
       already about -13 ps. Clocking the SRAM 40 ps later made it -53 ps, about four hold buffers on each of 5,004
       SRAM inputs, near the whole hold-buffer allowance.
     - high
     - SRAM clock pins are clocked about 50 ps (SS) and 30 ps (FF) before their input registers, and the slice's SRAM
       pairs are placed R180 and MX so that clock and address pins face the logic.
     - hold report at FF and SS into every SRAM input after the slice clock tree, and the hold-buffer area
   * - R5
     - On pass ``y = 4k + 1`` the level-2 row for display row ``4k + 4`` was computed from row ``y``, so a vertical
       ramp outside the gaze window came out at ``f(4k + 0.25)``, ``f(4k + 1)`` and ``f(4k + 2)`` on rows ``4k + 1`` to
       ``4k + 3``.
     - high
     - ``mesh_interp`` gives the coordinates of rows ``y``, ``2 ceil(y/2)`` and ``4 ceil(y/4)`` in every pass.
     - ``test=ramp``
   * - R6
     - A level-0 row is 8 KB. With the gaze at the centre, slice 0's last chunk needs column groups 119 to 128, a run
       over bytes 3,808 to 4,127 of the row, which AXI4 forbids.
     - medium
     - Base addresses are 4 KB aligned and a level-0 run ends at group 128.
     - assertion in the testbench's DRAM model on every AR and AW, with gaze windows across source column 1024
   * - R7
     - Fetching a bounding box per chunk multiplied the rows as soon as the footprint tilted. At 5 degrees the reads
       of a display row reached 104% of the channel.
     - medium
     - A run covers only the column groups that the chunk's samples touch in that row. The throughput figure is
       stated for meshes that magnify and tilt rows by at most 5 degrees.
     - ``test=tilt5`` throughput figure
   * - R8
     - Signed 12.4 vertices end at 2047.94, so an identity mesh (vertex 30 at 2048.0) or a 1% zoom-out wrapped to
       -2048 and the last mesh cell showed the opposite edge.
     - medium
     - Unsigned 12.4 with an offset of 1024, spanning -1024 to 3071.94.
     - ``test=zoom_out``

Notes of the first review, each taken into the plan:

* The 12-bit APB address space cannot map two 4 KB meshes, so meshes are written indirectly.
* The camera's four-beats-in-five limit works only with the level-1 row window split over its two macros by even and
  odd column. The level-2 window macro then runs at one access a cycle on its output rows.
* The SRAMs have a typical view only, so timing derates them by 10% and a read starts about 240 ps after the edge at
  the slow corner.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset of ``clk`` alone while camera 0 is at row 700 leaves the ISP holding a beat with ``tuser`` low. A port
       that waits for a frame start with ``tready`` low never moves that beat, and one that accepts at once writes
       the rest of the old frame from row 0. Enabling intake in mid-frame does the same.
     - high
     - After a reset, and while intake is off, the camera port accepts and discards beats until one has ``tuser``,
       which starts row 0.
     - ``test=cam_resync``, ``test=reset_clk``
   * - S2
     - A request carries no frame number. With new read bases selected for frame N+1, slice 1 asks for row 0 of N+1
       while slice 0 still asks for the last row of N, so one of them reads the wrong buffer. The gaze window and the
       blend weights can disagree within one slice in the same way.
     - high
     - An eye's next frame starts only when both its slices are idle and the display merge has sent the last beat.
       The eye's read buffer and configuration are applied together in that gap.
     - ``test=mesh_write`` (second part: read buffer and gaze changed while frame 0 renders)
   * - S3
     - With two frame buffers, a camera frame that completes just after a display frame starts lets software hand the
       displayed buffer to the camera, which then overwrites rows about 53 rows behind the display's reads for the
       rest of the frame.
     - high
     - Three frame buffers per eye, with the buffers in use readable in ``BUF_ACTIVE``, so software gives the camera
       only a buffer that is neither displayed nor selected for display.
     - ``test=workload`` (camera writes buffer 1 while buffer 0 is displayed, ``BUF_ACTIVE`` read back)
   * - S4
     - The mesh has one copy per eye. A mesh written during a frame reaches slice 1 after slice 0 has fetched the same
       mesh row, so the two halves disagree on vertex 15 at column 1920 for up to 128 rows.
     - medium
     - A mesh word commit is refused with ``PSLVERR`` unless the eye is idle with rendering disabled
       (``MESH_READY``). Software stops the eye, writes the mesh and starts it again.
     - ``test=mesh_write``

Review of the plain channel
---------------------------

The rule that the plain channel holds the repeaters and clock buffers of the nets along it (plan, "Plain channel")
was reviewed from the requirements and the changed sections of the plan, with the placed top of run r78 for the
geometry, by working cases through the rows, taps and straps in the channel, the repeaters against its sites, hold at
FF on the repeated nets, the fill latency, scan and the keep-out. Every finding below was shown with a failing case
and was accepted. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The first rule chose nets by their pins' places after global placement, when the timing-driven placement had
       split them with buffers and left some of those over a slice or in the channel, and the repair added more at the
       mouths afterwards. In r78, 89 nets between a strip and the spine had no repeater, among them 13 of the fill
       broadcast's 263 second-hop nets, and ``u_slice3/req_ready`` missed setup by 41.6 ps at placement.
     - high
     - The rule names its connections: the fill broadcast's second hop, from the first stage's fence to the second
       stage's fence, with the placement's buffers on them taken off before the repeaters go in. The flow's hop check
       fails on a second-hop pin that the first stage reaches other than through the channel's repeaters.
     - the flow's hop check on the placed top (seen to fail on r78's 13 nets); r80
   * - C2
     - A reach of 80 um from the channel's centre line splits each slice's request pins, which lie 78.8 to 81.3 um
       from it, so that the bits of one bus would be repeated or not.
     - medium
     - No reach: the request buses are not repeated, and only the named connections are.
     - r80
   * - C3
     - The floorplan check took its width limit from the flow's own setting, passed any buffer or inverter in the
       channel (a netlist inverter of the fill logic too), had no test of the repeaters and ran only on the placed
       top, before the clock feed's buffers exist.
     - medium
     - The check holds the width to the specification's 12 um and the flow's setting to it, accepts only the
       channel group's buffers besides taps and fill, and runs on the placed and the routed top in ``make signoff``.
       The repeaters are tested by the hop check (C1).
     - floorplan check seen to fail on a register, a logic cell and a channel of 13.03 um; ``make signoff``
   * - C4
     - "No segment longer than 100 um" did not hold once the middle repeaters were staggered (71 of 640 segments
       over 100 um, up to 106.5 um), and "64 rows (13 um)" were 48.
     - low
     - The plan gives segments of at most about 105 um and a step over 48 rows (13 um).
     - r80
   * - C5
     - The reason "its route can only run along the channel" was false: the slice blocks M1 to M6 only, the top's
       M7 runs over the slices, and a request net forced into the channel ran 319.5 um against 216.7 um over the
       slice.
     - low
     - Only the fill broadcast's second hop and the north clock feed, which run along the channel in any case, are
       repeated there. Other nets run over the slices on M7 or along the channel, as the router finds them.
     - r80

The fixes of C2 and C5 did not hold on the routed layout. With only the fill broadcast repeated, the slices' requests
and the arbiter's grants ran 220 to 280 um along the channel unrepeated, and sign-off's setup missed by 98.6 ps
(r85). Every net between the north strip and the spine or the slices' port edges now gets a chain in the channel,
named by its connections rather than by a reach, so that a bus is repeated whole (r86, r87).

Checked without a fault: the channel's width (11.952 um), its 1,508 rows of 183 sites with a tap at both ends, the
M1 and M2 rails in every row and one M7 strap of each rail in the channel; the repeaters against the channel's sites
(40% in the fullest band of 48 rows); hold at FF on the fill broadcast's second hop and on the slices' outputs to the
arbiter by hand bounds; the three-cycle fill latency (the repeaters add no stage, and the hop check passes); the scan
chains and the keep-out, which the change leaves as they were. The review did not time the new layout on extracted
parasitics, check the static drop of the channel's rows, or run DRC or LVS; runs r80 and later do.
