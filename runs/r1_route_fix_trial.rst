R1: a last-fix stage on W3's routed database (trial, not finished)
==================================================================

W3 left 8 slew and 2 capacitance pins over at ss and 17 antenna nets into
SRAM input pins. A trial stage read W3's route-ECO database in a scratch
folder at six threads, with the slow corner extracted by the flow's own
rules, and made two kinds of edit:

- Drivers of slew and capacitance misses were swapped to the next drive
  strength of the same cell, with the slew limit held at 1.35 ns for the
  step. The first pass found 49 drivers and upsized 43, the second upsized
  one more, and six stayed over 1.35 ns because they already had the
  largest drive (``nor3_4``, ``o21ai_4``,
  ``o311ai_4``, ``sdfxtp_4``). The worst slew left was 1.42 ns, under the
  limits of 1.473 and 1.5 ns, on the flow's extraction.
- Each of the 17 SRAM inputs got a ``buf_4`` 8 um outside the macro's
  keep-out, so that the long met4 run ends on the buffer's gate and the pin
  gets a short net.

Every other placed cell was locked for legalization (the 44 upsized cells
and 17 buffers moved, at most 19.2 um), the wires of every net on a changed cell were removed, and the
changed nets were routed incrementally and then in detail. The detailed
route did not converge in the time left before this landing, and it was
stopped after its eighth pass, at 1,541 violations:

::

   [INFO DRT-0199]   Number of violations = 13749.
   [INFO DRT-0199]   Number of violations = 6487.
   [INFO DRT-0199]   Number of violations = 4008.
   [INFO DRT-0199]   Number of violations = 2014.
   [INFO DRT-0199]   Number of violations = 1683.
   [INFO DRT-0199]   Number of violations = 1541.

Each pass took about five and a half minutes with little parallel work, so
the violations sat in a few regions. Their location was not read. A likely
cause, not confirmed, is that removing every wire of an upsized flip-flop
also removes its clock leaf, scan-enable and reset wires, which the router
then has to rebuild among routed neighbours. The stage was not added to the
flow, and no sign-off check ran on its result.

Next steps: remove only the wires of signal nets whose pins moved, and put
the SRAM-input buffers into the route ECO ahead of its detailed route, so
that one routing pass takes both.
