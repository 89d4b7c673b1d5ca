R4 and R5: the route ECO on W5's routed database
=================================================

Both runs took ``flow/scripts/route_eco.tcl`` with its edits on through W5's routed database
(``5_3_detail_route.odb``, RTL of S3) in scratch folders, with copies of the scripts as they
stood at the start of each run. W5 had stopped its own route ECO on a flop's reset pin
without an access point (DRT-1231). R4 ran at eight threads, R5 at six.

R4: clearing the stuck pin's net in the same session
----------------------------------------------------

R4 took the first form of the retry (cd0021d): when the route stops on a pin without an
access point, the pin's net loses its wires and the route runs again in the same session.
The edits were as in W5 (5 drivers upsized for slew, 61 cells resized for setup, 174 nets to
route again). Two pins stopped the route in turn::

   Pin without access: matcher.skip_group\[6\]$_DFF_PN0_/RESET_B; nets without wires after the stop: 174
   Net cleared: fanout_5_leaf_net_15
   Pin without access: joiner.free\[186\]$_DFF_PN1_/SCE; nets without wires after the stop: 175
   Net cleared: fanout_6_leaf_net_202

The third route went through, so clearing a net lets the router reach its pin. The stops did
not take the other wires away (174 and 175 nets without wires are the changed nets and the
cleared ones). But each stopped route kept the partial wires it had made, and the third
route started at 1,023 violations and ended its 64 passes at 1,023 (946 shorts on met1 to
met4). R4 was stopped in its first diode round.

R5: a trial route in a session of its own
-----------------------------------------

R5 took the form of 79f96ed. Before each route the database is written to a copy, a second
OpenROAD session routes the copy for one pass (``flow/scripts/route_trial.tcl``), and the net
of each pin on which the trial stops loses its wires in the main session. Only then does the
real route run, so a stopped route never leaves wires behind. Violations left after a route
have their nets cleared and routed again.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - edits
     - 5 drivers upsized, 61 cells resized, 174 nets to route again
   * - trials for the changed nets
     - three, 6 to 7 minutes each; the first two stopped on the pins of R4, whose nets were
       cleared
   * - route of the changed nets
     - 1,689 violations after the first pass, 0 after the eighth
   * - antenna round 1
     - 164 nets over the rule, 286 diodes; one trial; route from 12,846 violations to 0;
       11 nets left over the rule
   * - antenna round 2
     - 20 diodes; R5 was stopped in this round's trial, to free its cores for W8
   * - wall time
     - 35 minutes to the end of the changed nets' route, then 70 minutes for the first
       diode round, most of it in its route

Note that R5 ran without the hold delay cells of a677921, which came after it started, so
that step was tried alone on W5's final database: with a test margin of 0.12 ns, 47 flop data
pins got a ``dlygate4sd3_1`` each, placed within a few microns of its flop, and the worst
hold on the extracted wires went from 0.05 to 0.12 ns. Those cells were not routed there.
