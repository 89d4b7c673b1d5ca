P1: first synthesis and placement
=================================

Synthesis
---------

The RTL of commit 719f8c1 was synthesized with the flow's settings at three
sizes of the rename table. The counts are the synthesized cells of the
flow's statistics report, buffers and ties included.

.. list-table::
   :header-rows: 1

   * - RENAME_ENTRIES
     - Cells
     - Buffers and ties
     - Flops and clock gates
     - Area with macros (um2)
   * - 16
     - 72,526
     - 3,145
     - 10,842
     - 2,379,180
   * - 32
     - 74,161
     - 3,177
     - 11,162
     - 2,395,169
   * - 64
     - 77,013
     - 3,387
     - 11,802
     - 2,425,323

The 32-entry count comes from the RTL of commit 1ce246f, which differs from
719f8c1 only in the matcher and join unit. RENAME_ENTRIES is set to 16, the
size nearest the requirements' 38,000 cells. The design is still about 1.9
times that estimate, and no setting of the table brings it closer.

Repair stall
------------

The first placement stopped in ``repair_design``, which ran for over ten
minutes at "Remaining 75084" without progress. A stack trace of the running
tool showed it in ``estimateWireParasiticSteiner`` under ``repairNet``. The
scan enable reaches all 10,842 scan flops as one net, and each resized flop
made the resizer estimate that net again. With the enable disconnected in a
scratch run, repair passed 61,000 nets in under two minutes. The reset of the
pixel domain (2,449 sinks) and four 255-sink selects were the next largest.

The fix is the stage ``fanout.tcl``, run after global placement. It builds a
two-level tree of buffers from the placed sinks of every non-clock net with
more than 200 sinks (groups of 32 sinks along 100 um columns, then groups of
16 leaves)::

   Tree 5 on comparator.rst_n: 2449 sinks, 77 leaf and 5 branch buffers
   Tree 6 on scan_en: 10842 sinks, 339 leaf and 22 branch buffers

Placement then finished in 5 min 16 s.

Placed timing
-------------

.. image:: p1_placed.png

The picture colours cells by unit (blue comparator, green run queue, light
green matcher, orange join unit, red accumulator, purple record output,
brown registers; grey cells carry no unit name after flattening). The units
follow the plan's west-to-east order, and the accumulator fills the channel
between the two rows of fragment macros.

With estimated wires, ideal clocks and the slow corner, before timing repair
(``3_3_detail_place``)::

   fragment_table.rec_push_data[192]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)   11.65   22.31  -10.66 (VIOLATED)

The worst path starts at the accumulator's A5 forwarding select
``from_write_5`` and runs through 17 ns of buffers: one flop steered all 256
record bits across the 2 mm channel. Other units followed (worst endpoint
per unit): matcher -7.71 (from the run queue's read pointer through its
64-entry read mux), join unit -5.52, run queue -2.37.

After ``repair_timing`` at placement (``3_4_repair_timing``, 7 min 55 s)::

   fragment_table.sum_x_dx_4[24]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.83   13.67   -1.84 (VIOLATED)
   matcher.skip_group[0]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   11.42   13.19   -1.77 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Area (um2)
     - Utilization
   * - detailed placement
     - -10.66
     - -13,359.8
     - 0.00
     - 2,553,267
     - 52%
   * - after repair_timing
     - -1.84
     - -3,906.6
     - 0.00
     - 2,558,945
     - 53%

Hold is reported with ideal clocks only. The electrical report listed the
nine macros' write masks at 6 to 8.55 ns of slew against 1.5 ns: one
``conb_1`` drove all 36 mask pins across the strip. Global placement now runs
``repair_tie_fanout`` and buffers every port.

The fix that followed is in the RTL: registered copies of every wide select
per macro slice in the accumulator (commit 47b0c12), and the matcher's queue
read and the join unit's map updates after it.
