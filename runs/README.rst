Runs
====

Every layout, bench and sign-off run that decided something has a row here, in the order in which it was made. Setup
and hold slacks are worst negative or worst slacks in ps at the corner named, from the flow's own reports unless the
row says sign-off. Placed timing uses ideal clocks with the SRAM clock offset of the plan and the derates and
uncertainty of the specification. Overflow is the global router's total overflow. Area is the standard-cell area
without SRAMs. A dash means the figure does not exist at that stage. Runs with a record have their own file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - setup WNS / TNS (SS)
     - hold (FF)
     - overflow
     - DRC
     - area, um2
     - record
   * - r01
     - slice
     - ``2f1f2a9``
     - placement
     - -302 / -
     - -
     - -
     - -
     - 9,000
     - ``r01_slice_place.rst``
   * - r02
     - slice
     - ``5a96ca9``
     - placement
     - +23.3 / 0
     - +27.8 into SRAMs
     - 0
     - -
     - -
     - ``r01_slice_place.rst``
   * - r03
     - top
     - ``746300b``
     - placement
     - clk -485, then -163 / -; pclk -738
     - -
     - 3
     - -
     - -
     - ``r03_top_place.rst``
   * - r04
     - top
     - ``c11bfee``
     - placement
     - clk -15.4 outside scan ports, -317.9 / -432.1 with them; pclk -737.9 / -22,900
     - +29.9 into SRAMs
     - 1
     - -
     - -
     - ``r03_top_place.rst``
   * - r05
     - top
     - ``9cfaa73``
     - mutants, workload run only
     - -
     - -
     - -
     - -
     - -
     - ``r05_mutants.rst``
   * - r06
     - slice
     - ``feec02b``
     - placement
     - +52.6 / 0
     - +26.7 into SRAMs
     - 0
     - -
     - 8,009
     - ``r06_slice_replace.rst``
   * - r07
     - top
     - ``ac957c4``
     - placement
     - clk -22.6 / -166.0; pclk +3,716 / 0
     - +29.9 into SRAMs
     - 5
     - -
     - -
     - ``r07_top_replace.rst``
   * - r08
     - top
     - ``a5b4911``
     - placement
     - clk -89.1 / -483.4; pclk +3,788 / 0
     - +25.5 into SRAMs
     - -
     - -
     - -
     - ``r07_top_replace.rst``
   * - r09
     - slice
     - ``bc748d0``
     - clock tree
     - +16.1 / 0
     - +9.1, +18.5 into SRAMs
     - -
     - -
     - -
     - ``r09_slice_route.rst``
   * - r10
     - slice
     - ``ddb3709``
     - detailed route, GDS
     - +32.5 / 0
     - +11.5, +19.0 into SRAMs
     - 0
     - 0 router violations
     - 8,597
     - ``r09_slice_route.rst``
   * - r11
     - top
     - ``685856e``
     - placement
     - clk +22.3 / 0; pclk +3,685 / 0
     - +24.5 into SRAMs
     - 8
     - -
     - -
     - ``r11_top_close.rst``
   * - r12
     - both
     - ``c36e41d``
     - landing test: bench and mutants of both levels
     - -
     - -
     - -
     - -
     - -
     - ``r12_function.rst``
   * - r13
     - slice
     - ``a4e7dfa``
     - full sign-off run on the routed slice of r10
     - sign-off: slack, clocks, electrical pass
     - sign-off: pass
     - -
     - see record
     - -
     - ``r13_slice_signoff.rst``
   * - r14
     - slice
     - after ``4880628``
     - full sign-off run
     - sign-off: pass
     - sign-off: pass
     - -
     - see record
     - -
     - ``r14_slice_signoff.rst``
   * - r15 to r27
     - top
     - ``6542f8e`` to ``f0ea1c6``
     - clock tree, routing, GDS
     - -16.9 to +8.1 (flow)
     - +10 to +15 (flow)
     - -
     - 0 router violations
     - -
     - ``r15_top_route.rst``
   * - r21
     - slice
     - before ``0b967ed``
     - full sign-off run, figures recorded
     - sign-off: pass
     - sign-off: pass
     - -
     - see record
     - -
     - ``r14_slice_signoff.rst``
   * - r28
     - top
     - before ``0b967ed``
     - sign-off's structure, electrical, slack and layout checks
     - sign-off: pass
     - sign-off: pass
     - -
     - -
     - -
     - ``r15_top_route.rst``
   * - r29
     - top
     - ``0b967ed``
     - detailed route, GDS; flat timing
     - flat: +4.3 / 0
     - flat: +1.6
     - -
     - 0 router violations
     - -
     - ``r15_top_route.rst``
   * - r31
     - both
     - ``0b967ed``
     - clean rebuild of both levels to GDS; flat timing
     - flat: +4.3 / 0
     - flat: +1.6
     - -
     - 0 router violations
     - 8,597 slice
     - ``r31_top_signoff.rst``
   * - r32
     - top
     - uncommitted: ``0b967ed`` with the SRAM clock allowance
     - detailed route, GDS; flat timing
     - flat: -24.4 / -1,960
     - flat: +11.5
     - -
     - 0 router violations
     - -
     - ``r31_top_signoff.rst``
   * - r33
     - slice
     - ``0b967ed``
     - full sign-off run, figures recorded
     - sign-off: +41.2 / 0
     - sign-off: +11.0
     - -
     - sign-off: pass
     - 8,598
     - ``r14_slice_signoff.rst``
   * - r34
     - top
     - layout of r32
     - sign-off's timing, electrical and structure checks
     - sign-off: -50.8
     - sign-off: -6.2
     - -
     - -
     - -
     - ``r31_top_signoff.rst``
   * - r35
     - top
     - uncommitted: via resistance, fill nets on M6 and M7
     - detailed route, GDS; sign-off checks
     - sign-off: -64.0
     - sign-off: -24.8
     - -
     - 0 router violations
     - -
     - ``r31_top_signoff.rst``
   * - r36
     - top
     - uncommitted: OpenROAD extraction, north allowance 36 ps
     - detailed route, GDS; sign-off checks
     - sign-off: met; flat -9.1
     - sign-off: -10.1
     - -
     - 0 router violations
     - -
     - ``r31_top_signoff.rst``
   * - r37
     - top
     - uncommitted: fill nets on M4-M5 and M6-M7 in turn
     - detailed route, GDS; flat timing
     - flat: -58.5
     - flat: -31.5
     - -
     - 0 router violations
     - -
     - ``r31_top_signoff.rst``
   * - r38
     - top
     - uncommitted: fill nets on M3 to M5
     - detailed route, stopped
     - flow: -86.5
     - flow: +10.6
     - -
     - -
     - -
     - ``r31_top_signoff.rst``
   * - r39
     - top
     - uncommitted: north allowance 54 ps, hold margin 10 ps
     - detailed route, GDS; sign-off checks
     - sign-off: met; flat -5.3
     - sign-off: -6.2
     - -
     - 0 router violations
     - -
     - ``r31_top_signoff.rst``
   * - r40
     - top
     - ``2f2a27f``
     - detailed route, GDS; sign-off checks; flat timing
     - sign-off: met; flat +3.4 / 0
     - sign-off: met; flat -4.1
     - -
     - 0 router violations
     - 43,309 with the slices
     - ``r31_top_signoff.rst``
   * - r41
     - top
     - ``2f2a27f``, layout of r40
     - full sign-off run, figures recorded
     - sign-off: met
     - sign-off: met
     - -
     - routing passes; 4 shorts in lvs
     - -
     - ``r41_top_signoff.rst``
   * - r42
     - top
     - uncommitted: smaller leaf clusters in every region
     - detailed route, GDS in a separate build; flat timing
     - flat: -16.0 / -142.5
     - flat: -0.3
     - -
     - 0 router violations
     - -
     - ``r31_top_signoff.rst``
   * - r43, r44
     - top
     - ``ca92862``, layout of r40
     - sign-off's crossings, equiv and rtl checks
     - -
     - -
     - -
     - -
     - -
     - ``r41_top_signoff.rst``
   * - r45
     - top
     - uncommitted: smaller leaf clusters in the north region only
     - detailed route, GDS in a separate build
     - flow: -76.5
     - flow: +18.0
     - -
     - 0 router violations
     - -
     - ``r31_top_signoff.rst``
   * - r47
     - slice, top
     - uncommitted: first tie-cell step, assertion flags, new top grid
     - both levels to GDS; sign-off's electrical, slack, clocks, ir, lvs, gatesim on the top
     - sign-off: -10.8
     - sign-off: met
     - -
     - 0 router violations; no LVS short
     - -
     - ``r47_top_repairs.rst``
   * - r48, r49
     - top
     - uncommitted: ECOs on r40's routed database
     - channel nets routed again; OpenROAD SPEF and the project's slew view
     - -
     - -
     - -
     - 0 router violations
     - -
     - ``r47_top_repairs.rst``
   * - r50
     - slice, top
     - ``c740df5`` (slice); uncommitted top with the ECO before the repair
     - slice to GDS and views; its full sign-off run; top stopped at the routed repair
     - slice sign-off: +64.6
     - slice sign-off: +11.6
     - -
     - slice 0; top 2,349 left
     - 8,589 (slice)
     - ``r47_top_repairs.rst``
   * - r51
     - top
     - uncommitted: without the ECO
     - detailed route, GDS; sign-off's electrical, slack, clocks, ir, lvs
     - sign-off: -16.9
     - sign-off: met
     - -
     - 0 router violations
     - -
     - ``r47_top_repairs.rst``
   * - r52
     - top
     - uncommitted: clock buffers join their sinks' fence
     - detailed route, GDS; sign-off checks; flat timing
     - sign-off: -16.7; flat -19.0 / -82.6
     - flat: -0.7
     - -
     - 0 router violations
     - -
     - ``r47_top_repairs.rst``
   * - r53
     - top
     - uncommitted: north allowance 72 ps
     - detailed route, GDS; sign-off checks; flat timing; an ECO test
     - sign-off: -6.1; flat -10.9 / -80.7
     - flat: +9.7
     - -
     - 0 router violations; ECO 3,300 left
     - -
     - ``r47_top_repairs.rst``
   * - r54
     - slice
     - ``c740df5``, layout of r50
     - sign-off's slack check with ``--record``
     - sign-off: +64.6
     - sign-off: +11.6
     - -
     - -
     - -
     - ``r47_top_repairs.rst``
   * - r55
     - top
     - ``1837745``, built from its settings before the commit added comments
     - detailed route, GDS; sign-off checks; flat timing; clock targets; scan shift
     - sign-off: met; flat +0.9 / 0
     - sign-off: met; flat +8.8
     - -
     - 0 router violations
     - 43,061 with the slices
     - ``r47_top_repairs.rst``
   * - r56
     - slice
     - ``c740df5``, layout of r50
     - full sign-off run
     - sign-off: +64.6
     - sign-off: +11.6
     - -
     - 0
     - 8,589
     - ``r47_top_repairs.rst``
   * - r57
     - top
     - uncommitted: r55 with the north allowance at 54 ps
     - detailed route, GDS; flat timing
     - flat: -19.1 / -53.1
     - flat: -9.4
     - -
     - 0 router violations
     - -
     - ``r47_top_repairs.rst``
   * - r58
     - top
     - ``5705355``, layout of r55
     - full sign-off run with ``--record``
     - sign-off: +8.3
     - sign-off: +16.4
     - -
     - drc passes on 682 of 3,408 windows
     - -
     - ``r47_top_repairs.rst``
   * - r59
     - slice
     - ``c740df5``, layout of r50 as the top of r55 merges it
     - full sign-off run
     - sign-off: +64.6
     - sign-off: +11.6
     - -
     - 0
     - 8,589
     - ``r47_top_repairs.rst``
   * - r60
     - top
     - ``5705355``, layout of r55
     - sign-off's levels and power checks with ``--record``
     - -
     - -
     - -
     - -
     - -
     - ``r47_top_repairs.rst``
   * - r61
     - top
     - ``eba8136``, north port registers one delay buffer later
     - sign-off's slack, electrical, clocks; flat
     - sign-off: +8.9
     - sign-off: +4.6; flat: -5.4
     - -
     - -
     - -
     - ``r61_top_closure_trials.rst``
   * - r62
     - top
     - r61 with a tie cell for each constant output
     - slew view, routed repair
     - repair's view: -43.8
     - -
     - -
     - -
     - -
     - ``r61_top_closure_trials.rst``
   * - r63
     - top
     - r62 with the channel nets at twice the spacing on M5 and M7
     - slew view
     - -
     - -
     - -
     - 0
     - -
     - ``r61_top_closure_trials.rst``
   * - r64
     - top
     - r63 with the channel nets kept to M4 to M7
     - slew view
     - -
     - -
     - -
     - 0
     - -
     - ``r61_top_closure_trials.rst``
   * - r65
     - top
     - r64 with M3 closed in the plain channel
     - sign-off's slack, electrical, clocks; flat
     - sign-off: -6.3; flat: -14.2
     - sign-off: +11.9; flat: -2.8
     - -
     - 0
     - -
     - ``r61_top_closure_trials.rst``
   * - r66
     - top
     - r65, arbiter hold repaired with 20 ps more uncertainty
     - as r65
     - sign-off: -16.0
     - flat: -10.4
     - -
     - -
     - -
     - ``r61_top_closure_trials.rst``
   * - r67
     - top
     - r65, routed repair aiming at 35 ps
     - as r65
     - sign-off: -9.5
     - flat: -1.9
     - -
     - -
     - -
     - ``r61_top_closure_trials.rst``
   * - r68
     - top
     - r65, budgets 10 ps tighter in the layout's constraints
     - as r65
     - sign-off: -39.0
     - flat: -3.7
     - -
     - -
     - -
     - ``r61_top_closure_trials.rst``
   * - r69
     - top
     - r65 without the port-register delay
     - sign-off's slack, electrical
     - sign-off: -40.0
     - -
     - -
     - -
     - -
     - ``r61_top_closure_trials.rst``
   * - r70
     - top
     - r65, chains also beginning in the south strip
     - sign-off's slack, electrical
     - sign-off: -62.3
     - -
     - -
     - 0
     - -
     - ``r61_top_closure_trials.rst``
   * - r71
     - both
     - ``eba8136``, ``make signoff`` from a clean checkout, stopped during the top's run
     - full runs; the top's stopped after ``routing``
     - sign-off: slack passes 36 of 36
     - -
     - -
     - -
     - -
     - ``r61_top_closure_trials.rst``
   * - r72
     - top
     - ``eba8136``, grid script with full M7-M8 and M8-M9 via arrays
     - sign-off's ir, levels, slack, electrical, clocks
     - sign-off: +4.6
     - sign-off: -7.7
     - -
     - -
     - -
     - ``r61_top_closure_trials.rst``
   * - r73
     - both
     - ``e3410c6``, ``make signoff`` from a clean checkout
     - every step but the top's sign-off, which ran out of memory
     - -
     - -
     - -
     - -
     - -
     - ``r61_top_closure_trials.rst``
   * - r74
     - both
     - ``e3410c6``, the top of r55 with full via arrays
     - the slice's full run; the top's full run to ``macros``
     - sign-off: slack passes 36 of 36
     - -
     - -
     - -
     - -
     - ``r61_top_closure_trials.rst``
   * - r75
     - top
     - r74 with the 41 heaviest channel nets routed again at twice the spacing
     - routed ECO
     - -
     - -
     - -
     - 197
     - -
     - ``r61_top_closure_trials.rst``
   * - r76
     - both
     - ``463171c``, ``make signoff`` from a clean checkout
     - every step; ``SIGNOFF PASS fpb_slice``, ``SIGNOFF OPEN fpb_top``
     - sign-off: slice +64.6, top +8.3; flat +0.9
     - sign-off: slice +11.6, top +16.4; flat +8.8
     - -
     - 0
     - slice 8,589; top 8,705
     - ``r61_top_closure_trials.rst``
   * - r77
     - top
     - ``20947ce``
     - placement, tree, global route
     - -96.4 / - (placed); -91 (global route)
     - -
     - -
     - -
     - -
     - ``r77_plain_channel.rst``
   * - r78
     - top
     - ``f6ed521``
     - routed; sign-off slack, electrical, clocks
     - sign-off -40.5
     - sign-off -0.97
     - 10
     - 0
     - -
     - ``r77_plain_channel.rst``
   * - r79
     - slice
     - ``f6ed521``
     - sign-off
     - ``SIGNOFF PASS fpb_slice``, 29 passed
     - -
     - -
     - 0
     - -
     - ``r77_plain_channel.rst``
   * - r80
     - top
     - ``a83da59``
     - global route
     - -58 / -256 (placed); -164.6 (global route)
     - -
     - -
     - -
     - -
     - ``r77_plain_channel.rst``
   * - r82
     - top
     - ``ffce001``
     - placement
     - -44.8 / -62.5
     - -
     - -
     - -
     - -
     - ``r77_plain_channel.rst``
   * - r83
     - top
     - ``a9d0082``
     - placement
     - -117 / -3,791
     - -
     - -
     - -
     - -
     - ``r77_plain_channel.rst``
   * - r84
     - top
     - ``531dd5a``
     - cut off by a restart
     - -
     - -
     - -
     - -
     - -
     - ``r77_plain_channel.rst``
   * - r85
     - both
     - ``531dd5a``
     - routed; sign-off slack, electrical, clocks
     - sign-off -98.6; flat -101.0 / -3,618.6
     - flat -4.6
     - 18
     - 0
     - -
     - ``r77_plain_channel.rst``
   * - r86
     - top
     - ``1f9657b``
     - routed; sign-off slack, electrical, clocks
     - sign-off -44.4; flat -115.4 / -976.9
     - sign-off; flat +0.8
     - -
     - 0
     - -
     - ``r77_plain_channel.rst``
   * - r87
     - top
     - ``436b707``
     - routed; sign-off slack, electrical, clocks pass
     - sign-off +9.9; flat +11.7 / 0
     - sign-off +12.6; flat -3.4
     - 9
     - 0
     - -
     - ``r77_plain_channel.rst``
   * - r81
     - both
     - ``3338e41``, the cases ``steep`` and ``tall``
     - bench, mutants and coverage
     - -
     - -
     - -
     - -
     - -
     - ``r81_mutant_cases.rst``
   * - r88
     - both
     - ``15bba0a`` rebuilt
     - full sign-off of both levels; flat timing
     - sign-off +9.9; flat +11.7 / 0
     - sign-off +12.6; flat -3.4
     - 9
     - 0
     - -
     - ``r88_axi_hold.rst``
   * - r89
     - top
     - margin on every AXI input in the flow's constraints (not committed)
     - routed; sign-off slack, electrical
     - sign-off -13.7 / -397.9
     - -
     - -
     - 0
     - -
     - ``r88_axi_hold.rst``
   * - r90
     - both
     - ``43c150c``, clean checkout
     - ``make signoff``, stopped in the top's sign-off
     - slice sign-off +64.6
     - slice sign-off +11.6
     - -
     - 0
     - -
     - ``r88_axi_hold.rst``
   * - r91
     - top
     - last routed repair round with the margin (not committed)
     - routed; sign-off slack, electrical, clocks pass
     - sign-off +14.4; flat +7.0 / 0
     - sign-off +13.6; flat -1.2
     - -
     - 0
     - -
     - ``r88_axi_hold.rst``
   * - r92
     - top
     - hold ECO, last pin, 30 ps (not committed)
     - routed; flat timing
     - flat +11.5 / 0
     - flat +3.9
     - -
     - 0
     - -
     - ``r88_axi_hold.rst``
   * - r93
     - top
     - hold ECO, first pin, 36 ps (not committed)
     - routed; flat timing
     - flat +11.5 / 0
     - flat -0.3
     - -
     - 0
     - -
     - ``r88_axi_hold.rst``
   * - r94
     - top
     - hold ECO, last pin, 40 ps (not committed)
     - routed; flat timing
     - flat +8.8 / 0
     - flat +4.0
     - -
     - 0
     - -
     - ``r88_axi_hold.rst``
   * - r95
     - top
     - ``a29818a``
     - routed; sign-off slack, electrical, clocks; flat timing; clock targets
     - sign-off +9.9; flat +11.5 / 0
     - sign-off +15.7; flat +3.9
     - -
     - 0
     - -
     - ``r88_axi_hold.rst``
   * - r96
     - both
     - ``a29818a``, clean checkout
     - ``make signoff``, every step passes; SIGNOFF PASS at both levels
     - sign-off +9.9; flat +11.5 / 0
     - sign-off +15.7; flat +3.9
     - -
     - 0
     - -
     - ``r88_axi_hold.rst``
   * - r97
     - slice
     - ``a29818a``, clean checkout of r96
     - ``signoff run --release``: SIGNOFF PASS, 28 passed
     - sign-off +64.6 / 0
     - sign-off +11.6
     - -
     - 0
     - 8,589
     - ``r97_release.rst``
   * - r98
     - top
     - ``a29818a``, clean checkout of r96
     - ``signoff run --release``, stopped at 1,545 s by the machine's memory with 22 checks passed; no verdict
     - -
     - -
     - -
     - -
     - -
     - ``r97_release.rst``
   * - r99
     - top
     - ``a29818a``, clean checkout of r96
     - ``signoff run --release``: SIGNOFF PASS, 29 passed
     - sign-off +9.9 / 0
     - sign-off +15.7
     - -
     - 0
     - 8,827
     - ``r97_release.rst``
   * - r100
     - top
     - ``a29818a``, clean checkout of r96
     - ``signoff run --only drc --seed 2``: 682 further windows, no violation
     - -
     - -
     - -
     - 0
     - -
     - ``r97_release.rst``
   * - r101
     - top
     - ``a29818a``, clean checkout of r96
     - ``signoff run --only drc --seed 3``: 682 further windows, no violation
     - -
     - -
     - -
     - 0
     - -
     - ``r97_release.rst``
   * - r102
     - slice
     - ``a29818a``, clean checkout of r96, with the lock beside it
     - ``signoff run --release``: SIGNOFF PASS, 29 passed, ``lock`` included
     - sign-off +64.6 / 0
     - sign-off +11.6
     - -
     - 0
     - 8,589
     - ``r97_release.rst``
   * - r103
     - top
     - ``e34c795``
     - release 1.1: the ECO on the routed top of 1.0 (``make eco-gds``), 79 cells added, 11 removed, none moved;
       flat timing clean at every corner and mode, clock targets 11 of 11, scan shift 17 chains, four-state check
     - flat +11.4 / 0
     - flat +3.9
     - -
     - 0
     - -
     - ``r103_eco.rst``
   * - r104
     - top
     - ``e34c795``
     - ``signoff run signoff/fpb_top_eco.toml --only frozen``: PASS 6 of 6 with the listed exceptions
     - -
     - -
     - -
     - -
     - -
     - ``r103_eco.rst``
   * - r105
     - top
     - patched copy of ``b66f8f7`` and earlier versions of the test patch
     - ``--only design,bench,coverage,mutants`` on the patched RTL: all pass, mutants 27 of 30 on the second version
     - -
     - -
     - -
     - -
     - -
     - ``r103_eco.rst``
   * - r106
     - top
     - ``ff6d1f1``
     - guard patch only, top laid out anew; sign-off ``--only slack,electrical,clocks`` fails on ``scan_in[3]`` and
       an unbuffered port
     - flat -20.9
     - flat -5.5
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r107
     - top
     - working tree
     - ports rebuffered, first flat ECO (dropped)
     - flat -23.6
     - flat +7.2
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r108
     - both
     - working tree
     - mended RTL; flat ECO with shifted budgets; insertion 680 ps
     - flat -18.7
     - flat +4.9
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r109
     - top
     - working tree
     - SRAM lead buffers off the gates' nets, budgets shifted from the start
     - flat -48.8
     - flat +4.6
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r110
     - top
     - working tree
     - chains start on head flops (dropped)
     - flat -68.6
     - flat -5.1
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r111
     - slice
     - working tree
     - whole sign-off of r108's slice: ``goals`` fails on the outline
     - sign-off +32.4
     - sign-off +7.6
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r112
     - slice
     - ``193289a``
     - slice at 54.5% utilization, outline 36,549 um2
     - +46.9
     - -
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r113
     - top
     - working tree
     - no initial shift; clock targets 11 of 11
     - flat -25.3
     - flat +6.1
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r114
     - top
     - working tree
     - write data registers two buffers later; insertion 624.2 ps
     - flat +0.4
     - flat +1.9
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r115
     - top
     - ``3b61aaa``
     - one buffer later; insertion 606.7 ps, other clock targets pass
     - flat +0.4 / 0
     - flat +3.6
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r116
     - slice
     - ``3b61aaa``
     - whole sign-off with ``--record``: SIGNOFF PASS, 28 passed
     - sign-off +53.0
     - sign-off +11.7
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r117
     - top
     - ``3b61aaa``
     - whole sign-off of r115 with ``--record``: SIGNOFF FAIL, rtl only (the slots read as a memory)
     - sign-off +8.5
     - sign-off +8.7
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r118
     - top
     - ``5e13829``
     - write stream slots packed; insertion 597.5 ps
     - flat +2.3 / 0
     - flat +5.6
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r119
     - top
     - ``5e13829``
     - whole sign-off of r118 with ``--record``: SIGNOFF FAIL, levels only (the slice's run predates the slots)
     - sign-off +7.8
     - sign-off +11.0
     - -
     - -
     - -
     - ``r106_relayout.rst``
   * - r120
     - slice
     - ``d1d17e4``
     - whole sign-off of r112 on the current RTL files, with ``--record``: SIGNOFF PASS
     - sign-off +53.0
     - sign-off +11.7
     - -
     - -
     - -
     - ``r120_write_entries.rst``
   * - r121
     - top
     - ``d1d17e4``
     - write data through two entries; insertion 554.6 ps, clock targets 11 of 11
     - flat +11.7 / 0
     - flat +8.0
     - -
     - 0
     - -
     - ``r120_write_entries.rst``
   * - r122
     - top
     - ``8882bc1``
     - whole sign-off of r121 with ``--record``: SIGNOFF PASS
     - sign-off +22.8
     - sign-off +10.1
     - -
     - -
     - -
     - ``r120_write_entries.rst``
   * - r123
     - slice
     - ``8882bc1``
     - ``--release``: SIGNOFF PASS, 29 passed
     - sign-off +53.0
     - sign-off +11.7
     - -
     - -
     - -
     - ``r120_write_entries.rst``
   * - r124
     - top
     - ``8882bc1``
     - ``--release``: SIGNOFF PASS, 30 passed
     - sign-off +22.8
     - sign-off +10.1
     - -
     - -
     - -
     - ``r120_write_entries.rst``
