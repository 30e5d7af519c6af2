Run eco_9116450
===============

The first final layout of release 1.1 and its first whole sign-off:
``make eco-cone`` and ``make eco-layout PNR_THREADS=12`` on commit 9116450,
then ``make signoff SIGNOFF_ARGS="-j 14"``. The start was a copy of a
release 1.0 build of the same flow, which the stage's start check accepted
(DEF sha256 1eacb57a...bf63, GDS digest b24f6ce5...c9012). The layout
stages took 9 minutes and sign-off 13. ``make signoff`` with the default of
8 layout threads has not been run from a clean checkout, and the placement
and repair steps are not known to give the same layout at 8 threads.

Result: **not signed off**. Every sign-off check passes except ``slack``
(setup at the slow corner in func, -1.474 ns on 28 endpoints of the data
buffer's arbiter logic) and the checks that follow from it (below). The
patched netlist passes equivalence with the resynthesized RTL, the
gate-level runs and LVS; routing, antennas, frozen, electrical and IR pass.

The RTL patch
-------------

The data reader's fix was recast for this run. The out-of-turn grant of
the first patch put new logic on every path from the queue heads through
the grants to the pops, so the ECO copied every data buffer queue's cones
(a placement of that patch missed setup by 7.3 ns at the data reader's
queue request). The arbiters now favour the reader through their pointer
alone and keep release 1.0's grant (Unit interfaces document, section Data
buffer ports); the data buffer's unit bench passes as before (page read
phase 599 to 600 words in 600 cycles in all 48 starts, the seed sweep 3,000
words in 3,000 cycles, longest wait 5 cycles). Sign-off's function checks on
the patched sources in this run: bench 12 of 12, backend write 99%,
turnaround 21 core cycles, coverage 98.97% of lines and 96.84% of branches,
mutants 29 of 30 and 19 of 20.

Patch
-----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - endpoints of both netlists
     - 45,788
   * - with another structure, proved equal, told apart by simulation
     - 12,303, 11,472, 659 (none undecided)
   * - changed endpoints
     - 831
   * - registers added, removed, renamed to the release's name
     - 19, 2, 32
   * - changed registers with a twin beside the patch
     - 32 (the bank arbiters' pointer flops)
   * - gates of a plain copy, of them replaced by release nets
     - 5,729, 1,713
   * - release nets of the same structure left out, simulating otherwise
     - 544
   * - gates copied
     - 3,176
   * - tap buffers between database nets and their new loads
     - 2,275
   * - cells added in all (patch, taps, clock leaves, placement and routed repair)
     - 7,438
   * - of them flops, leaf buffers
     - 51, 17
   * - cells removed (old cones left without loads, 2 flops)
     - 2,816
   * - start cells moved or resized
     - 0, 0
   * - nets rerouted
     - 10,020

Legalizing moved 104 new cells more than 60 um, the farthest 729 um; row use
within 20 um of the new cells was 0.84 on average in the lane region and
0.99 beside the bank channels. 33 new flops were hung again on a clock leaf
within reach after legalizing. Chain lengths are in the integration notes,
section Release 1.1 (the longest core chain grows from 1,581 to 1,620).

Routing and repair (the stage's own timing, nominal extraction)::

    eco route: 0 router violations left
    eco route: 0 antenna violations
    eco repair: before repair, worst setup -0.877 ns, worst hold 0.002 ns; 2 ends under the hold margin, 107 under the setup margin
    eco repair: after the rounds, worst setup -0.513 ns, worst hold 0.024 ns; 0 ends under the hold margin, 47 under the setup margin
    eco repair: 112 cells added, 39 cells of the patch resized and 131 moved, 0 start cells resized, 0 moved and 0 removed
    eco fill: 0 antenna violations

The excerpt of the stage logs is ``tools/logs/eco_9116450.txt``.

Sign-off
--------

::

    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -1.4741 ns (at least 0), u_data_buffer.g_bank[5].u_arbiter.last_grant[0]_clone/Q to u_data_buffer.g_bank[5].u_arbiter.last_grant[3]_clone/D; 28 of 29863 endpoints miss, by 13.65 ns in all
    PASS  frozen       7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed

SIGNOFF_LINES

Worst endpoints of each mode and corner (``make margins`` on this run's
reports; slack in ns):

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Mode, corner, check
     - Slack
     - Endpoint
WORST_ROWS

Setup misses only at the slow corner in func, and only in the logic of the
arbiters' twins: bank 5's twin flops and pointer flops, from the twins
through the rotation that the patch rebuilds beside the bank column, and
back over a long wire into the channel. Hold keeps +0.014 ns (release 1.0's
removal path from ``hresetn`` in shift at the fast corner).

CLOCK_LINES

The layout picture ``runs/eco_9116450.png`` (``make eco-picture``) marks
every cell that is not in release 1.0's final DEF: the connection managers'
and framers' patch in the lane region to the southwest, and the arbiters'
twin logic at the west mouth of the bank column between banks 3 and 5.

How the layout got here
-----------------------

These layouts of this session were judged at placement or on the stage's
own routed timing, and four by sign-off. Each figure is the worst setup at
the slow corner in func.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Result and what followed
   * - out-of-turn grant, whole cones, new gates at removed gates
     - -12.4 ns routed, 1,231 router violations; the queue cones zig-zag
       across the bank column. The rule was recast onto the pointer.
   * - pointer rule, register renaming
     - the data buffer's changed endpoints fall from 137 to 32; placement
       -3.8 ns, then -8.2 ns after a repair that took the new taps out:
       start nets are held in the placement repair since
   * - taps at the net's nearest pin, new gates at the registers they feed
     - routed -3.0 ns (layout of commit d252f04): the transmit and tag
       engine paths meet, the taps on grant nets inside the full bank
       channels land 400 um off. Twins were added for the pointer flops.
   * - twins, new flops hung again after legalizing, ten routed rounds
     - own timing +0.189 ns (commit 790713d). Sign-off: setup -0.425 ns on a
       twin's long wire into a channel, recovery -0.042 ns behind a buffer
       that the routed repair put into the reset tree, frozen failed on the
       two removed CLOSE request flops, and every gate-level run failed
       (lane A never identified).
   * - 0.25 ns slew on new nets, reset tree held in the routed repair
     - sign-off (commit e84b6de): recovery and frozen pass, setup -0.319 ns
       at the queue request flops behind a tap on a request flop's own
       output; gate-level runs still failed. A simulation of the patched
       netlist against the new one traced it to release nets that the patch
       took by name: 246 nets of release 1.0's final database keep their
       name and driver but not their function after the release's repair.
   * - release nets taken only where they simulate equal in the final
       database (this run)
     - gate-level runs and equivalence pass; setup -1.474 ns in bank 5's
       twin logic.

What follows
------------

The remaining misses lie in one structure: the twins' logic sits at the
mouth of the bank column, 300 to 450 um from the pointer flops in the
channels, because the channel rows are full, and the repair may neither
move nor size start cells. Two ways are open: a repair round on sign-off's
own parasitics, which read up to 0.6 ns worse than the stage's nominal
extraction on these long wires, and room in the channel itself, which only
a change to the start's placement could give. Until then release 1.1 is not
signed off, its views are not written, and the misses stand in
``signoff/pending``.
