===============================================================================
r23: the top's sign-off without patience, on run r18's database
===============================================================================

Question: does any check of the top need ``patience = 3`` (signoff/dpp_top.toml), which multiplies every tool's
time-out of the sign-off command by three?

Run: in the clean clone of commit 69c5f66 that made run r18, with run r18's database, a copy of
signoff/dpp_top.toml without the ``patience`` line, named dpp_top_nopatience.toml and not committed::

   signoff run signoff/dpp_top_nopatience.toml -j 4 --only lock,function,logic,layout,lvs,timing,project --out build/signoff_nopat
   signoff run signoff/dpp_top_nopatience.toml -j 4 --only drc --out build/signoff_nopat_drc

Both ran while run r22's ``make signoff`` held 8 of the machine's 15 cores, so every check took longer than in run
r18 (at ``-j 8``, alone). Times of each check that ran, run r18 with patience against this run without it:

.. code-block:: text

   check        r18 (patience 3)   r23 (no patience)
   design       pass       2 s     pass       3 s
   bench        pass      92 s     pass     255 s
   coverage     pass      95 s     pass     248 s
   mutants      pass     306 s     pass     527 s
   gatesim      pass     158 s     pass     340 s
   size         pass       1 s     pass       2 s
   equiv        pass      13 s     pass      14 s
   rtl          pass     243 s     pass     393 s
   structure    pass      13 s     pass      14 s
   crossings    pass      52 s     pass      83 s
   placement    pass      25 s     pass     104 s
   macros       pass     158 s     pass     317 s
   grid         pass      64 s     pass     114 s
   routing      pass     157 s     pass     250 s
   antenna      pass      37 s     pass     119 s
   power        pass     150 s     pass     273 s
   ir           pass     217 s     pass     338 s
   lvs          pass     359 s     pass     428 s
   corners      pass     120 s     pass     264 s
   parasitics   pass     115 s     pass     262 s
   slack        fail     117 s     fail     263 s
   clocks       pass     180 s     pass     333 s
   electrical   fail     116 s     fail     263 s
   sdc          pass     186 s     pass     334 s
   constrained  pass     181 s     pass     333 s
   exceptions   pass     182 s     pass     334 s
   levels       pass       0 s     pass       0 s
   goals        pass       0 s     pass       0 s
   drc          pass     432 s     pass     471 s

Result: no check timed out. The verdicts are run r18's: ``SIGNOFF FAIL dpp_top_nopatience (not signed off): 26
passed; failed: slack, electrical, record``, where slack and electrical are run r18's two misses (setup -0.250 ns,
slew at ``A_REN``) and record fails only because runs/signoff.csv has no row under the copy's name. The ten bench
runs passed, the DRC's main rules passed (3 of 3 items).

Conclusion: on this database no check of the top needs patience, and the next commit takes ``patience = 3`` out of
signoff/dpp_top.toml. Run r25 repeats the question on run r22's database, with every check in one run.
