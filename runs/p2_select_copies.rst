P2: registered select copies in the accumulator
===============================================

Commit 47b0c12 changed two things that P1 showed. The accumulator's wide
selects each got a registered copy per 32-bit macro slice, decided a stage
earlier, so that no single flop steers the whole record across the channel.
Global placement gives every constant its own tie cell (one ``conb_1`` had
driven the write masks of all nine macros) and buffers every port. The flow
ran on that commit's RTL in ``build/flow_v2`` with four threads.

.. image:: p2_placed.png

Synthesis counted 75,567 cells. The high-fanout stage built its trees as in
P1; the scan enable now reaches the flops through the port buffer::

   Tree 5 on comparator.rst_n: 2593 sinks, 82 leaf and 6 branch buffers
   Tree 6 on net397: 11055 sinks, 346 leaf and 22 branch buffers

After setup repair at placement (``3_4_repair_timing``)::

   fragment_table.moved_far_5$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.62   12.33   -0.71 (VIOLATED)
   fragment_table.rec_push_data[91]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)   11.65   12.31   -0.67 (VIOLATED)
   queue.q_count[4]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   11.45   12.08   -0.63 (VIOLATED)
   joiner.free[49]$_DFF_PN1_/D (sky130_fd_sc_hd__sdfstp_1)   11.63   12.26   -0.63 (VIOLATED)
   registers.apb_prdata[16]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)   18.90   16.15    2.75 (MET)

.. list-table::
   :header-rows: 1

   * - Stage
     - P1 WNS (ns)
     - P2 WNS (ns)
     - P1 TNS (ns)
     - P2 TNS (ns)
   * - detailed placement
     - -10.66
     - -7.55
     - -13,359.8
     - -6,407.4
   * - after setup repair
     - -1.84
     - -0.71
     - -3,906.6
     - -190.2

The worst slack is now spread over the accumulator's A5 loop, the run queue
and the join unit's free map, each within 0.1 ns of the others. The write
masks no longer miss their slew limit; 144 pins still miss 1.5 ns by up to
0.11 ns after setup repair, which a later ``repair_design`` must clear. Hold
slack with ideal clocks is +0.10 ns. Utilization is 53% (area 2,577,545 um2
with macros).

The fixes that followed restructure the A5 loop (the range check is proved
unreachable and dropped, each moment slice decides its own update enables,
parallel-prefix adders), the run queue's head (registered) and the join
unit's wide updates (predecoded), commits 22bccd3, ad7145d and c170700.
