W5: the search registers and the SRAM input buffers, from an empty build folder
================================================================================

W5 is ``make signoff NUM_CORES=8`` in a clean clone of commit 47def94 (S3's RTL, the setup
margins, the SRAM input buffers with the 0.575 um edge offset, and the revision's steps in
``make signoff``) with an empty build folder. It ran beside W6 and W7 for most of its
length, so its stage times are longer than on a quiet machine.

Its route ECO stopped twice, and the run went on in the same folder after each fix, with
only the route ECO's script changed, so every earlier stage kept its database (their inputs'
hashes did not change):

* at ab7ede4 (the route ECO's retry of e03cbbb), whose reroute stopped as described below,
* at 198537d and then at the commit with the route ECO's count fix, with the route ECO's
  edits off (35295c1 and its follow-up on the main line), and with M5's row in
  ``signoff/pending``.

The build inputs of the last of these equal those of the main line from 3ac3110 on, apart
from records and documents.

.. image:: w5_routed.png

The routed layout (``5_4_route_eco.odb``), coloured by unit as in the README. The join unit
(orange) lies in two parts, north and south of the matcher (light green), some 400 um apart,
so the closing search's loop crosses the matcher twice.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to pins (``2_1`` to ``2_6``)
     - 73,279 cells, 46.37% of the frozen core
   * - SRAM input buffers (``3_4_sram_inputs``)
     - 441 ``buf_6``, the farthest 18.3 um from its pin
   * - detailed placement, repair at placement
     - WNS -7.27 ns before repair, -0.44 ns (TNS -200.9) after
   * - tree and its repair
     - setup +0.02 ns, hold +0.04 ns (placement estimates)
   * - global route (``5_1``), 64 min
     - both routes with no overflow (35.3% of the tracks used); WNS -1.19 ns after the
       first route's repair, -2.32 ns (TNS -1,360.8) before the second's
   * - diodes on the global routes
     - 5,836 in five rounds (W3: 7,662), and no net over the antenna rule after them
   * - repair after the diodes (``5_2``)
     - WNS -0.36 ns, TNS -5.47 ns, hold +0.08 ns; 34 nets over the antenna rule after its
       resizing; 2,739,991 um2 of cells, 53% of the core
   * - detailed route (``5_3``), 99 min
     - 80,572 violations after the first pass, none after the last; 164 nets over the
       antenna rule; four standard-cell pins without an access point
       (``#stdCellPinNoAp = 4``)
   * - route ECO (``5_4``), edits off
     - extracted slow corner -0.70 ns (TNS -18.51), hold +0.05 ns; no slew or capacitance
       miss on the flow's extraction at the 1.5 ns limit

.. image:: w5_congestion.png

The congestion picture is of the first global route (``5_1_global_route.odb``, drawn by
``scripts/congestion_map.tcl`` and ``scripts/congestion_map.py``). The join unit's two parts,
the matcher and the run queue fill their GCells, as does the channel between the fragment
rows; no GCell is over.

The route ECO with its edits on
-------------------------------

With the edits of ab7ede4 the stage upsized 5 drivers for slew and capacitance (W4: 74) and
resized 60 cells for setup, which left the worst slack where it was (-0.702 ns at
``joiner.close_low[2]``) and took TNS from -18.5 to -16.4 ns. The route of the 174 changed
nets then stopped::

   [ERROR DRT-1231] Pin matcher.skip_group\[6\]$_DFF_PN0_/RESET_B does not have access point
   Pin without access: matcher.skip_group\[6\]$_DFF_PN0_/RESET_B; cells given their old size: 0, added cells removed: 0
   Cell moved by two sites: matcher.skip_group\[6\]$_DFF_PN0_

As in R3 the pin has no changed cell within 5 um. The route after the move started from
71,938 violations at 30% of its first pass, about a full route's worth, so the stop leaves
most wires to be routed again. It was stopped, and the edits were turned off by default
(35295c1), since they cost W5 a near-full reroute for no gain in the worst slack.

Worst paths
-----------

On the flow's extraction the worst setup endpoints at ss are the join unit's closing search
(``joiner.close_low`` and ``joiner.close_high``), the loop from the close decision through the
256-bit close mask into the search (S4, W7). The sign-off figures are below.

Sign-off
--------

``signoff run signoff/contour_tracer.toml -j 8 --record`` on the final database::

   SIGNOFF FAIL contour_tracer-base (not signed off): 25 passed; failed: electrical;
   open: antenna, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

* electrical: every slew, capacitance and fanout item passes at every corner; the one failed
  item is the pending row for W3's electrical misses, which now covers nothing
  (``nothing fails under the pending row contour_tracer:electrical:*: remove the row``). The
  row is removed. The repair's 30% margins after the diodes took the drivers over a limit on
  extracted wires from 74 (W4) to 5 at 1.35 ns, and to none at the 1.5 ns limit.
* antenna: ``164 nets break an antenna rule: _002473_ on met3 at _062089_/A (ratio 1111.45,
  at most 400.00) ...``. None ends on an SRAM pin; 14 end on an SRAM input buffer's input.
  They are nets that the repair after the diodes and detailed routing changed, which the
  route ECO's diode rounds would have taken, and those are off with its edits.
* slack: ``setup/func/ss_100C_1v60: -0.70525 ns, joiner.next_close_valid$_DFF_PN0_/Q to
  joiner.close_low[2]$_DFF_PN0_/D; 58 of 28900 endpoints miss, by 18.65 ns in all``. Every
  other setup and hold item passes.
* lock is not applicable in the clean clone, which has no locked limits beside it; it passes
  in the checkout (``make bench``).

The figures went to ``runs/signoff.csv`` (``--record``): power 157.84 mW, setup -0.705 ns,
hold +0.048 ns, 73,270 synthesized cells, 874,121 um2 of standard cells, 5,748,750 um of wire.
The drop with the feed at the met5 strap ends (``ir``) is 28.3 mV (1.57%) on ``VDD`` and
28.1 mV (1.56%) on ``VSS`` (``ir/VDD.log``, ``ir/VSS.log``), within the 2% of each rail.

Worst paths of each mode and corner, from the sign-off timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns), path
     - Worst hold (ns), path
   * - func, ss
     - -0.705, ``joiner.next_close_valid`` to ``joiner.close_low[2]``
     - +0.265, ``joiner.op_prev_xe[2]`` to ``fragment_table.prev_xe_1[2]``
   * - func, tt
     - +3.290, line-buffer macro to ``matcher.slot_xs[3][6]``
     - +0.108, as at ss
   * - func, ff
     - +4.136, line-buffer macro to ``matcher.slot_xs[3][6]``
     - +0.048, as at ss
   * - shift, ss
     - +3.411, ``rst_px_n`` to ``matcher.touch_limit[6]``
     - +0.265, as in func
   * - shift, tt
     - +7.508, as at ss
     - +0.108, as in func
   * - shift, ff
     - +9.310, as at ss
     - +0.048, as in func

Own checks and the revision
---------------------------

After the ``signoff`` run the project's own checks on the base passed: ``make check-floorplan``
(``starting utilization 46.37% of 2403373 um2 synthesized``, ``utilization 50.4%``),
``make fourstate``, ``make scan-shift`` (``SCAN PASS: 8 of 8 chains shift at their lengths
over 1707 cycles``, eight chains of 1,451 flops, one lockup latch on chain 5), and
``make clock-tree``:

.. list-table::
   :header-rows: 1

   * - Clock
     - slow: latest / earliest, skew (ns)
     - typical
     - fast
   * - ``clk_px``
     - 3.374 / 2.923, 0.450
     - 1.955 / 1.703, 0.252
     - 1.345 / 1.150, 0.195
   * - ``pclk``
     - 1.434 / 1.345, 0.089
     - 0.828 / 0.772, 0.056
     - 0.569 / 0.530, 0.039

The damaged cases of the scan-shift and clock-tree checks failed, as they must.

The area-limit revision's ECO then ran on W5's final database. It copied the patch's logic
in as on W3's base (``Cells added: 60, base cells moved: 0``, 137 nets to route), and its
route of those nets stopped on the same pin as the route ECO::

   [ERROR DRT-1231] Pin matcher.skip_group\[6\]$_DFF_PN0_/RESET_B does not have access point
   Error: area_limit.tcl, 534 DRT-1231

``make signoff`` goes on after a failed step, and each later revision step started the ECO
again, so the run was stopped there. The revision has no layout, views or sign-off run on
this base. The stop comes from the placement, not from the edits: that flop's reset pin has
no access point where it stands, and any incremental route whose region holds it stops on
it, while the full detailed route passes it.
