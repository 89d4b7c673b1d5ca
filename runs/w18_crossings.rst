W18: make signoff with the held-word crossings and the 0.5 ns SRAM pin limit
============================================================================

W18 runs ``make signoff NUM_CORES=8`` in a clean clone of 7b1f3db with an empty build
folder, on W17's machine (15 cores, AMD EPYC at 2.45 GHz, 47 GB), from 23:46. Against
release 1.0 (74d54ec) its layout inputs differ in two ways:

* the held words of both crossings have no reset and a snapshot carries its request level
  (``apb_registers.sv``, in the base RTL and in ``eco/rtl.patch``, with the ECO script's
  held field an enable flop without reset);
* the SRAM Liberty copy that the flow and sign-off read holds the address and mask pins to
  0.5 ns in place of the kit's 0.04 ns, where before it dropped their limit.

Synthesis gives 2,409,683 um2, 46.496% of the core that ``make check-floorplan`` reads (it
prints 46.50%, within 46 +- 0.5), against 46.464% at 74d54ec.

Before the run, on the RTL of 7b1f3db: ``make bench`` passes 16 of 16, coverage passes, the
four-state check passes (3,085 checks), and the cycle-trace comparison with 74d54ec on the
sustained workload (T6, ``scripts/trace_compare.sh 74d54ec 7b1f3db``) prints
``TRACE MATCH: 13268 beats equal in data and cycle``. The mutant check passes with 28 of
30 caught; the two survivors were caught by a bench case added in 1fa2c2f (30 of 30 there),
which changes no layout input.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and floorplan (``2_6``)
     - 23:46 to 23:48
     -
   * - placement and its repair (``3_6``)
     - to 23:59
     - WNS -0.59 ns after repair (estimates; W12 -0.39)
   * - clock tree (``4_2``)
     - to 00:05
     - WNS -0.18 ns, hold +0.05 ns
   * - global route and repair (``5_1``, ``5_2``)
     - 00:05 to 00:41
     - WNS -0.01 ns on the global routes
   * - detailed route (``5_3``)
     - 00:41 to 01:33
     - 0 violations; setup -0.806 ns, hold +0.069 ns, 149 nets over the antenna rule
   * - route ECO (``5_4``), three passes
     - 01:34 to 02:45
     - setup -0.256, -0.254 and -0.254 ns after the passes, hold +0.085 ns, 0 slew,
       capacitance and antenna
   * - clock skew stage (``5_5``)
     - 02:46 to about 02:56
     - one ``clkbuf_2`` for ``comparator.word_dropped``; setup -0.096 ns, hold +0.085 ns
   * - final stage and GDS
     - to 02:58
     -

The detailed route took 52 minutes (35 in W17) and started from more violations. Its worst
path was the join unit's closing search again (``matcher.ev_exclude[20]`` to
``joiner.close_high[13]``, -0.806 ns), which the first pass's gate sizes brought within the
limit.

The setup miss
--------------

The route ECO's passes stopped at -0.254 ns on one path, read in
``reports/5_4_pass2_setup.rpt``:

.. code-block:: text

   Startpoint: registers.cfg_enable$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk_px)
   Endpoint: comparator.word_dropped$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_px)
       0.904    4.143 v registers.cfg_enable$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_2)
       0.447    8.444 ^ wire4806/X (sky130_fd_sc_hd__buf_16)
       0.359    9.909 ^ _118981_/Y (sky130_fd_sc_hd__nor2_8)
       0.401   15.169 ^ wire2109/X (sky130_fd_sc_hd__buf_16)
                15.224   data arrival time
                -0.254   slack (VIOLATED)

Almost all of it is wire. The shadow ``cfg_enable`` sits with the registers at the east end
(x 4,436 um), the comparator's acceptance logic (``accepting = cfg_enable && cfg_loaded``
and the word's accept decision) with the comparator at the west end (x about 620 um), and the
``word_dropped`` flop back at the east end (x 4,326 um), beside the dropped-word counter that
it feeds. The path therefore crosses the strip twice, with about 4 ns of repeaters each way,
and gate sizes cannot shorten it. The clock skew stage gave the flop a later clock, because
it has 1.373 ns of room after its output, and the path then misses by 0.096 ns.

The fix needs a register on the way. Registering ``accepting`` in the comparator from the
shadows makes a landed configuration apply one ``clk_px`` cycle later, which the interface
allows, because a transfer lands asynchronously, and it leaves one crossing of the strip on
each path. That is an RTL change and a new run.

