W19: make signoff at 3e259e7, cut off during detailed routing
=============================================================

W19 ran ``make signoff NUM_CORES=8`` in a clean clone of 3e259e7 with an empty build
folder, from 04:42 on 2026-12-24. Against W18 (7b1f3db) its only layout input that changed
is the comparator, which registers line acceptance (``accepting`` from the shadows
``cfg_enable`` and ``cfg_loaded``) at the west end, so that the path that W18 missed by
0.102 ns crosses the strip once on each side of that register. Synthesis gave
2,406,387 um2 (46.43% of the frozen core by the floorplan check's reading).

The machine was shut down during the detailed route, and its build folder, logs and
pictures went with it. No verdict was given. The figures below were read from its stage
logs while it ran, and nothing else of it remains.

.. list-table::
   :header-rows: 1

   * - Stage
     - W19
     - W18 (7b1f3db)
   * - placement and its repair (``3_6``)
     - WNS -0.75 ns, TNS -687 ns
     - WNS -0.59 ns, TNS -275 ns
   * - clock tree (``4_2``)
     - WNS -0.21 ns, TNS -6.1 ns
     - WNS -0.18 ns
   * - global route and repair (``5_2``)
     - WNS -0.59 ns, TNS -17.5 ns, overflow 0
     - WNS -0.01 ns

At ``5_2`` the worst path was the join unit's closing search,
``matcher.ev_exclude[130]`` to ``joiner.close_high[5]``, with about 2.3 ns of wire buffers
and a capture clock 0.41 ns earlier than its launch. The layout picture of ``5_2`` showed the
join unit placed in a north and a south part, as in W18. The detailed route started at about 05:55.

W19's RTL is contained in W20's (the close-latency mends and the area give-back come on top
of it), so W20 takes its place.
