E5: cycle trace of the revisions on S5's RTL
============================================

``make eco-trace`` ran on S5's RTL (a clean clone of commit 032b39d, whose RTL is 5a8f3d8's),
with ``eco/rtl.patch`` applied to a copy as in E2 and E4, beside run W9's route ECO::

   workload      13633 commands  3317 records   279 lines, most events in a line 245
   Limit code 1: 3 of 3317 records flagged by the model
   TRACE MATCH: 13268 beats equal in data and cycle
   13268 beats at equal cycles
   Record 3186 (anchor 883, 7, area 7116): sum_dx2, sum_dy2, sum_dxdy, flag_oversize differ, as the model gives
   Record 3190 (anchor 1091, 7, area 7116): sum_dx2, sum_dy2, sum_dxdy, flag_oversize differ, as the model gives
   Record 3194 (anchor 1283, 7, area 7116): sum_dx2, sum_dy2, sum_dxdy, flag_oversize differ, as the model gives
   TRACE LIMIT PASS: 3317 records, 3 differ only in flag_oversize, sum_dx2, sum_dy2, sum_dxdy
   TRACE LIMIT FAIL: record 0 differs in area

With the limit off the two revisions are equal cycle for cycle on the sustained workload.
At 4,096 pixels the streams keep every beat at its cycle, and only the three records that
the model flags differ, and only in the rule's fields. The last line is the field check run
on a copy of the stream with one area bit changed, where it must fail, and does. The
patch applied to S5's join unit without change, and the figures equal E4's on S3's RTL.
