Contour tracer integration notes
================================

The contour tracer is one hard block, a strip of 4,580.48 x 1,145.12 um that abuts the
die-to-database comparator on its north edge and the defect report engine on its south edge.
The chip holds four copies, one for each sensor channel. This note gives you what you need to
place, feed, clock, constrain and test it. What is seen at the ports and registers is
specified in *Contour tracer interface*, and the floorplan and clocking in *Contour tracer
specification*.

Every figure below names the run that gave it. The runs are listed in the run table of the
repository (``runs/``).

Views
-----

``make handoff`` writes the views of the base revision into ``build/flow/handoff/``, and
``make eco-handoff`` those of the area-limit revision into ``build/eco/handoff/``. The base
is the revision that ships. The GDS is ``build/flow/6_final.gds`` for the base and
``build/eco/handoff/contour_tracer.gds`` for the revision.

Take the views of release 1.0, commit 74d54ec, built by run W17 from an empty build
folder. No layout of the current tree, which holds the crossing, SRAM slew and close-latency
repairs made after that release, is signed off: W18 missed setup at ss by 0.102 ns on one
path, W19 was cut off, W20, W21 and W22 stopped in global routing, W24 was cut off in
detailed routing, and W25's trial of the current placement settings routed clean but is
not signed off (README, Status). W17
gives SIGNOFF PASS for both revisions, the revision's from its sign-off step run a second time
in the same build folder (README, Status). Its databases are equal
byte for byte to W15's, and it gives the same figures as W11 and W12, which the figures below
name and which built the same layout inputs. The functional misses of the design that stand
open are listed in the README's Status. The views' pins, outline, grid, clocks and scan chains are those that the figures below give.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``contour_tracer.lef``
     - abstract: outline, pins, obstructions on met1 to met4, and on met5 only the power
       straps
   * - ``contour_tracer.v``
     - netlist of the routed block, with fill and taps left out
   * - ``contour_tracer_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, each written
       in a session of its own
   * - ``contour_tracer_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics extracted with the kit's maximum, nominal and minimum rules
   * - ``contour_tracer_func.sdc``, ``contour_tracer_shift.sdc``
     - constraints of each mode, resolved to plain SDC on the netlist's own pins

