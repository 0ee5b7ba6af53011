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
     - The enables of the slice, level-0 sampling and pyramid-builder gates are forced on while the main domain is in
       reset (plan, "Clocks, resets and modes"). Each reset is held for at least 16 cycles. A slice's gate closes only
       when it has no read outstanding.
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

Review of the frame-buffer guard
--------------------------------

The frame-buffer guard of release 1.1 was reviewed from the requirements and the changed sections of the interface
document ("Clocks and resets", "Camera ports", "Register map", "DRAM layout"), with the plan's clocks and crossings for
context. Each case was worked through the text and then through the ECO's RTL patch as applied to a copy of the
frozen RTL (``cam_rx``, ``cam_path``, ``fpb_top``, ``status_gather``, ``status_cross``, ``request_cross``,
``cfg_cross``, ``apb_regs``, ``frame_ctl``). The cycle-level cases were also run in a small simulation of the
patched ``fpb_top`` with a 32 x 8 camera frame, an eye held in its frame by unanswered reads, and probes on the
guard, the status gather, the crossing and ``ERR``. The findings below each come with their failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - No run exercises the guard. Every run of the testbench selects write and read buffers 1 and 0, 2 and 0, or 2
       and 1 per eye, the only other ``BUF_SEL`` value (``0xff``) is written with intake off, and the ECO has no
       test patch. No run makes ``WR_SEL`` equal a buffer that its eye reads while the camera is enabled, so
       ``ERR`` bits 8:7 are never set. A mutant that ties the refusal to 0, drops either of its two terms or swaps
       the eyes passes every run.
     - major
     - Add a run to the testbench as the ECO's test patch, written from the interface document, with the cases
       of the ``test=buffer_guard`` column. The ECO's mutant check must then leave no survivor in the guard.
     - ``test=buffer_guard``: eye 0 held in a frame from buffer 1, then ``REND0_EN`` cleared and ``RD_SEL0``
       moved, camera 0 offering a frame on buffer 1 (refused by the ``RD`` field); ``REND0_EN`` set with
       ``WR_SEL0 = RD_SEL0`` (refused by ``RD_SEL``); both cameras refused in one cycle; ``WR_SEL1`` and
       ``RD_SEL1`` written as 3; a disabled camera and camera 1 on eye 0's indices (not refused). For each refused
       frame it checks that no AW or W beat comes from the camera, ``tready`` stays high over all its beats,
       ``CAM_ACTIVE`` stays low, ``FRAMES`` and the ``WR`` field keep their values and ``ERR`` shows exactly the
       camera's bit. The next frame, after ``BUF_SEL`` is corrected, must be taken in and its pyramid match.
   * - G2
     - "Clocks and resets" says that a refusal that has not yet crossed when ``rst_n`` falls is lost. The status
       crossing's request falls only at the fourth ``clk`` edge after ``rst_n`` falls (two synchronizer stages,
       the clear of the stretch counter, then the request register), and its hold register has no reset, so a
       ``pclk`` synchronizer that has already sampled the request delivers the word after the fall. In the
       simulation, with ``rst_n`` falling 48 to 75 ``clk`` cycles after a refused first beat, the flag was in the
       hold register with the request up and not yet in ``ERR``, and ``ERR`` read ``0x080`` after the reset. At 44
       to 47 cycles, with the request just raised, it was lost. A camera also still accepts, and can refuse, a
       first beat in the three cycles
       after ``rst_n`` falls, before the internal reset acts.
     - minor
     - Reword the paragraph: a refusal still in the camera logic or the status gather when the main domain's
       internal reset acts is lost, one whose status transfer has been launched may still reach ``ERR``, and
       which of the two happens to a refusal made within a stated number of ``pclk`` cycles before ``rst_n``
       falls is free.
     - ``test=reset_clk`` extended: ``rst_n`` falls at every offset from 0 to 120 ``clk`` cycles after a refused
       first beat of camera 0. After the reset, bit 7 must be 1 when the fall came later than the bound of G5,
       either value is accepted inside it, and bit 8 must stay 0 throughout.
   * - G3
     - A refused first beat that carries ``tlast``. "Camera ports" lists an early ``tlast`` on the first pixel of a
       frame as a protocol error, and a refused frame is still a frame whose first beat is pixel (0, 0). The RTL
       checks only beats of frames taken in, so it sets bit 7 alone (simulated, ``ERR`` = ``0x080``). The same beat
       taken in sets bit 0 alone (``0x001``). The text does not say which flag, or whether both, are set.
     - minor
     - State in "Camera ports" that the beats of a refused frame, like those of a disabled camera, are not checked
       for protocol errors, so a refused first beat with ``tlast`` sets only the buffer-conflict flag.
     - ``test=cam_resync`` extended: an early ``tlast`` on a refused first beat must give bit 7 only, and on a first
       beat taken in bit 0 only.
   * - G4
     - The guard's first term names the ``RD`` field of ``BUF_ACTIVE`` and ``REND_ACTIVE``, which are the APB-side
       copies and change only with a status transfer, while the RTL compares with the eye's own state in the main
       domain (``frame_ctl``'s ``rd_active`` and ``rend_active``). "At its first beat" and "when its first beat
       arrives" also leave open whether the cycle is that of ``tvalid`` or of acceptance. After a frame taken in,
       a first beat is presented with ``tready`` low until the writes drain, and the RTL judges it in the cycle in
       which it is accepted. A testbench that predicts the outcome from ``STATUS`` and ``BUF_ACTIVE`` reads, or
       from the cycle in which ``tuser`` appears, mispredicts near an eye's frame start or end and across a drain.
     - minor
     - Say that the guard judges in the cycle in which the first beat is accepted, against the eye's rendering state
       in the main domain, which ``REND_ACTIVE`` and ``BUF_ACTIVE`` show after the next status transfer, and that
       a first beat accepted close to an eye's frame start or end may be judged with either state.
     - ``test=buffer_guard``: first beats placed in mid display frame must follow the rule exactly. One first beat
       placed at an eye's frame end, and one held through a drain while ``BUF_SEL`` changes, may go either way but
       must be consistent (refused with no writes and the flag, or taken in with its pyramid written to the
       latched ``WR`` buffer and no flag).
   * - G5
     - The text gives no bound on the time from a refused first beat to its flag in ``ERR``, so the W1C rule ("the
       same rule when a refusal and its clear meet in one cycle") and the reset windows of G2 cannot be aimed at
       from the ports. In 24 simulated trials the flag arrived 2 to 8 ``pclk`` cycles after the first beat. A flag
       that just misses a transfer waits for that transfer's full handshake and then its own, about ten ``pclk``
       cycles by a count of the synchronizer stages (not simulated).
     - minor
     - Give the bound once, in "Register map" or under the status transfers, as ``pclk`` cycles from the cycle in
       which the first beat is accepted, derived in the plan from the status crossing's stages.
     - ``test=buffer_guard``: ``ERR`` polled from the first beat must show the flag within the bound. A write of 1
       to bit 7 is swept from 0 to the bound plus two ``pclk`` cycles after the beat, and after each write the bit
       must be 1 when the write completed before the earliest arrival, 0 when it completed after the bound, and
       either value in between.
   * - G6
     - The guard compares buffer indices, not addresses, and nothing requires the buffers' bases to differ. All six
       ``BUF_BASE`` registers reset to 0. With eye 0's buffers 1 and 2 at one base, ``WR_SEL0 = 2`` and
       ``RD_SEL0 = 1`` pass the guard while the camera writes the lines that the eye reads. "Each eye has buffers of
       its own" is a rule for software, not a property that the block checks.
     - minor
     - State in "DRAM layout" that the six buffers must not overlap, each spanning 21 MB (``0x150_0000``) from its
       base, and that the guard compares indices only.
     - ``test=buffer_guard``: two indices of one eye given the same base, with ``WR_SEL`` on one and the eye
       reading the other, must be taken in with no flag, which pins the index comparison.
   * - G7
     - The usual flip is one ``BUF_SEL`` write that points ``RD_SEL`` at the buffer just completed (X) and
       ``WR_SEL`` at a free one (Y). If the camera's next first beat is accepted before that write reaches the main
       domain, the frame is taken in on X (``RD_SEL`` still names the old buffer), and the eye then starts its
       next frame on X while the camera writes it. Nothing is refused and no flag is set. Turning rendering on from
       camera-only use (``WR_SEL0 = RD_SEL0 = 0``) meets the same race, and with ``CTRL`` written before
       ``BUF_SEL`` every camera frame that starts in between is refused and sets bit 7. "DRAM layout" forbids the
       selection but gives software no way to know when it is safe.
     - minor
     - Give the safe order in "DRAM layout": write ``WR_SEL`` alone, wait until the ``WR`` field of ``BUF_ACTIVE``
       shows the new buffer, and only then select the old one for display or set ``RENDn_EN``. A read-side check
       at the eye's frame start would go beyond the requirement of this release.
     - ``test=buffer_guard``: the single-write flip timed to reach the main domain after the camera's next first
       beat must show the documented outcome (frame taken in, no flag). The safe order must give a display frame
       of the completed buffer with no write into it during the frame (the DRAM model's region check).
   * - G8
     - In the patch as first committed the two new flags entered the status word next to the seven old ones, so
       every field above them (frames, ``BUF_ACTIVE``, ``CAM_ACTIVE``, ``REND_ACTIVE``, ``MESH_READY``) moved up two
       bits in the crossing's hold register and in the receive side's slicing. Both sides agreed, so the function
       was right, but 46 flops of the routed top's hold register changed meaning, which made the functional ECO
       larger than the guard needs.
     - minor
     - Done during this review: the revised patch puts bits 8:7 above the word of release 1.0, so every old bit
       keeps its place. The rest of the patch is unchanged.
     - equivalence of the ECO's database with the patched RTL, and ``test=axi_err`` and ``test=workload`` reading
       every field of ``STATUS``, ``BUF_ACTIVE``, ``FRAMES`` and ``ERR``

Checked without a fault:

* A refusal against the displayed buffer (``RD`` field 1 with ``REND_ACTIVE`` set, ``REND0_EN`` cleared and
  ``RD_SEL0`` moved to 2, ``WR_SEL0 = 1``) gives no AW or W beat, ``CAM_ACTIVE`` 0, ``FRAMES`` and the ``WR`` field
  unchanged and ``ERR`` ``0x080`` (simulated).
* A refusal against ``RD_SEL`` alone (``REND0_EN`` set, ``WR_SEL0 = RD_SEL0 = 2``, eye rendering from 1) gives
  ``0x080``, and ``WR_SEL0 = 0`` with the same eye is taken in (simulated).
* With the eye idle, or between frames, the ``RD_SEL`` term alone covers it, because an eye starts only with
  ``RENDn_EN`` set and latches ``RD_SEL`` (read in ``frame_ctl``, not simulated with the eye idle).
* An eye that starts on the camera's buffer in the cycle of the camera's first beat is caught by the ``RD_SEL``
  term in that cycle and by the ``RD`` field from the next (read).
* A ``BUF_SEL`` write reaching the main domain around the first beat, tried at five offsets from the crossing's
  receive pulse, is judged and latched with the same register values, and the change takes effect between two
  adjacent cycles (simulated). ``CTRL`` and ``BUF_SEL`` change in one register update, in the same cycle as the
  eye's start logic sees ``RENDn_EN`` (read).
* A frame already taken in is never stopped, since the refusal is looked at only in the idle state (read).
* ``presetn`` alone, falling 0 to 399 ``clk`` cycles after a refused first beat: the first access after the reset
  and a later one read ``ERR`` as 0. Intake is disabled in the main domain about three ``pclk`` and three ``clk``
  cycles after the fall, and a flag that arrives while the APB side is in reset is dropped (simulated and read).
* ``rst_n`` alone: a flag in ``cam_rx``, the status gather or the pending register at the fall is lost, and a flag
  already in ``ERR`` is kept. A refused first beat held over the reset is accepted in the first cycle in which
  ``tready`` rises and is judged with the kept settings (simulated).
* W1C: when a flag and the write of 1 meet in one ``pclk`` cycle the flag stays set, a clear one cycle after the
  flag clears it, and a flag after the clear stays set (24 offsets simulated).
* The status word is 55 bits wide, the send and receive slicing agree in both revisions of the patch, the hold
  register loads only at launch while request and acknowledge are low, and the qualified-crossing entry covers the
  whole register. ``ERR`` bits 6:0 keep their places, bit 7 is camera 0 and bit 8 camera 1, and bits 31:9 read 0.
* Both cameras refused in one cycle give ``0x180``, and ``WR_SEL1`` and ``RD_SEL1`` written as 3 read back as 2,
  compare equal and refuse (simulated).
* A disabled camera on a conflicting buffer gives no flag and no write, and camera 1 is not compared with eye 0's
  buffers (simulated).
* Over a refused frame ``tready`` stays high, because the port stays idle (read in ``cam_rx``). Consecutive refused
  frames each set the flag, and the next ``tuser`` is judged again and taken in once ``BUF_SEL`` is corrected
  (simulated).
* The drain rule: a refused frame writes nothing, so the frame after it does not wait, and a first beat after a frame
  taken in is judged in its cycle of acceptance after the drain (read).
* Camera-only intake from the reset defaults is not refused and counts in ``FRAMES`` (simulated).
* No existing run of the testbench selects a conflicting buffer, so the runs of release 1.0 should see no refusal
  (read, not run).

Not checked: setup and hold of the new path from the configuration copy and ``frame_ctl`` into the camera's frame
start, which can add a gate behind the camera's ``tvalid`` input, on the ECO's database at either corner; the ECO's
layout, equivalence, clock-domain crossing check, four-state check and scan. The runs of release 1.0 were not
run on the patched RTL. The simulation is two-state, so the synchronizers' metastable outcomes in G2 were not
explored, and the latency bound of G5 is counted, not measured.

The "covered by" column above gives the test that each finding asked for. The fixes of G2 to G7 went into the
interface document, sections "Clocks and resets", "Camera ports" and "DRAM layout", and G8 into the RTL patch before
the ECO was laid out. The tests as written in the ECO's test patch cover the findings as follows (the bench's README
describes each run):

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - G1
     - ``test=guard_steps``: ten steps of the model's case ``guard``, refusals by the ``RD`` field and by ``RD_SEL``,
       free buffers, the next ``tuser`` after a refusal, disabled cameras, idle eyes, one eye's rendering alone, with
       ``ERR``, ``FRAMES``, ``BUF_ACTIVE``, ``CAM_ACTIVE``, ``tready``, the DRAM writes and the pyramids checked per
       step. Of eleven mutants of the guard made by hand, nine are caught, one is equivalent and one survives (see
       G5). Sign-off's own draw placed no mutant in the guard.
   * - G2
     - ``test=guard_reset_clk`` at one offset: a kept flag survives ``rst_n`` and the pending one may read either
       value, as the interface now allows. The sweep of 0 to 120 cycles was not written.
   * - G3
     - not covered: no run offers a refused first beat with ``tlast``.
   * - G4
     - ``test=guard_sweep``: first beats of both cameras released at every cycle from 0 to 72 after a ``BUF_SEL``
       and after a ``CTRL`` write, each outcome the old or the new value for both cameras together, and a frame
       taken in before the write completing.
   * - G5
     - ``test=guard_race``: the clear of bit 7 placed at 17 points from 132 cycles before to 60 cycles after the
       refused first beat, both orders seen. The same-cycle case, where the set must win, cannot be seen at the ports,
       and a mutant that lets the clear win survives.
   * - G6, G7
     - rules for software in the interface document; no run checks them.
   * - G8
     - the ECO's equivalence with the patched netlist in sign-off, and ``test=axi_err`` and ``test=workload``, which
       read every status field.
