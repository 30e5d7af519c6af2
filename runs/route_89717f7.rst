Routed layout at 52% utilization
================================

Run 7bec612 routed at 53.0% of the core by sign-off's count, a point over the
target, because the floorplan allowed 15% for ports, the clock tree and
repair where run 21c55ba had added 18.6%. Commit 935bf96 raised the allowance
to 18.6%, and this run took commit 89717f7 from a clean copy through the whole
flow, sign-off's timing, layout and logic groups and the clock check:

.. code-block:: text

   make synth floorplan grid place report check-layout check-layout-fails equivalence cts route gds
   signoff run signoff/paterna_ssp.toml --only timing,layout,logic
   make check-clocks

.. figure:: route_89717f7.png
   :width: 100%

   Routed layout, run 89717f7.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - 7bec612
     - 89717f7
   * - Core
     - 2,528.2 x 1,685.9 um
     - 2,552.6 x 1,704.8 um
   * - Routed utilization
     - 53.0% (run 21c55ba, same flow)
     - 51.7%
   * - Trial route overflow at placement
     - 12,327
     - 11,629
   * - Setup WNS, func, slow corner
     - -0.073 ns (8 endpoints)
     - -0.163 ns (14 endpoints, -0.84 ns in all)
   * - Hold WNS, all modes and corners
     - +0.054 ns
     - +0.051 ns (shift, fast)
   * - Setup WNS, shift
     - not kept
     - +0.273 ns
   * - Core insertion and skew, slow
     - 2.588 ns, 0.501 ns
     - 2.400 ns, 0.411 ns
   * - Largest Gray bus spread, slow
     - 0.091 ns
     - 0.058 ns
   * - Static IR drop
     - not kept
     - 1.6 mV (0.13%)
   * - Power, bench workload
     - 87.2 mW
     - 87.3 mW

Every other insertion and skew is well inside its limit at both corners
(largest: tgt 1.062 ns and rx_a skew 0.046 ns at the slow corner). Sign-off
passed size, placement, structure, equiv, grid, antenna, macros, crossings,
power, parasitics, electrical, corners, routing, ir, exceptions,
constrained, clocks and sdc.

The setup miss moved to another path of the data buffer:
``u_data_buffer.g_bank[5].u_bank.rvalid`` to ``u_data_buffer.data_rd_data[21]``.
The read return selects one of eight banks and its 64-bit word in the cycle
after the bank's read register, across the whole height of the column, and
spends about 3 ns in wire. The larger core made that wire longer. The write
side path of run 7bec612 has the same shape, and neither closes in the
layout without a register stage in the channels.

The rtl check failed only on a pending row that no longer fails, so that row
must go. DRC and LVS were not run on this layout; they passed on the layout of
run 7bec612 (see route_7bec612).