The kit gives the SRAMs only a typical timing view, which the block's flow uses at every
corner. Every timing figure that passes through an SRAM (the fragment read, the line-buffer
read and the macros' setup and hold) is therefore an estimate, and so are the Liberty
models' arcs that reach an SRAM.

Pins
----

Signal pins are on met2 on the north and south edges and on met3 on the east edge. The west
edge has no signal pin. The budgets are those of the functional mode and are given against
the port's clock at the pin, from the clock's mean arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 20 32

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Budget
   * - ``pix_*`` (292 pins, each lane's bits together, pixel 0 west)
     - north
     - met2
     - x 100 to 700
     - input delay 4.4 ns of 12.5
   * - ``clk_px``, ``rst_px_n``
     - north
     - met2
     - x 2,290 to 2,300
     - clock root; reset is asynchronous
   * - ``rec_*`` (67 pins)
     - south
     - met2
     - x 3,950 to 4,250
     - output delay 5.0 ns of 12.5
   * - ``pclk``, ``presetn``, ``apb_*``, ``irq``
     - east
     - met3
     - y 229 to 859
     - input and output delay 11 ns of 20
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - met3
     - y 916 to 1,088
     - 10 ns of 40 in the shift mode

The block's constraints model each input as driven by a ``sky130_fd_sc_hd__buf_2``, each
record pin as loaded by 10 fF and each APB and scan output by 20 fF. ``rec_ready`` has an
input delay of 5.0 ns. Drive the pins with at least that strength and keep their loads
within those figures, or the budgets no longer hold.

Clocks
------

``clk_px`` (80 MHz) and ``pclk`` (50 MHz) are asynchronous to each other. In the shift mode
both run at 25 MHz from the tester, in phase. Each clock pin drives a ``clkbuf_16`` beside
it, and the trees are built from there. Balance the neighbours' trees to the insertion delay
below, which is the latest arrival at a register or SRAM clock pin of the block, measured
with the block's own extracted parasitics, one corner a session (``make clock-tree``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Clock
     - Corner
     - Latest (ns)
     - Earliest (ns)
     - Skew (ns)
     - Run
   * - ``clk_px``
     - slow
     - 3.949
     - 2.995
     - 0.954
     - W11, W12
   * - ``clk_px``
     - typical
     - 2.357
     - 1.733
     - 0.624
     - W11, W12
   * - ``clk_px``
     - fast
     - 1.612
     - 1.180
     - 0.431
     - W11, W12
   * - ``pclk``
     - slow
     - 1.158
     - 1.081
     - 0.077
     - W11, W12
   * - ``pclk``
     - typical
     - 0.673
     - 0.625
     - 0.049
     - W11, W12
   * - ``pclk``
     - fast
     - 0.465
     - 0.430
     - 0.035
     - W11, W12

The requirements allow at most 4.0 ns of insertion delay at every corner. In W11 and W12 the
latest ``clk_px`` sinks at slow are the join unit's ``op_*`` registers at 3.949 ns, 51 ps inside that
limit. Seven of the join unit's ``close_high`` registers take their clock through a
``clkbuf_2`` of their own (``skew_buffer_1`` to ``_5``), which delays them for setup; they
were among the early registers, so the extremes are unchanged. The port skew that sign-off
judges (``clocks``) passes, at 0.182 ns for ``clk_px`` at ss.

Resets
------

``rst_px_n`` and ``presetn`` are active low. Each is asserted asynchronously and released
through a two-flop synchronizer on its own clock, so you can drive them from any domain.
Hold a reset for at least two cycles of its clock, and send no pixel word or APB transfer
until two cycles after it is released. A reset of one domain alone leaves the other
running. *Contour tracer interface*, Resets, gives what each side sees, and the block
answers a register access that needs the pixel domain with ``apb_pslverr`` while that domain
is in reset. After either reset, the block forces one configuration transfer in each
direction before it accepts the first line, which takes a few cycles of the slower clock.

Test
----

``test_mode`` and ``scan_en`` are 0 in normal operation. In the shift mode both are 1, the
reset synchronizers pass the raw resets, and every clock gate is open. The block holds eight
scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Each chain is a band of the strip from
south to north, ordered as a loop that runs west along the band's northern half and back
east along its southern half, so both ends lie near the east edge. The APB flops sit at the
head of the band nearest to them, behind a lockup latch where the chain passes from the
``pclk`` tree to the ``clk_px`` tree. Every first stage of a synchronizer is followed by its
own second stage.

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 56

   * - Chain
     - Flops
     - Lockup latches
     - First flop
   * - 0 to 4, 6
     - 1,451 each
     - 0
     - record output, fragment table and registers
   * - 5
     - 1,451
     - 1
     - ``registers.apb_prdata[26]``
   * - 7
     - 1,451
     - 0
     - ``fragment_table.rec_push_data[239]``

The chain lengths and order are those of runs W11 and W12 and are written by each run to
``reports/scan_chains.txt``. The area-limit revision puts its six flops into existing chains:
in W9 that gave chains of 1,451 to 1,457 flops, chain 5 the longest at 1,457, within 5% of
each other, and W11 put the flops into the same places. ``make scan-shift`` flushes a pattern through every chain of
the final netlist.

Power
-----

The block has one supply pair, ``VDD`` (1.8 V) and ``VSS``. Rails run on met1 and straps on
met4 and met5. Met5 carries five pairs of straps, 8 um wide with 4 um between them, every
230 um from 100 um above the core's lower edge, across the whole strip. Met5 is the top metal
of the kit and the neighbours abut to the north and south, so the chip's grid joins the block
only at the ends of these straps, on the east and west edges. Connect each strap end with a
met5 wire of at least the strap's width. The sign-off drop is computed with the feed at those
ten points on each net and 3 mW in each SRAM. On W11's layout, at the workload's 157.6 mW,
it gave 28.2 mV (1.57%) on ``VDD`` and 28.0 mV (1.55%) on ``VSS`` (runs W11 and W12), against the
requirements' 2% per rail. The block is one level, so that limit is not shared with another
level inside it, but the chip's own drop up to the strap ends adds to it.

Met5 is otherwise free for chip routing over the strip: everything above the block between
the straps, about 4 x 218 um and the margins, may carry the chip's met5 wires. Met1 to met4
are the block's own.

Area-limit revision
-------------------

The area-limit revision adds the oversize rule of *Contour tracer interface*, Area limit, as
a functional change on the base's routed database. Its outline, pins, pin order, placement of
the base's cells and clock tree are those of the base, so the base's abstract and pins serve
both. It differs in:

- ``CTRL.area_limit`` (bits 5:4) is read-write, and ``VERSION`` reads 0x0001_0001;
- records carry ``flag_oversize`` (bit 254);
- six flip-flops are added on existing clock leaves and scan chains, so the chains' lengths
  and the clock figures differ slightly, as its own views give.
