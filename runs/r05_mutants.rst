r05: first mutant run
=====================

Sign-off's mutant check ran on ``fpb_top`` when the testbench had only its workload run listed in the design
description. It caught 23 of 30 mutants over all modules (76.7%, 85% needed; 3 more were proved to change no output)
and 12 of 20 in control logic (60%, 70% needed), in 1,185 s on four cores.

The survivors lay mostly in the slice's fetch walkers (``fetch_level``: the row range, the cursor, the staged run),
the coordinate steppers and the sampler's read stage, plus the read arbiter's grant, the write stream's reset and the
status gathering of read errors. The workload run has no error responses, no resets in mid-frame and no split
chunks, so most of these could not show. The design description now lists all twelve runs, and the check is to be
repeated with them; survivors that remain get better tests.

.. list-table::
   :header-rows: 1

   * - item
     - caught
     - needed
   * - all modules
     - 23 of 30 (76.7%)
     - 85%
   * - control logic
     - 12 of 20 (60%)
     - 70%
