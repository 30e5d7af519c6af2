First routed layout
===================

This run took commit 7bec612 from a clean copy through every stage of the
flow to a routed, filled layout and its GDS, and then through sign-off's
timing and layout groups and the project's clock check:

.. code-block:: text

   make synth floorplan grid place report check-layout equivalence cts route gds
   signoff run signoff/paterna_ssp.toml --only timing,layout
   make check-clocks

.. figure:: route_7bec612.png
   :width: 100%

   Routed layout, run 7bec612.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells, buffers and ties aside (synthesized netlist)
     - 46,912
   * - Die, core
     - 2,548.3 x 1,708.6 um, 2,528.2 x 1,685.9 um
   * - Cell area on the routed layout
     - 1.41 mm2
   * - Wire length
     - 5.72 m
   * - Router violations
     - 0
   * - Power, workload of the bench
     - 87.2 mW
   * - Worst setup slack, func, slow corner
     - -0.073 ns, 8 endpoints, -0.20 ns in all
   * - Worst hold slack, all modes and corners
     - +0.054 ns

.. list-table:: Clock trees, from the clock check on sign-off's parasitics
   :header-rows: 1

   * - Clock
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
     - Limit (insertion, skew)
   * - rx_a
     - 0.956
     - 0.042
     - 0.412
     - 0.026
     - 2.7, 0.6
   * - rx_b
     - 0.994
     - 0.031
     - 0.429
     - 0.023
     - 2.7, 0.6
   * - core
     - 2.588
     - 0.501
     - 1.184
     - 0.274
     - 3.0, 0.6
   * - tgt
     - 1.392
     - 0.152
     - 0.617
     - 0.068
     - 2.7, 0.6
   * - hclk
     - 1.321
     - 0.056
     - 0.592
     - 0.035
     - 2.7, 0.6

The nine Gray buses reach their synchronizers within 0.091 ns of each other
at the slow corner, against 1.5 ns. The core skew includes the SRAM clock
pins, which are the latest sinks of the tree (2.588 ns at bank 1).

Sign-off passed placement, grid, macros, antenna, power, parasitics,
electrical, corners, routing, ir, constrained, clocks and exceptions. Two
checks failed:

* slack: ``u_data_buffer.g_read_queue[0].u_queue.head_valid`` to
  ``u_data_buffer.g_bank[0].u_bank.mem_din[22]`` misses setup by 0.073 ns at
  the slow corner with maximum RC. The path decides the bank grant from the
  read queue's head and then drives the write data select of 64 bits, 14
  gates and 2 ns of wire in one core cycle. The routed repair counted it as
  out of reach.
* sdc: the shift mode's rule for every port still asked for a minimum input
  delay of 0 on ``rst_n``, which the SDC of this commit had raised to the
  tester's 1 ns. The sign-off configuration now states that rule for
  ``rst_n`` (commit after 7bec612).

How it got here
---------------

The first routed run, built in the working tree at commit 53e05b0 rather than
from a clean copy, failed the electrical
check on 219 ports with no buffer, and setup by 1.46 ns on an SRAM read enable
whose inverter chain was left weak by the repair on global routes. Ports are
now buffered after placement, and the layout is repaired again on extracted
parasitics after detailed routing. Run 21c55ba then missed setup by 0.081 ns
on the path above, and removal in shift by 0.021 ns where ``rst_n`` reaches
the tgt pointer reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold WNS
     - Failed checks
   * - 53e05b0
     - -1.459
     - +0.010
     - slack, electrical
   * - 21c55ba
     - -0.081
     - -0.021 (removal, shift)
     - slack
   * - 7bec612
     - -0.073
     - +0.054
     - slack, sdc

The clock check was seen to fail on a bad input: with one bank's clock pin
moved onto the clock root in a copy of the routed DEF of run 21c55ba, it
reported a core skew of 2.550 ns against 0.6 and exited with an error.

Decks and logic
---------------

A later sign-off run on the same layout, ``signoff run signoff/paterna_ssp.toml
--only decks``, passed DRC (3 of 3 items, 2,725 s) and LVS (11 of 11 items,
696 s). The kit's SRAMs are black boxes there and are not checked inside, and
density was not checked. A run with ``--only logic`` passed size, equiv and
rtl; rtl rests on 20,000 random cycles for 6 of 42,911 compare points (the
tag engine's ``tags_in_use``). Structure and crossings failed until the
configuration listed the crossings and the unread ``ahb_htrans[0]``, and then
passed (commit ab1da54, on this layout).

Not done
--------

The function group (bench, coverage, mutants, gate simulation) and the
project group of sign-off were not run on this layout. The routed utilization of run 21c55ba was 53.0%
by sign-off's count (this run's figure was lost when the next sign-off run
emptied its report), a point over the 52% target, so the growth allowance of
the floorplan needs a small raise at RTL freeze.
