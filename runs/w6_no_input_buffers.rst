W6: the search registers without the SRAM input buffers, to global route
========================================================================

W6 ran ``make signoff NUM_CORES=6`` from an empty build folder in a clean clone of commit
09156e1 with 70ef159 applied on top (the search registers of S3, the setup margins, the route
ECO's padding, and the revision in ``make signoff``), without the SRAM input buffers and with
the SRAMs' top edges 0.8 um above a GCell boundary, beside W5, which carries both. It was
stopped early in detailed routing, once W5 had shown the antennas cleared on the global
routes, to give its cores to W7.

.. list-table::
   :header-rows: 1

   * - Step (setup at ss, ns)
     - W4
     - W6
     - W5
   * - detailed placement, WNS / TNS
     - -8.80 / -12,017.0
     - -7.65 / -6,625.6
     - -7.27 / -6,934.7
   * - setup repair at placement, WNS / TNS
     - -0.54 / -261.5
     - -0.43 / -135.2
     - -0.44 / -200.9
   * - after the tree, WNS / TNS / hold
     - +0.01 / 0.00 / +0.05
     - -0.06 / -0.31 / +0.05
     - +0.02 / 0.00 / +0.04
   * - first global route: overflow, WNS before repair
     - 0, -7.09
     - 0, -6.28
     - 0, -3.33
   * - second global route: overflow, WNS / TNS before repair
     - 0, -1.40 / -235.5
     - 0, -1.51 / -207.0
     - 0, -2.32 / -1,360.8
   * - after the diodes, WNS / TNS
     - -1.04 / -20.4
     - -0.79 / -19.3
     - -1.33 / -38.7
   * - diodes on the global routes
     - 6,819
     - 7,152
     - 5,836
   * - nets over the antenna rule after the diode rounds
     - not recorded
     - 5
     - 0
   * - repair after the diodes, WNS / TNS / hold
     - -0.04 / -0.12 / +0.04
     - -0.58 / -13.71 / +0.07
     - -0.36 / -5.47 / +0.08

The figures are the stage logs' ``report_worst_slack`` and ``report_tns`` lines and the
router's ``GRT-0015`` and ``ANT-0002`` lines. From the tree on, W5 and W6 repair setup to a
margin of 0.3 ns on global routes (0.2 ns after the tree), which W4 did not, so their
estimates are not directly comparable with W4's. In both the worst endpoints after the
diodes are ``joiner.close_low`` and ``joiner.close_high`` (S4).
