P4: slew repair after setup repair
==================================

Run P3 ended setup repair with 39 pins over the 1.5 ns slew limit (up to
0.11 ns over), because ``repair_timing`` upsizes drivers and leaves slews that
it made worse. The setup-repair stage now runs ``repair_design`` once more
before legalization. The flow ran again on the RTL of c170700 in
``build/flow_v4``, 13 min 24 s with eight threads::

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0036] Found 7 capacitance violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 8 buffers in 11 nets.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Pins over the slew limit
     - Area (um2)
   * - P3
     - -0.10
     - -0.20
     - 39 (worst 0.11 ns over)
     - 2,564,144
   * - P4
     - -0.10
     - -0.20
     - 11 (each under 5 ps over, after legalization)
     - 2,564,227

Setup slack is unchanged, with the same two endpoints at -0.10 ns. The 11
pins left are a few picoseconds over after legalization moved their drivers,
and they are for the repair after the clock tree.
