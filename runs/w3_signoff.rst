W3: sign-off run with repair after the second global route
============================================================

W3 is ``make signoff NUM_CORES=8`` in the clean clone of W2, at commit
a91d276 for the global route, the repair after the diodes and detailed
routing, and at commit 6ab3bbc (which changes only the route ECO's diode
round and the bench's latency case) from the route ECO on. Synthesis, the
floorplan, placement and the trees were not run again, because their inputs
had not changed since W2, so the run starts from W2's clock-tree database.
It took 191 minutes from the global route to the end of the project's own
checks: 25 for the global route with its two repairs and the diodes, 2 for
the repair after the diodes (G4), 70 for detailed routing, 46 for the route
ECO (of which about 35 in three rounds of diodes), 1 for fill and GDS, 6 for
the hand-off views, 38 for the ``signoff`` run (DRC 35) and 3 for the
project's own checks.

.. image:: w3_routed.png

Routing
-------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - second global route
     - -1.42
     - -22.78
     - 0.09
     - as in W2
   * - repair on its estimates
     - -0.16
     - n/a
     - n/a
     - 261 buffers, 195 cells resized
   * - diodes on the global routes
     - -1.09
     - -10.00
     - 0.09
     - 6,428 diodes, 6 nets left on the global routes
   * - repair after the diodes
     - -0.02
     - -0.02
     - 0.05
     - no slew or capacitance miss, 2,673,001 um2
   * - detailed routing, extracted
     - -0.50
     - -41.44
     - 0.07
     - 0 violations after 66 minutes, 186 antenna nets
   * - resizing on the routed database
     - 0.094
     - 0.00
     - n/a
     - 125 gates resized
   * - diode rounds on the routed database
     - n/a
     - n/a
     - n/a
     - 823, 231 and 180 diodes, 186 to 30, 20 and 17 nets

Each diode round locked every placed cell, so only the new diodes moved (653, 215
and 176 cells legalized), and detailed routing took about 12 minutes a round
instead of starting over as in W2.

Verdict
-------

::

   SIGNOFF FAIL contour_tracer-base (not signed off): 26 passed; failed: slack; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

``slack`` failed only on its pending row for W2's setup miss, which had
nothing left to cover and is now removed. Every slack item passed.

.. list-table::
   :header-rows: 1

   * - Check
     - W2
     - W3
   * - setup, func ss
     - -0.000126 ns
     - +0.061 ns (``queue.q_valid`` to ``matcher.skip_group[1]``)
   * - hold, both modes
     - +0.071 ns (ff)
     - +0.069 ns (ff), +0.141 (tt), +0.305 (ss)
   * - shift setup, ss
     - +3.994 ns
     - +3.698 ns
   * - slew at ss
     - 192 pins, worst 4.605 ns
     - 8 pins, worst 1.591 ns at ``_113815_/Y`` (limit 1.473)
   * - capacitance at ss
     - 37 pins, worst 276 fF, SRAM ``dout1`` at 62.67 fF
     - 2 pins, worst 46.95 fF at ``_104999_/Y`` (limit 43.04)
   * - slew and capacitance at tt and ff
     - 15 and 2 slew pins
     - pass
   * - antenna
     - 1,042 nets
     - 17 nets, all long met4 runs into SRAM input pins
   * - DRC, LVS
     - pass
     - pass
   * - IR drop
     - 0.18%
     - 0.18% (3.28 mV on VDD)
   * - power (workload, tt)
     - 148 mW
     - 149 mW
   * - mutants
     - 96.7%, control 80%
     - 100%, control 80% (with the case of M3)

The remaining antenna nets reach the fragment macros' ``din0`` pins (and one
``addr0``) on met4, the top signal layer, so no jumper can break them, and
the repair puts no more diodes on a net that already has them::

   [WARNING GRT-0243] Unable to repair antennas on net with diodes.

The project's own checks all passed: the floorplan check, the four-state run,
the scan shift of eight chains of 1,400 and 1,401 flops and its damaged
case, and the insertion delay script (``clk_px`` 3.355 ns latest at slow,
1.351 at fast, 1.963 at typical, with skew 0.475, 0.236 and 0.308 ns;
``pclk`` 1.398 ns) with its damaged case.
