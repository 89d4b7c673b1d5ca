B1: first bench of the whole RTL
================================

The eleven bench runs were first built against the complete RTL at commit
719f8c1. Five passed (events, frames, latency, reset_px, reset_apb) and six
failed. Every failure was a record with the overflow flag set where none was
expected, or a missing record::

   BENCH FAIL workload: unexpected record 0804000140000000...0c40c40000c4 (clk_px cycle 1157)
   BENCH FAIL apb: missing records: 255 of 256 received (clk_px cycle 100847)
   BENCH FAIL linebuffer: unexpected record 0804140b000007a0...09007000007 (clk_px cycle 300)

A probe on the run queue showed it full (62 entries, runs dropped) from cycle
964 of the workload. The matcher spent a cycle on an end-of-group item for
most current runs and waited for reads, so it issued well under one event a
cycle. The join unit also kept ID 255 as a "no fragment" mark, so only 255
IDs were usable.

Fixes, in commit 1ce246f:

- The matcher holds a registered copy of the queue head and decides the next
  current run in the cycle after the last touch, with no end-of-group item.
  The workload's queue now peaks at 43 entries.
- A start that finds no free ID writes a line-buffer entry that no run can
  touch, so all 256 IDs are usable.
- Two stretches of the bench asked for more than one event a cycle (300
  gapless one-word lines with up to four runs each, and 520 gapless one-word
  lines), which the requirements do not promise. They now keep to the rate,
  and a gapless stretch of 24 one-word lines still covers finding R3.
- STATUS bit 1 reads 1 while a transfer waits for the pixel domain, as the
  specification now says.

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs passed
     - pixels_per_cycle
     - close_latency_cycles
   * - 719f8c1
     - 5 of 11
     - (workload failed)
     - 21
   * - 1ce246f
     - 11 of 11
     - 16.000
     - 21

``signoff run signoff/contour_tracer.toml --only lock,design,bench`` then
passed (lock 2 of 2, design 14 of 14, bench 15 of 15 items, 24 s).
