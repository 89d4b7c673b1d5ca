F1: four-state reset check
==========================

``make fourstate`` runs ``tests/fourstate_tb.sv`` in Icarus 13 on the RTL:
both resets low, then released, a few hundred idle cycles, one APB read of
STATUS, and every control output (``rec_valid``, ``rec_last`` where valid,
``apb_pready``, ``apb_pslverr`` where ready, ``irq``, ``scan_out``) checked
on each clock edge from two cycles after its domain's reset ends::

   FOURSTATE PASS: 3085 checks, every control output known
   PASS fourstate in 1 s

On a damaged copy of the RTL, with ``rec_valid`` left out of
``record_output``'s reset branch, it fails as it must::

   FOURSTATE ERROR rec_valid is X at    90.600 ns (clk_px fall)
   FAIL fourstate: 2 of 3085 checks found an unknown control output

Icarus hangs at time 0 on three ``always_comb`` blocks of the join unit that
call ``lowest_set``: it makes them sensitive to the function's local vector,
which the language leaves out, so they re-run each other without end. The
script therefore simulates a copy of ``join_unit.sv`` in the build folder with
``always @*`` in their place. That form does not evaluate a block at time 0
by itself, so a block with no changing input would stay unknown and fail the
check rather than pass it.

Not covered: pixel traffic (``rec_last`` and the data outputs are not
exercised), and registers that clear themselves within the two cycles after
reset. Icarus treats an unknown ``if`` condition as false, so a missing reset
seen only through a condition can pass.
