Integration
===========

paterna_ssp is delivered as one hard block, flat, for IHP SG13G2. It sits
between the two SAS PHY macros at its southwest corner and the emulation
backend at its east edge, with the AHB-Lite fabric at its north edge. The
ports and their protocols are specified in the Interface document.

Pins
----

The PHY side enters at the southwest corner, so that the PHY cluster's
clock tree and the block's core tree start at the same place.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Place
   * - ``phy_a_rx_*``, ``phy_a_tx_*``, ``phy_a_lock``, ``rx_a_clk``
     - lower half of the west edge, ``rx_a_clk`` in the middle of lane A's
       receive pins
   * - ``phy_b_rx_*``, ``phy_b_tx_*``, ``phy_b_lock``, ``rx_b_clk``
     - left half of the south edge, ``rx_b_clk`` in the middle of lane B's
       receive pins
   * - ``core_clk``, ``rst_n``
     - at the southwest corner, on the west edge
   * - ``be_req_*``, ``be_rsp_*``, ``be_idle``, ``tgt_clk``
     - centred on the east edge
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - west half of the north edge

On each PHY edge the pins run outwards from the corner: the transmit pins
first, nearest the core clock root, then ``phy_X_lock``, then the receive pins
with ``rx_X_clk`` in their middle. The exact order is produced by the
floorplan script, and the hand-off lists it with every pin's edge, offset and
layer. Use that list, not this table, to route the PHY side.

Signal pins and wires use Metal1 to Metal5. The supply pins ``VDD`` and
``VSS`` are the block's vertical TopMetal1 straps, 6 um wide, one of each
net every 100 um.
TopMetal2 is free over the whole block, so your TopMetal2 grid can cross it
and connect to every strap.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 52

   * - Port
     - Frequency
     - Source
     - Notes
   * - ``core_clk``
     - 150 MHz
     - chip PLL
     - Never stops. Also the PHY transmit dword rate.
   * - ``rx_a_clk``, ``rx_b_clk``
     - 150 MHz
     - PHY recovered clock
     - May stop while the PHY's lock is low.
   * - ``tgt_clk``
     - 100 MHz
     - backend
     - May stop while ``be_idle`` is high.
   * - ``hclk``
     - 75 MHz
     - fabric
     - Never stops.

All five clocks are asynchronous to each other. The block's core insertion
delay is at most 3.0 ns and the others at most 2.7 ns. Balance the PHY
cluster's transmit clock against the block's measured core insertion, which
the hand-off reports at each corner.

The port budgets below count from the mean clock arrival at the block's
registers, with an ``sg13g2_buf_4`` driving each input and 20 fF on each
output.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Budget outside the block
   * - ``phy_X_rx_*``
     - rx_X
     - input delay 2.7 ns max, 0.4 ns min
   * - ``phy_X_tx_*``
     - core
     - output delay 2.7 ns
   * - ``be_*``
     - tgt
     - 5.0 ns in and out
   * - ``ahb_*``
     - hclk
     - 6.0 ns in and out

Resets
------

``rst_n`` is the chip reset and ``hresetn`` the fabric reset, both active low.
Each asserts asynchronously, and the block releases each of its domains
through that domain's own synchronizer, so you need not align the rising edge
to any clock.

* Hold ``rst_n`` low for at least 300 ns with ``core_clk`` and ``hclk``
  running. The rx and tgt clocks may be stopped, and those domains leave reset
  on their own clocks once they run.
* Hold ``hresetn`` low for at least 4 ``hclk`` cycles. The register file
  returns to its reset values and copies them to the core domain again, and
  traffic goes on.

Lane lock
---------

``phy_X_lock`` is high while the PHY's recovered clock is valid. A low level
of 0.5 ns or more, even far shorter than a core cycle, is a lane loss. Every frame in
flight on that lane is dropped, its connection is closed and its tags are
released. The other lane goes on. ``rx_X_clk`` may stop while lock is low.
Once lock returns, the block sends its IDENTIFY on that lane within 256
``rx_X_clk`` cycles.

Backend idle
------------

The backend drives ``be_idle`` from a register on ``tgt_clk``, and the block
times it as a tgt input with the backend's budget. While it is high, the
block's tgt logic is held in reset, ``be_req_valid`` and ``be_rsp_ready`` are
low, and ``tgt_clk`` may stop.

* Keep ``be_idle`` high for at least 300 ns.
* Run ``tgt_clk`` for at least 8 cycles before ``be_idle`` falls.
* On idle, the backend drops any request record that it had not wholly
  accepted, and sends again, after restart, any response record that it had
  not wholly sent.

After restart the block sends every request record again from the oldest one
that the backend had not wholly accepted, so each record is accepted exactly
once.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port
     - Use
   * - ``test_mode``
     - Static. High opens every clock gate and drives every core, rx and tgt
       reset straight from ``rst_n`` and every hclk reset from ``hresetn``.
       Low in functional operation.
   * - ``scan_en``
     - High shifts the chains. Low in functional operation and during
       capture.
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - Twelve chains, each on one clock: chains 0 to 7 on core, 8 on rx_a,
       9 on rx_b, 10 on tgt and 11 on hclk.

For shift, hold ``test_mode`` and ``scan_en`` high and apply the 25 MHz test
clock to all five clock ports. Hold ``rst_n``, ``hresetn``, ``phy_a_lock``
and ``phy_b_lock`` high and ``be_idle`` low as well, because the reset
synchronizers' own flops lie on the chains and keep their functional reset. Every flop is a scan flop, and no chain mixes
clocks. The hand-off lists the length of every chain.

Hand-off
--------

The Makefile is to build every view below from a clean checkout, once the
flow reaches a routed layout. The flow does not build them yet, and the
Implementation flow document lists the targets that exist.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The routed block with its macros merged
   * - LEF
     - Outline, pins, obstructions up to Metal5 and the TopMetal1 supply
       straps
   * - Liberty
     - Timing at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C) corners
   * - netlist
     - The final Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics for each corner
   * - SDC
     - Constraints for ``func`` and ``shift``
   * - pin order
     - Every pin with its edge, offset and layer, the scan chain lengths and
       the core insertion delay at each corner
