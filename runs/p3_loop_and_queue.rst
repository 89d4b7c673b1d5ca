P3: accumulator loop, queue head and join updates
=================================================

Commit c170700 holds three RTL changes, each checked by the bench (eleven
runs pass) and by the cycle-trace comparison against 47b0c12 (3,592 beats
equal in data and cycle):

- Accumulator (22bccd3): the A5 loop no longer checks field ranges after the
  full sum, which a proof in the RTL shows cannot fail inside the moment
  window; each moment slice decides its own update enables from registered
  copies; the five sums use a parallel-prefix adder.
- Run queue and matcher (ad7145d): the queue's head and the entry behind it
  are registers, so the matcher's skip search no longer starts at the 64:1
  read mux; the join unit's ready only selects between two precomputed
  controls.
- Join unit (c170700): fold-wait comparisons made a cycle ahead, line-end
  flags precomputed, map updates from registered one-hot predecodes, the
  held-bit lookup split over two cycles.

The flow ran on that commit's RTL in ``build/flow_v3`` with eight threads,
14 min 50 s from synthesis to setup repair.

.. image:: p3_placed.png

Synthesis counted 71,217 cells, 4,350 fewer than P2. After detailed
placement the worst path was the matcher's skip search::

   matcher.skip_group[1]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   11.37   15.57   -4.20 (VIOLATED)
   joiner.entry_to[1][38]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxtp_1)   11.39   15.31   -3.92 (VIOLATED)

After setup repair at placement::

   matcher.skip_group[1]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   11.37   11.47   -0.10 (VIOLATED)
   fragment_table.sum_y_dx_4[28]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.54   11.64   -0.10 (VIOLATED)
   fragment_table.moved_x_5[22]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.70   11.64    0.05 (MET)
   registers.apb_prdata[1]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)   18.89   15.99    2.90 (MET)
   joiner.lb_write_enable$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_4)   11.92   11.04    0.87 (MET)

.. list-table::
   :header-rows: 1

   * - Stage
     - P2 WNS (ns)
     - P3 WNS (ns)
     - P2 TNS (ns)
     - P3 TNS (ns)
   * - detailed placement
     - -7.55
     - -4.20
     - -6,407.4
     - -1,821.5
   * - after setup repair
     - -0.71
     - -0.10
     - -190.2
     - -0.20

Two endpoints miss by 0.10 ns, well within the 0.6 ns (5% of the period)
allowed at placement. Setup repair inserted 70 buffers and resized 787
cells. Hold slack with ideal clocks is +0.11 ns. 39 pins miss the 1.5 ns
slew limit after setup repair, for ``repair_design`` after the clock tree.
Utilization is 53% (2,564,144 um2 with macros).

Not run: clock tree, routing, extraction, the fast corner with a built tree,
and the whole sign-off. These numbers use estimated wires, ideal clocks and
the typical-only SRAM view with its 10% derate, so they are estimates.
