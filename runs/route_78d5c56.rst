First whole sign-off pass
=========================

Run 89717f7 missed setup by 0.163 ns on 14 endpoints across the bank column.
Commit 43c43f1 gave the data buffer its channel register stages: each bank
holds its grant and selects its inputs from held copies of the popped queue
heads, and the two banks of a pair meet in a register for each reader at the
channel's east end. Its routed layout left one miss of 0.037 ns, from a
queue head's address behind its clock gate and leaf tree through the bank
grant back into the queue's own clock gate enable. Commit 78d5c56 keeps each
head's one-hot bank request in flops on the free-running clock, and its
layout met timing. The whole sign-off ran on it from a clean copy:

.. code-block:: text

   make synth floorplan grid place report check-layout check-layout-fails equivalence cts route gds
   signoff run signoff/paterna_ssp.toml --record
   make check-clocks

.. code-block:: text

   PASS  slack        42 of 42 items passed, 493 s
   PASS  lvs          11 of 11 items passed, 606 s
   PASS  coverage     3 of 3 items passed, 656 s
   PASS  gatesim      24 of 24 items passed, 1574 s
   PASS  mutants      2 of 2 items passed, 1828 s
   PASS  drc          3 of 3 items passed, 2399 s
   figures: ... power_mw=85.933 period_ns=6.666 setup_slack_ns=0.0224 hold_slack_ns=0.04694 ...
   SIGNOFF PASS paterna_ssp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare, because the clean copy lay where no
copy of the locked files sits beside it, and the record check only wrote its
figures. Every insertion, skew and Gray bus spread passed at both corners
(core 2.349 ns and 0.446 ns at the slow corner, largest spread 0.050 ns).
The trial global route at placement overflowed by 1,439 tracks, against
11,629 for run 89717f7, and the routed layout has no router violation. The
closest setup paths now run from the tag engine's third stage into the tag
RAMs' input registers (+0.022 ns). The results table of run a97e068 compares
this run with the layouts before and after it.
