M1: first mutant run
====================

``signoff run signoff/contour_tracer.toml --only mutants -j 3`` on a clean
copy of commit 0d35aa2 (RTL of 1ce246f), 11 min 43 s::

   PASS  mutants      2 of 2 items passed, 701 s
   pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   pass control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent, 1 set aside)

Both bars pass, the control bar with nothing to spare. The survivors, each of
which still needs a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
   * - 11
     - reset_synchronizer.sv:25
     - raw reset stuck at 1 in the test-mode bypass (the bench never runs
       with ``test_mode`` high)
   * - 26
     - overlap_matcher.sv:352
     - skip-index comparison stuck at 0
   * - 30
     - overlap_matcher.sv:103
     - one bit of the stop search stuck at 1
   * - 31
     - join_unit.sv:227
     - held-entry marking inverted on a fold
   * - 91
     - join_unit.sv:409
     - ``d_first`` inverted
   * - 92
     - join_unit.sv:536
     - ``group_frag_valid`` inverted
   * - 94
     - join_unit.sv:502
     - group condition stuck at 0
   * - 96
     - pixel_comparator.sv:32
     - ``in_valid`` never reset
   * - 103
     - run_queue.sv:183
     - owed frame-first condition stuck at 1
   * - 104
     - overlap_matcher.sv:321
     - ``last`` inverted

The matcher and join unit have been restructured for timing since this run,
so the draw will move. The survivors are listed as open work.