.. image:: w18_routed.png

The picture is W18's final database, coloured by unit as in the README: the comparator
(blue) in the north-west corner and the registers (brown) at the east end.

Sign-off
--------

The base's ``signoff`` run (``--record``, in the build folder) ends in
``SIGNOFF FAIL contour_tracer-base (not signed off): 28 passed; failed: slack``:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 404 s
           fail setup/func/ss_100C_1v60: -0.10168 ns (at least 0), registers.cfg_enable$_DFFE_PN0P_/Q to comparator.word_dropped$_DFF_PN0_/D; 1 of 29056 endpoints miss, by 0.1017 ns in all
   PASS  electrical   19 of 19 items passed, 398 s
   PASS  crossings    7 of 7 items passed, 124 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 666 s
   PASS  drc          3 of 3 items passed, 1839 s
   PASS  lvs          11 of 11 items passed, 1166 s

The SRAM pins are judged against the Liberty copy's 0.5 ns. The worst pin in
``timing/func/ss_100C_1v60/max_slew.rpt`` is one of them:

.. code-block:: text

   fragment_table.table_slice[7].memory.macro/addr1[0]    0.500000    0.403796    0.096204 (MET)

Other figures: hold +0.0875 ns at ff, setup in the shift mode +2.367 ns at ss, IR drop
1.581% (28.5 mV) at 158.49 mW, insertion delay of ``clk_px`` 3.113 ns at ss by
``signoff``'s count, port skew 0.195 ns, clock slew 104 ps, 0 router and DRC violations,
coverage 99.87% of lines and 99.43% of branches. The mutant check caught 28 of 30. Its two
survivors, the snapshot's load condition stuck at 1 or inverted for one counter, are caught
by the ``test=reset_px`` reads added in 1fa2c2f, where the mutant check gives 30 of 30; that
commit changes no layout input.

The base lane's own checks pass, so the lane prints ``7 passed, 1 failed``, the failure being
the ``signoff`` step:

.. code-block:: text

   PASS starting utilization 46.50% of 2409683 um2 synthesized (46% within 0.5)
   PASS chains balanced within 5% (1451 to 1452 flops)
   FOURSTATE PASS: 3085 checks, every control output known
   SCAN PASS: 8 of 8 chains shift at their lengths over 1708 cycles
   PASS clock tree slow: clk_px 3.433/2.972 ns skew 0.460, pclk 1.179/1.125 ns skew 0.054 (latest/earliest, limit 4.0 ns)
   PASS clock tree typical: clk_px 2.013/1.733 ns skew 0.280, pclk 0.683/0.650 ns skew 0.034 (latest/earliest, limit 4.0 ns)
   PASS clock tree fast: clk_px 1.386/1.168 ns skew 0.218, pclk 0.473/0.448 ns skew 0.025 (latest/earliest, limit 4.0 ns)

The damaged designs fail as they must (the cut scan chain, and the clock tree with a slow
root: ``FAIL clock tree slow: clk_px 12.448 ns ...``).

Area-limit revision
-------------------

The ECO on W18's routed base ran with the updated script (``Cells added: 57, base cells
moved: 0``). The revision's ``signoff`` run ends in ``SIGNOFF FAIL contour_tracer-eco (not
signed off): 29 passed; failed: slack``, on the same path as the base:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 389 s
           fail setup/func/ss_100C_1v60: -0.12287 ns (at least 0), registers.cfg_enable$_DFFE_PN0P_/Q to comparator.word_dropped$_DFF_PN0_/D; 1 of 29070 endpoints miss, by 0.1229 ns in all
   PASS  frozen       6 of 6 items passed, 440 s
   PASS  crossings    8 of 8 items passed, 143 s
   PASS  drc          3 of 3 items passed, 2091 s
   PASS  goals        5 of 5 items passed, 0 s

Its own checks pass: ``SCAN PASS: 8 of 8 chains shift at their lengths over 1711 cycles``,
``FOURSTATE PASS: 3085 checks``, ``PASS clock tree slow: clk_px 3.433/2.972 ns`` and
``PASS starting utilization 46.47% of 2408373 um2 synthesized``. ``make signoff`` ended at
04:21 after 275 minutes with ``Base lane: 7 passed, 1 failed`` and
``Revision lane: 3 passed, 1 failed``. CI (C5) ran beside the revision's lane, and no
``--release`` run was made, since both verdicts fail.
