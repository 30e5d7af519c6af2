Whole sign-off pass at the frozen outline
=========================================

Run 89717f7 missed setup by 0.163 ns across the bank column. The data buffer
then got its channel register stages (commit 43c43f1), which left one miss
of 0.037 ns into a queue's own clock gate (run 43c43f1), and the queue heads'
bank requests moved onto the free-running clock (commit 78d5c56). The layout
of that commit met timing, and its whole sign-off run ended SIGNOFF PASS, the
first. The flow then gained the ECO stage, the outline was frozen at the
core that 52% takes at 3:2, the SRAM read registers were held firm after
their first legalization (run 5721c83 had moved one of them 150 um), and a
review of the channel stages led to assertion and document changes. This
run took commit a97e068 from a clean copy through the whole flow and sign-off:

.. code-block:: text

   make signoff

The commits between 5346140 and a97e068 changed no input of the layout
stages. The flow repeats exactly: the routed DEF of runs 5346140, e96e407
and a97e068 is the same file.

.. figure:: route_a97e068.png
   :width: 100%

   Routed layout, run a97e068.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - 89717f7
     - 78d5c56
     - a97e068
   * - Core
     - 2,552.6 x 1,704.8 um
     - 2,578.6 x 1,719.9 um
     - 2,573.76 x 1,716.12 um (frozen)
   * - Routed utilization
     - 51.7%
     - 51.7%
     - 51.7%
   * - Trial route overflow at placement
     - 11,629
     - 1,439
     - 1,635
   * - Setup WNS, every mode and corner
     - -0.163 ns
     - +0.022 ns
     - +0.137 ns (func, slow)
   * - Hold WNS, every mode and corner
     - +0.051 ns
     - +0.047 ns
     - +0.015 ns (shift, fast)
   * - Core insertion and skew, slow
     - 2.400 ns, 0.411 ns
     - 2.349 ns, 0.446 ns
     - 2.823 ns, 0.471 ns
   * - Largest Gray bus spread, slow
     - 0.058 ns
     - 0.050 ns
     - 0.056 ns
   * - Static drop, VDD and VSS
     - 0.13%
     - 0.14%, 0.10%
     - 0.11%, 0.08%
   * - Power, bench workload
     - 87.3 mW
     - 85.9 mW
     - 88.3 mW
   * - Sign-off verdict
     - timing, layout and logic only
     - SIGNOFF PASS
     - SIGNOFF PASS

Lines from the sign-off report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        19 of 19 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  electrical   19 of 19 items passed, 348 s
   PASS  slack        42 of 42 items passed, 357 s
   PASS  gatesim      24 of 24 items passed, 445 s
   PASS  power        7 of 7 items passed, 531 s
   PASS  mutants      2 of 2 items passed, 664 s
   PASS  routing      6 of 6 items passed, 668 s
   PASS  rtl          7 of 7 items passed, 838 s
   PASS  ir           2 of 2 items passed, 843 s
   PASS  lvs          11 of 11 items passed, 882 s
   PASS  drc          3 of 3 items passed, 2920 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=88.315 period_ns=6.666 setup_slack_ns=0.13726 hold_slack_ns=0.015041 ...
   SIGNOFF PASS paterna_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks of the final layout. The scan shift, reset, views and
final equivalence checks were run on the same build after the sign-off, with
the make targets of the commits that followed, which changed no layout
input:

.. code-block:: text

   check_clocks: core insertion at slow is 2.823 ns, limit 3.0; skew 0.471 ns (2.352 to 2.823), limit 0.6
   check_clocks: core insertion at fast is 1.215 ns, limit 3.0; skew 0.214 ns (1.001 to 1.215), limit 0.6
   check_clocks: hclk insertion at slow is 1.222 ns, the largest of the other four; tgt skew 0.111 ns, the largest
   check_clocks: largest Gray bus spread 0.056 ns at slow (request FIFO write pointer), limit 1.5
   check_clocks: 0 rules failed at slow, 0 at fast
   check_layout: utilization 51.7% lies below 52%; no shape on TopMetal2 (0 found); 0 rules failed
   check_resets: 3531 reset pins; recovery worst 0.157 ns (func, slow, u_backend_port)
   check_resets: removal worst 0.015 ns (shift, fast, u_resets), 13 asynchronous by design in func
   check_resets: VDD static drop 0.11%, VSS 0.08% (at most 3%); 0 rules failed
   scan shift: twelve chains of 1,581 (seven), 1,578, 380, 380, 445 and 280 flops, 1064 of 1064 bits each
   reset x: no checked output unknown after reset
   equivalence-final: Verdict: EQUIVALENT (exit 0), scan_en held at 0, 10 macros compared at their pins
   check_views: abstract pins = netlist ports and supplies, three corner models, a top links; 0 rules failed

Notes
-----

The closest setup paths run from the tag engine's third stage into the tag
RAMs' input registers, within 0.15 ns of the period in every run since the
data buffer was pipelined. Hold is closest on the scan shift paths at the
fast corner. The core tree's insertion rose by 0.47 ns against run 78d5c56,
with the smaller core and the firm read registers, and keeps 0.18 ns to the
limit.

What went unchecked: sign-off's DRC does not check metal density, which the
chip's fill settles; the macros are black boxes to DRC and LVS; the static
drop is fed from every TopMetal1 pin of the block, so the chip's grid adds
its own drop; and the record check compared this run with figures recorded
from the same layout (run 158600f, ``--record`` on the groups that carry
figures), since the power of run 78d5c56's layout lay 2.8% below this one.
