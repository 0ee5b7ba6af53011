r106 to r116: both levels laid out again from the patched RTL
==============================================================

Release 1.1 first took the frame-buffer guard as a functional ECO on the routed top of 1.0 (r103 to r105). Four RTL
faults then had to be mended in the slice and in the top, so both levels are laid out again from the frozen RTL with
every patch of ``eco/`` applied (``make src``), and the ECO's scripts leave the flow. All runs below are ``make
gds-slice views-slice`` and ``make gds-top`` at 8 threads on this machine, each judged by ``make flat-timing
clock-targets`` and, where the row says so, by sign-off.

The mends
---------

The four faults and their mends are in the commit message of ``eco/mends.patch``. Each new run of the bench fails on
the released RTL and passes on the mended one (run lines with a Verilator build as sign-off makes it):

.. list-table::
   :header-rows: 1

   * - run line
     - released RTL
     - mended RTL
   * - ``workload,intake``
     - fails: camera 0.548 pixels a cycle; intake 0.586 over 20,000 cycles
     - passes: camera 1.074; intake 1.350 over 20,000 cycles and 1.144 over all frames; mean write burst 2.99 beats
   * - ``tilt5``
     - fails: camera 0.521
     - passes: camera 1.080
   * - ``ramp,minify``
     - fails: display 0 sends no beat, display 1 stops at beat 121, ``MESH_READY`` never returns
     - passes: both frames, about 13,000 cycles each, ``ERR`` 0x60
   * - ``gaze_edge,stale``
     - fails: 28 wrong pixels, eye 0 lines 32 to 34
     - passes
   * - ``bursts,err_events``
     - fails: bits 2 and 5 are lost after the clear
     - passes

The hang was also probed outside the bench's runs, on 632 runs of minifying meshes (scales 1.2 to 3.0, rotations 0 to
90 degrees, gaze window off and over the whole display, reads at 120 cycles and at 20 to 40 with gaps and interleaving,
displays 256 and 512 wide): none hangs on the mended RTL, and 196 hang on the released one, each with the walker in
``ALLOC`` and the level-2 output queue full. Those probes used a scratch copy of the bench and are not committed. In one
of them (level-1 chunks at 2.0 times) the design and the model disagree on which chunks clamp near the 16-row limit:
the design sets only eye 0's clamp bit where the model expects both, and its pixels of eye 1 equal the unclamped image.
That was not followed further.

