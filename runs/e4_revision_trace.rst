E4: cycle trace of the revisions on the search registers
========================================================

``make eco-trace`` ran again on S3's RTL (the checkout at commit 47def94, whose RTL is
b287b4a's), with ``eco/rtl.patch`` applied to a copy as in E2::

   TRACE MATCH: 13268 beats equal in data and cycle
   Record 3186 (anchor 883, 7, area 7116): sum_dx2, sum_dy2, sum_dxdy, flag_oversize differ, as the model gives
   Record 3190 (anchor 1091, 7, area 7116): sum_dx2, sum_dy2, sum_dxdy, flag_oversize differ, as the model gives
   Record 3194 (anchor 1283, 7, area 7116): sum_dx2, sum_dy2, sum_dxdy, flag_oversize differ, as the model gives
   TRACE LIMIT PASS: 3317 records, 3 differ only in flag_oversize, sum_dx2, sum_dy2, sum_dxdy
   TRACE LIMIT FAIL: record 0 differs in area

With the limit off the two revisions are equal cycle for cycle; at 4,096 pixels only the
three records that the model flags differ, and only in the rule's fields. The last line is
the field check run on a damaged copy of the stream, where it must fail, and does.
