R3: the route ECO's retry on W4's routed database
=================================================

R3 ran ``flow/scripts/route_eco.tcl`` at four threads on W4's routed database
(``5_3_detail_route.odb``, RTL of 0476cb2) in a scratch folder, with the changes of
commit e03cbbb as they stood while it ran: a site kept clear beside each resized cell, cells
on nets that reach reset or scan-enable pins held at their size, and the retry after a pin
without an access point. Its aim was to see whether the reroute that stopped W4 now goes
through. It was stopped before it ended.

What it showed:

* The stage made the same edits as in W4: extracted setup -0.75 ns, 74 drivers upsized, 296
  cells resized, 775 nets to route again. No resized cell sat on a net that reaches a reset
  or scan-enable pin, so holding those cells changed nothing here.
* The padding did not prevent the stop. The first route stopped on the same pin as in W4::

     [ERROR DRT-1231] Pin joiner.d_y\[8\]$_DFFE_PN0P_/RESET_B does not have access point
     Pin without access: joiner.d_y\[8\]$_DFFE_PN0P_/RESET_B; cells given their old size: 0, added cells removed: 0
     Cell moved by two sites: joiner.d_y\[8\]$_DFFE_PN0P_
     Nets routed again: 6

  No resized cell lies within 5 um of that flop, so the pin's lack of access does not come
  from a resized neighbour. W4's full detailed route also counted four standard-cell pins
  without an access point (``#stdCellPinNoAp = 4``) and routed past them.
* The route of the changed nets is close to a full reroute: its first pass stood at 25,210
  violations at 30%, against about 80,000 after the first pass of a full detailed route.
* The second route, after the flop had moved, ran for more than 55 minutes without a result
  and was stopped to free its cores for W5, so R3 does not show whether the move clears the
  stop.

Two attempts broke for reasons of their own and are not counted: in one, the route's output
was captured with ``with_output_to_variable``, which evaluates its command in its own scope,
where ``$reports`` does not exist, so no route ran at all; in the other, the script was edited
while OpenROAD was still reading it (OpenROAD reads a script as it runs), and the run stopped
on a fragment of a word (``invalid command name "erms"``). The committed stage writes the
route's output with ``tee`` to a file beside the DRC report and reads the pin from there.
