First placement of the full design
==================================

This run took the complete RTL at commit 7ffb35e through synthesis, floorplan,
scan, power grid and placement, and then through the CI checks. It was run
from a clean copy of that commit, one make target at a time, with the RTL file
list of ``design.json``:

.. code-block:: text

   make synth floorplan grid place report check-layout check-layout-fails equivalence
   signoff run signoff/paterna_ssp.toml --early build/flow/5_place.def

.. figure:: placement_7ffb35e.png
   :width: 100%

   Placed layout, run 7ffb35e. The tag RAM pair is on the left, the bank
   column right of centre. TopMetal1 straps cross the die every 100 um.

Results
-------

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Value
   * - Cells, buffers and ties aside
     - 46,553
   * - Flops, all scan flops after the swap
     - 13,309
   * - Clock gates
     - 190
   * - Core
     - 2,528.6 x 1,685.9 um (4.26 mm2)
   * - Placed utilization, cells and macros over the core
     - 50%

The design is 45% above the planned 32,000 cells, inside the sign-off bound of
64,000. The core grew with it, from the planned 2,240 x 1,495 um, because the
floorplan sizes the core from the netlist at 52%.

.. list-table:: Placed timing, slow corner, ideal clocks
   :header-rows: 1

   * - Clock
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Endpoints
   * - rx_a
     - 0.317
     - 0.000
     - 0.489
     - 1,520
   * - rx_b
     - 0.324
     - 0.000
     - 0.484
     - 1,520
   * - core
     - 0.121
     - 0.000
     - -0.706
     - 50,068
   * - tgt
     - 0.315
     - 0.000
     - 0.341
     - 1,780
   * - hclk
     - 0.293
     - 0.000
     - 0.346
     - 1,120

The worst setup path of core runs from ``u_transport.u_responses.scan_slot[0]``
to ``u_transport.u_responses.offered[9]`` (0.121 ns). The hold misses are all
at SRAM inputs, for example ``u_data_buffer.g_bank[5].u_bank.mem_din[44]`` into
its macro (-0.706 ns): the macros need about 1 ns of hold at this corner, which
hold repair after the clock tree must add.

The trial global route overflows by 9,199 tracks in all, 5,791 of them on
Metal3. 1.2% of the die is above what detailed routing can fill, the worst
place being the east end of the channel between banks 2 and 3 (139%).

.. figure:: placement_7ffb35e_congestion.png
   :width: 100%

   Estimated routing demand over the placed cells, run 7ffb35e.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - Synthesis
     - done
     - 13 s
   * - Floorplan, scan swap, grid
     - done
     - 2 s
   * - Placement, scan stitch, repair
     - done
     - 18 s
   * - Placed report and trial route
     - done
     - 14 s
   * - Floorplan and scan rules
     - all passed
     - 8 s
   * - The same rules on a bank turned by 90 degrees
     - failed, as they must (8 rules)
     - 10 s
   * - Equivalence of the placed netlist with the RTL
     - equivalent, scan enable held at 0
     - 17 s
   * - Sign-off early checks (lock, constrained, exceptions, sdc)
     - passed (PARTIAL, as an early run must be)
     - 69 s

How it got here
---------------

The first run of the full design (commit 29814d4, with the RTL of that time)
placed the bank pairs evenly over the core height. The setup repair filled the
wide gaps behind the pairs, and legalization then moved cells by up to 240 um,
which left weak gates on long wires: core missed by 2.5 ns. The repair also
judged the worst end out of reach and took its own work back. The pairs now
stand back to back in a centred column, the placement is legalized before the
setup repair, slews are held to 0.75 ns, and the repair closes the ends that
it can reach.

The SRAM read registers were first moved beside their pins after placement,
but the placer had already buffered the ``A_DOUT`` nets and the repair rebuilt
the load-enable gates away from the pins, so the tag RAM reads missed. The
pin cells are now placed before global placement and the read side is kept
from repair. The walk from pin to register follows up to six cells, since
synthesis put an inverter pair on each ``A_DOUT`` of the tag RAMs.

The tag RAM channel was 60 um, closed at the west edge, and its closed end was
the most crowded place of the route. It is now 90 um with a 60 um free strip
on its west side, and the column position follows the register area of the
west and east units (share 0.813).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Core WNS
     - Core TNS
     - Overflow
     - Die above 100%
   * - 29814d4
     - 49,477
     - -2.498
     - -205.6
     - 20,054
     - 2.7%
   * - 30a7d3f
     - 46,553
     - +0.116
     - 0.000
     - 14,665
     - 1.8%
   * - 7ffb35e
     - 46,553
     - +0.121
     - 0.000
     - 9,199
     - 1.2%

The RTL changed between 29814d4 and 30a7d3f, so the first row is not a like
for like comparison. The equivalence check of 29814d4 stayed inconclusive
(once after 6 minutes, once after 23 with the resets named), because the
reference holds an x where the resequencer can read past the end of its page
list. The job now takes the reference's x as don't care whenever the
reference reports one.

Not done
--------

No clock tree, hold repair, routing or extraction has run, so the hold
figures are with ideal clocks and there is no DRC count. The placed timing is
at the slow corner only, in mode ``func``; mode ``shift`` was read only by the
early sign-off checks. The congestion picture is the placement's estimate of
routing demand, since the trial route itself draws no picture here.
