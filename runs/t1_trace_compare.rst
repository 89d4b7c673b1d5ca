T1: cycle-trace comparison
==========================

``scripts/trace_compare.sh`` builds the bench twice, once with each RTL
revision, runs ``test=workload +trace`` and compares every accepted record
beat with its cycle.

Same revision against itself (commit 0d35aa2 against the working tree)::

   TRACE MATCH: 3592 beats equal in data and cycle

A revision whose stream differs (719f8c1, before the matcher was changed,
against 0d35aa2)::

   TRACE FAIL: first difference (line, old, new):
   1,84c1,3592
   < BEAT 608 00000e60e40000e4

The check therefore fails on a changed stream. The accumulator's restructure
of commit 47b0c12 was compared against the RTL of 1ce246f with the same commands and
matched (3,592 beats).