Sign-off's function checks on the patched RTL (``--only lock,design,bench,coverage,mutants``): design 14 of 14 and
bench 16 of 16 at the top, design 14 of 14 and bench 15 of 15 at the slice, coverage passing, and the draws of mutants
passing at both levels. The survivors and what shows that they change no output:

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - why no case catches it
   * - slice
     - ``bilinear.sv:81``, bit 3 of the product
     - as in 1.0; ``make prove-survivor``
   * - slice
     - ``fpb_slice.sv:142``, ``src_fresh`` stuck at 1
     - it matters only when an event register is 1 as the slice's clock gate closes; in 302 closures over the twelve
       run lines both registers were 0, and four further runs with every read answered by SLVERR and rendering
       stopped after a frame pass with the mutant too. Argument and simulation only, no proof
   * - top
     - ``window_lane.sv:133``, the reset write of ``tag[2]`` forced in ``u_pyr1.u_lane2``
     - the shift write of the same register comes later in the block and wins; ``make prove-lane-tag``, a Yosys SAT
       proof of the module with every register cut, shows outputs and next states equal (a variant in which the
       forced write comes last gave a counterexample)
   * - top
     - ``sample_coarse.sv:196``, ``emit_pass_last`` inverted in slice 2
     - no bit of ``emit_pass_last`` lies on a path to an output of the slice (``make prove-pass-last``, a cone of
       the outputs at bit level; ``make prove-pass-last-bad`` must find stage b's piece-last flag in it); only the
       stream-order assertions read it
   * - top
     - ``write_stream.sv:89``, ``lane`` resets to 1 (eye 1, level 0)
     - the first pixel after a reset comes with the frame start, which sets the position to 0, and until then the room
       check gives the same answer for a lane of 0 and of 1. Argument only
   * - top
     - ``fetch_ctl.sv:119`` and ``fetch_level.sv:624``
     - as in 1.0 (README, "Open")

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r106
     - guard patch only (the slice is 1.0's RTL), top laid out anew
     - flat setup -20.9 ps (10 endpoints, the first hops from ``scan_in`` and the AXI read inputs), flat hold -5.5 ps
       (10 write address outputs); clock targets 11 of 11. Sign-off ``--only slack,electrical,clocks``: setup -9.0 ps
       from ``scan_in[3]``, and ``m_axi_bvalid`` feeds logic with no buffer
   * - r107
     - each port whose buffer the placement's repair took away gets one again; a first flat ECO: delay cells on flat
       hold misses, hold buffers taken out and drivers made stronger on flat setup misses
     - flat hold +7.2 ps, setup -23.6 ps (15); the setup part took out a port buffer once and its stronger drivers
       slowed their neighbours, so it was dropped
   * - r108
     - mended RTL at both levels; the flat ECO measures how much later the flat port reference is than the top's own
       (16.8 ps at SS) and repeats the routed repair against budgets shifted by that
     - slice: sign-off slack, electrical and clocks pass (+32.4 / +7.6 ps). Top: flat setup -18.7 ps (124, from
       ``m_axi_wready``), hold +4.9 ps; insertion 680 ps and skew 171.5 ps at SS, over the targets: an SRAM's lead
       buffer hung on the pyramid gate's own output net, 200 um away, and the weak gate slowed all 1,726 registers
       behind it by about 100 ps
   * - r109
     - SRAM lead buffers never on a clock gate's own net; the flow's port budgets shifted by 20 and 5 ps from the start
     - flat setup -48.8 ps (183): the first hops from ``scan_in`` up the spine to the quad centre, 15 repeaters and one
       long bare stage; hold +4.6 ps
   * - r110
     - chains start on a head flop fenced beside their pin in the south strip (script not kept)
     - the hop from ``scan_in`` became short but took seven hold buffers in the top's own reading (flat read +106 ps of
       hold there), setup -29 ps; the heads' functional paths grew to -68.6 ps and hold fell to -5.1 ps. Dropped
   * - r111
     - slice of r108, whole sign-off
     - every check passes but ``goals``: the outline of 36,947 um2 passes the specification's 36,700 (``record``
       differs from 1.0's figures, as expected)
   * - r112
     - slice at 54.5% utilization
     - outline 183.924 x 198.720 um, 36,549 um2; the flow's setup +46.9 ps
   * - r113
     - top on r112's slice, no initial shift of the budgets
     - clock targets 11 of 11 (insertion 593.7 ps, skew 87.6 ps at SS), flat hold +6.1 ps, flat setup -25.3 ps on 42
       endpoints, every one from ``m_axi_wready`` into the write data and burst count registers, which in flat timing
       are clocked 26 ps before the slices' registers
   * - r114
     - the write data registers, which ``m_axi_wready`` loads through their enable, clocked two delay buffers later
     - flat setup +0.4 ps, hold +1.9 ps; insertion 624.2 ps and skew 117.4 ps at SS, at those registers
   * - r115
     - one delay buffer instead of two (commit ``3b61aaa``)
     - flat setup +0.4 ps (from ``m_axi_wready`` into a burst count; +3.3 ps into the write data), hold +3.6 ps;
       clock targets 10 of 11: insertion 606.7 ps at SS at the write data registers (595 ps), skew 94.3 ps; the flat
       ECO measured a shift of 11.6 ps of input setup and 1.3 ps of output hold and found no hold miss; scan shift 17
       chains pass, floorplan checks and the four-state check pass
   * - r116
     - whole sign-off of r112's slice, with ``--record``
     - ``SIGNOFF PASS fpb_slice: 28 passed``; setup +53.0 ps, hold +11.7 ps, 51.3 mW on the workload run with 120-cycle
       write responses; scan shift 4 chains pass
   * - r117
     - whole sign-off of r115's top, with ``--record`` (98 minutes at ``-j 6``)
     - ``SIGNOFF FAIL fpb_top: 28 passed; failed: rtl``: setup +8.5 ps, hold +8.7 ps, 305.4 mW, slack 36 of 36,
       clocks 16 of 16, electrical, LVS, IR, routing, DRC (default seed), levels and goals pass. The RTL check stopped
       with ``read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2``: the write streams' slots,
       an unpacked array written from one process per slot, were read as a memory
   * - r118
     - slots as one packed array (commit ``5e13829``); the netlist differs only in the names of the 960 slot registers,
       and sign-off's ``--only design,bench,rtl`` passes on it
     - flat setup +2.3 ps, hold +5.6 ps; clock targets 10 of 11: insertion 597.5 ps at SS at the write data registers,
       skew 79.9 ps
   * - r119
     - whole sign-off of r118's top, with ``--record`` (95 minutes at ``-j 8``)
     - ``SIGNOFF FAIL fpb_top: 28 passed; failed: levels``: setup +7.8 ps, hold +11.0 ps, 305.4 mW, ``rtl`` passing;
       ``levels``: ``build/signoff/fpb_slice/report.json says PASS, but changed since: build/src/rtl/write_stream.sv``,
       since the slice's run r116 lists the top's RTL files too and the slots changed after it

Flat timing of r118 by group, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup, SS
     - hold, FF
   * - all paths
     - +2.3
     - +5.6
   * - into the SRAMs
     - +161.4
     - +16.0
   * - out of the SRAMs
     - +105.0
     - +142.6
   * - top to slice
     - +5.3
     - +63.4
   * - slice to top
     - +100.0
     - +35.8
   * - fill broadcast into the slices
     - +240.4
     - +82.0

The paths from ``m_axi_wready`` are the ones that decide setup, and the AXI read inputs, as in 1.0, decide hold.
Insertion delay and flat setup from ``m_axi_wready`` pull against each other through the clock of the write data
registers, and r113 to r115 and r118 show that no count of delay buffers meets both with margin: the load enable's
buffer tree to 256 registers is too deep for the 500 ps budget with those registers clocked at the domain's mean.

Not run on 1.1: ``make signoff`` as a whole from a clean checkout, ``signoff run --release`` at either level, the
hand-off views of 1.1, ``drc`` with further seeds.
