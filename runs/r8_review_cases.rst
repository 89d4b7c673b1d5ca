R8: review cases on the RTL of the layout
=========================================

``make review-cases REVIEW_JOBS=4`` ran in a scratch checkout of 3e179c9, whose RTL is that of
ba1c928 and of the layout run W24, in 62 s::

   MISS n1_split_teeth: split line 360 cycles against 256 by the count, 15 of the stretch's 24 lines flagged overflow
   MISS n3c_held_rename: close latency 29 cycles, limit 24
   PASS wide_tail: close latency 20 cycles at worst, limit 24; ...
   MISS gap_dot_many_right: close latency 28 cycles at worst, limit 24; dot at x 65, 24 shapes left and 7 right: 28; ... 6 right: 27; ... 5 right: 26; ... 4 right: 25; ... 3 right: 24
   MISS gap_dot_many_right_16: close latency 27 cycles at worst, limit 24; dot at x 49, 9 shapes left and 6 right: 27; 10 shapes left and 5 right: 26; 11 shapes left and 4 right: 25
   PASS gap_dot_few_shapes: close latency 22 cycles at worst, limit 24; ...
   MISS shared_low_bits_16: close latency 27 cycles at worst, limit 24; dot at x 3, 16 shapes folded: 26; dot at x 3, 17 shapes folded: 27
   MISS shared_low_bits_64: close latency 61 cycles at worst, limit 24; dot at x 3, 25 shapes folded: 35; dot at x 3, 40 shapes folded: 50; dot at x 3, 51 shapes folded: 61

The figures equal those that the README gives from b85dec9 and 599e907. ``wide_tail``'s scenes
whose runs are still queued when the last word arrives (19 to 42 cycles) are reported and not
judged. The misses stand: the throughput case N1, the refused early closes (N3 C), and the
two arrangements in which the tail item waits for the reads of the runs in reach (a dot
between the last word's two runs, and a shape whose ID shares its low five bits with a
fragment of two runs on its line).
