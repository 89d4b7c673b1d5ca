M5: mutants on the search registers
===================================

The mutant check ran again on the RTL of S3 (b287b4a), whose join unit and matcher changed,
with the bench as committed::

   signoff run signoff/contour_tracer.toml --only mutants -j 4 --out build/signoff/mutants

   PASS  mutants      2 of 2 items passed, 246 s
   all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   survivor 91 (control): rtl/join_unit.sv:520: joiner.d_first inverted
   survivor 92 (control): rtl/join_unit.sv:666: joiner.group_frag_valid inverted in 'if (d_first) begin'
   survivor 94 (control): rtl/join_unit.sv:622: 'group_open && group_frag_valid' stuck at 0

The draw changed with the RTL: mutant 30 is now a stuck condition in the accumulator's
second-order update, which ``test=overflow`` catches, and M4's survivor 30 (a lost reset of
one copy of the A6 saturated flag) was not drawn. It is not shown to be caught, and it stays
listed beside 91, 92 and 94, whose cases and attempts are in M3 and M4. Mutant 0 (the
matcher's ``ev_last`` without a reset) was proved equivalent by the check.
