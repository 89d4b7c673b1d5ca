W7: the closing-search split, judged to the first global route
==============================================================

W7 ran ``make signoff NUM_CORES=7`` from an empty build folder in a clean clone of commit
70dbceb (S4's split of the closing search on top of W5's flow and S3's RTL), beside W5. It
was stopped in its second global route, once its first global route's repair had ended, to
give its cores to W5's route ECO and sign-off.

.. list-table::
   :header-rows: 1

   * - Step (setup at ss, ns)
     - W5 (S3)
     - W7 (S3 and S4)
   * - detailed placement, WNS / TNS
     - -7.27 / -6,934.7
     - -8.06 / -9,511.9
   * - setup repair at placement, WNS / TNS
     - -0.44 / -200.9
     - -0.36 / -193.7
   * - after the tree, WNS / TNS
     - +0.02 / 0.00
     - -0.32 / -8.07
   * - first global route, WNS before repair / after repair
     - -3.33 / -1.19
     - -4.56 / -2.05
   * - second global route, WNS / TNS before repair
     - -2.32 / -1,360.8
     - -6.90 / -556.4

After the tree W7's worst path starts at ``joiner.d_merge`` and runs through the issue
stage's ``consume`` and ``j1_ready`` into the event's ``take``, then through the line-end
and tail conditions into the new closes and the search, ending at ``joiner.next_close[0]``
(-0.32 ns, ``4_2_setup.rpt``). The close decision still reaches the search through
``take``, so taking it off the mask alone does not shorten the loop, and its first global
route's repair ended at -2.05 ns on ``joiner.next_close_valid``, against -1.19 ns in W5. The
change was therefore taken out again. A split that helps would have to cover ``take`` as
well, with the event's closes added after the search.
