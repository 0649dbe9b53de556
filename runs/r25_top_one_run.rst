===============================================================================
r25: every check of the top in one run, without patience, on run r22's database
===============================================================================

Run r22 passed every check of the top but in two runs, each of which ends PARTIAL. This run asks whether one run of
every check gives SIGNOFF PASS, and whether it needs ``patience = 3`` (run r23 asked that on run r18's database).

In run r22's clean clone of commit 9c77e44, with run r22's build and the ``patience`` line taken out of
signoff/dpp_top.toml (in the clone only; the next commit makes the same edit)::

   signoff run signoff/dpp_top.toml -j 8 --record --out build/signoff/dpp_top_full

It ended after 614 s, nothing else running on the machine but one KLayout job::

   SIGNOFF PASS dpp_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Times of the longest checks: drc 614 s, mutants 498 s, lvs 461 s, rtl 436 s, ir 304 s, routing 259 s; bench 122 s.
No check timed out. The figures equal run r22's: setup +0.121 ns at slow, hold +0.021 ns at fast, IR drop 0.608%,
die area 5,849,861 um2, power 178.3 mW.

What followed: the next commit runs the top's sign-off as this one run in ``make signoff`` (the step
``signoff-top-drc`` is gone) and takes ``patience = 3`` out of signoff/dpp_top.toml.
