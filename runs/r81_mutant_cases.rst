r81: cases for the surviving mutants
====================================

Sign-off's mutant check passed at both levels with survivors (r76). Run alone before the change (``signoff run ...
--only mutants -j 4``), it left the slice's mutants 0, 15, 26 and 106 (272 s) and the top's 27, 30, 91 and 94 (571
s). The slice's survivors needed a line of more than four chunks, a source of 2,048 rows coded as 0, level-0 rows from
512 up, and a piece halved after a start that no run load set. The top's mutant 91 needed slice 3's level-0 run queue
full while the waiting run's row parity differs from the head's.

Two cases of the reference model were added. ``steep`` (1,280 x 8, rows climbing and falling by 40 and 29.5 source
rows across alternate mesh cells) renders after ``tilt5`` in the same run, and ``tall`` (a 32 x 2,048 source, only
its last 64 rows loaded, sampled past its bottom edge) after ``zoom_out``. Each starts from a new power-on and checks
that ``ERR`` stays 0. The generator fails when a case misses what it is meant to reach; it was seen to fail with eye
1's climb set to 36 ("slot_end 0, the case needs 1"), with eye 0's gaze moved to 300 ("chunk 3, the case needs 4")
and with the stored rows starting at 2,040. The model's check and the bench were seen to fail on a copy of ``tall``
whose first stored row was wrong.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - before
     - after
     - caught by
   * - slice
     - 0, ``gaze_columns[4]`` held at 0 (fetch walker)
     - survived
     - caught
     - ``tilt5`` (``steep``)
   * - slice
     - 15, ``cfg_src_height[11]`` inverted in the test for 0 (slice source)
     - survived
     - caught
     - ``zoom_out`` (``tall``)
   * - slice
     - 26, ``scan_row1[9]`` held at 0 (fetch walker)
     - survived
     - caught
     - ``zoom_out`` (``tall``)
   * - slice
     - 106, the condition that marks a split held at 0 (coordinate stepper)
     - survived
     - caught
     - ``tilt5`` (``steep``)
   * - top
     - 27, ``!req_valid`` held at 0 in slice 2's fetch control
     - survived
     - survives
     - none can: it only delays a request by a cycle while the arbiter's slot is full
   * - top
     - 30, the clock of eye 0's level-2 write slot 0 gate inverted
     - survived
     - survives
     - none can: the slot loads half a cycle early, which only a read in the same cycle could see
   * - top
     - 91, ``run_taken`` held at 1 in slice 3's level-0 fetch walker
     - survived
     - caught
     - ``tilt5`` (``steep``)
   * - top
     - 94, the reset-or-start condition of slice 3's level-0 ``fill_place`` held at 0
     - survived
     - survives
     - none can: no level-0 beat arrives in a cycle of reset or frame start

After the change (``signoff run ... --only bench,mutants,coverage -j 4``), the slice has no survivor (30 of 30, 20
of 20 in control logic; bench 57 s, mutants 201 s, coverage 58 s), and the top has 27, 30 and 94 (28 of 30, 19 of
20; bench 61 s, mutants 549 s, coverage 60 s). Coverage rose to 100% of lines and 99.7% of branches at both levels.
The twelve runs take about 6 s in sign-off's RTL simulation (4.5 to 4.7 s before), and the netlist simulation passes
at both levels with the longer runs. ``make test`` and ``make signoff`` were not run as a whole in this run.

The case ``steep`` uses a mesh far outside the plan's regime of rows tilted by at most 5 degrees, and the mutant of
the run queue's parity is caught only because slice 3's queue fills under the bench's DRAM latency, which the
generator cannot check.
