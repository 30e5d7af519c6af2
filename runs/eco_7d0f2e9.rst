Run eco_7d0f2e9
===============

The first layout of release 1.1: ``make eco-layout PNR_THREADS=8`` from a
clean copy of commit 7d0f2e9, with the RTL patch of commit 85b3d76. The
start was a copy of a release 1.0 build of the same flow, which the stage's
own start check accepted (DEF sha256 1eacb57a...bf63, GDS digest
b24f6ce5...c9012). The run took 13 minutes and stopped in its repair stage,
so it wrote no final layout and sign-off did not run on it. An earlier
copy of the same scripts gave the same figures to the last digit.

Patch
-----

The two synthesized netlists differ far beyond the RTL change, because
synthesis maps untouched logic in another way as well. The cone comparison
settles that, and the patch is still large.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - endpoints of both netlists
     - 45,788
   * - with another structure
     - 8,654
   * - told apart by simulation
     - 669
   * - proved equal
     - 7,839, none undecided
   * - changed endpoints
     - 815
   * - registers added, removed
     - 22, 2
   * - gates of a plain copy, of them replaced by release nets
     - 5,149, 1,529
   * - gates copied
     - 3,064
   * - cells added (gates, flops, leaf buffers)
     - 3,096
   * - cells removed (old cones left without loads)
     - 2,619
   * - start cells moved
     - 0
   * - nets rerouted
     - 5,288

The changed endpoints by unit:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Endpoints
   * - ``u_link_a`` and ``u_link_b``, transmit framer
     - 136 each
   * - connection manager
     - 89 each
   * - receive framer
     - 66 each
   * - ``u_transport.u_build_a`` and ``u_build_b``
     - 44 each
   * - ``u_data_buffer``, its queues, arbiters and held copies
     - 137

Most of them sit behind two combinational signals that the RTL patch
changes: the transmitter's free slot, which now waits for a BREAK request,
and ``tx_ready``, which now also drains a cut frame. Every register of the
transmit path reads the free slot, so each lane's whole transmit path,
scrambler and CRC included, is copied, and frame build's registers read
``tx_ready``. In the data buffer the out-of-turn grant reaches every queue
head, spare and request flop behind the grants.

Legalizing moved 244 new cells more than 60 um from their start, the
farthest 717 um, and the nets on the new cells span 378,523 um by bounding
box, the longest 1,451 um. Row use within 20 um of the new cells was 0.83 on
average and full at the worst places.

Routing and repair
------------------

::

    eco route: 3214 router violations left
    eco route: 8 antenna violations
    eco repair: before repair, worst setup -15.662 ns, worst hold 0.082 ns; 0 ends under the hold margin, 394 under the setup margin
    eco repair: antenna round 1, 19 net(s) in violation
    eco repair: antenna round 4, 20 net(s) in violation
    [WARNING DRT-9910] 17572 violations are left after 0 rounds; this layout does not close.
    Error: repair.tcl, 89 eco repair: antenna violations left after 4 rounds

The incremental route left 3,214 violations, and repair's buffers raised
them to 17,572, 15,000 of them in one bank channel between x = 1,400 and
1,600 um and y = 1,000 and 1,100 um, mostly shorts and spacing on Metal2
and Metal4. The worst setup path, at the slow corner in func on the routed
patch before repair, ends at the data reader's queue request flops
(``u_data_buffer.g_read_queue[0].u_queue.out_request[1]``, arrival 23.98 ns
against 8.32 ns required), through the copied arbiter and queue cones with
long wires between small gates. The new flops of lane B's link also miss
recovery by up to 0.36 ns on the core reset, which reaches them through a
long buffer chain.

What follows
------------

The patch must shrink before placement can help. Patching at the two
transmit signals and at the arbiter grants, where the new logic enters the
old, instead of copying whole cones, leaves the transmit path and the queues
as they are. Until then release 1.1 has no final layout, and the sign-off
items that need one stand in ``signoff/pending``.
