Run eco_9116450
===============

The first final layout of release 1.1 and its first whole sign-off:
``make eco-cone`` and ``make eco-layout PNR_THREADS=12`` on commit 9116450,
then ``make signoff SIGNOFF_ARGS="-j 14"``. The start was a copy of a
release 1.0 build of the same flow, which the stage's start check accepted
(DEF sha256 1eacb57a...bf63, GDS digest b24f6ce5...c9012). The layout
stages took 9 minutes and sign-off 41, DRC most of it, and the project's own
checks that follow it 20 more. ``make signoff`` with the default of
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

::

    PASS  drc          3 of 3 items passed, 2435 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for paterna_ssp-eco: run once with --record, and commit it
    FAIL  rtl          5 of 6 items passed, 914 s
            fail registers: 1411 of 14075 registers' next states differ from the RTL: u_data_buffer.g_bank[0].u_bank.mem_addr[0], u_data_buffer.g_bank[0].u_bank.mem_addr[1], u_data_buffer.g_bank[0].u_bank.mem_addr[2], u_data_buffer.g_bank[0].u_bank.mem_addr[3], u_data_buffer.g_bank[0].u_bank.mem_addr[4] and 1406 more
    SIGNOFF FAIL paterna_ssp-eco (not signed off): 29 passed; failed: rtl, slack, record; not applicable: levels, faults

The rtl check matches the final netlist's registers to the patched RTL by
name and leaves the data buffer's unmatched: it names the queue heads'
refusal counts through the bank arbiters' ``waited`` port, where the netlist
has ``u_data_buffer.head_waited``, and the pointer flops have twins; 1,411
registers behind them are then compared unmatched. The equivalence check of
the same netlist with the resynthesized RTL passes, and so do the gate-level
runs. The run was not recorded (``--record``), since it is not signed off.

Worst endpoints of each mode and corner (``scripts/worst_endpoints.py``, which
``make margins`` runs, on this run's reports; slack in ns)

::

    func slow_1p08V_125C setup, 34027 checks
        -1.474  setup          u_data_buffer.g_bank[5].u_arbiter.last_grant[3]_clone/D  from u_data_buffer.g_bank[5].u_arbiter.last_grant[0]_clone/Q
        -1.428  setup          u_data_buffer.g_bank[5].u_arbiter.last_grant[1]$_DFFE_PP0P_/D  from u_data_buffer.g_bank[5].u_arbiter.last_grant[0]_clone/Q
        -1.398  setup          u_data_buffer.g_bank[5].u_arbiter.last_grant[0]$_DFFE_PP0P_/D  from u_data_buffer.g_bank[5].u_arbiter.last_grant[0]_clone/Q
        -1.368  setup          u_data_buffer.g_bank[5].u_arbiter.last_grant[1]_clone/D  from u_data_buffer.g_bank[5].u_arbiter.last_grant[0]_clone/Q
        -1.367  setup          u_data_buffer.g_bank[5].u_arbiter.last_grant[3]$_DFFE_PP0P_/D  from u_data_buffer.g_bank[5].u_arbiter.last_grant[0]_clone/Q
    func slow_1p08V_125C hold, 33381 checks
         0.042  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[32]  from u_data_buffer.g_bank[4].u_bank.mem_din[32]$_DFF_P_/Q
         0.073  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[34]  from u_data_buffer.g_bank[4].u_bank.mem_din[34]$_DFF_P_/Q
         0.084  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[33]  from u_data_buffer.g_bank[4].u_bank.mem_din[33]$_DFF_P_/Q
         0.099  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[16]  from u_data_buffer.g_bank[4].u_bank.mem_din[16]$_DFF_P_/Q
         0.119  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[24]  from u_data_buffer.g_bank[4].u_bank.mem_din[24]$_DFF_P_/Q
    func typ_1p20V_25C setup, 34027 checks
         0.550  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[1]$_DFFE_PP0P_/Q
         0.555  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
         0.555  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[0]$_DFFE_PP0P_/Q
         0.557  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
         0.557  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[4]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[4]$_DFFE_PP0P_/Q
    func typ_1p20V_25C hold, 33381 checks
         0.049  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[32]  from u_data_buffer.g_bank[4].u_bank.mem_din[32]$_DFF_P_/Q
         0.066  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_WEN  from u_data_buffer.g_bank[4].u_bank.mem_write$_DFF_P_/Q
         0.068  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[34]  from u_data_buffer.g_bank[4].u_bank.mem_din[34]$_DFF_P_/Q
         0.074  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_MEN  from u_data_buffer.g_bank[4].u_bank.mem_enable$_DFF_P_/Q
         0.075  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[33]  from u_data_buffer.g_bank[4].u_bank.mem_din[33]$_DFF_P_/Q
    func fast_1p32V_m40C setup, 34027 checks
         0.714  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[1]$_DFFE_PP0P_/Q
         0.715  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
         0.716  setup          u_backend_port.u_count_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.count_gray[0]$_DFFE_PP0P_/Q
         0.717  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
         0.717  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[0]$_DFFE_PP0P_/Q
    func fast_1p32V_m40C hold, 33381 checks
         0.038  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_WEN  from u_data_buffer.g_bank[4].u_bank.mem_write$_DFF_P_/Q
         0.042  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_MEN  from u_data_buffer.g_bank[4].u_bank.mem_enable$_DFF_P_/Q
         0.045  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[39]  from u_data_buffer.g_bank[4].u_bank.mem_din[39]$_DFF_P_/Q
         0.047  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[40]  from u_data_buffer.g_bank[4].u_bank.mem_din[40]$_DFF_P_/Q
         0.055  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[48]  from u_data_buffer.g_bank[4].u_bank.mem_din[48]$_DFF_P_/Q
    shift slow_1p08V_125C setup, 37367 checks
         0.277  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[1]$_DFFE_PP0P_/Q
         0.285  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
         0.286  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[0]$_DFFE_PP0P_/Q
         0.288  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[4]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[4]$_DFFE_PP0P_/Q
         0.292  setup          u_registers.u_ack_sync.stage1[6]$_DFF_PP0_/D  from u_registers.u_core.irq_req[3]$_DFFE_PP0P_/Q
    shift slow_1p08V_125C hold, 33394 checks
         0.042  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[32]  from u_data_buffer.g_bank[4].u_bank.mem_din[32]$_DFF_P_/Q
         0.073  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[34]  from u_data_buffer.g_bank[4].u_bank.mem_din[34]$_DFF_P_/Q
         0.084  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[33]  from u_data_buffer.g_bank[4].u_bank.mem_din[33]$_DFF_P_/Q
         0.100  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[16]  from u_data_buffer.g_bank[4].u_bank.mem_din[16]$_DFF_P_/Q
         0.119  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[24]  from u_data_buffer.g_bank[4].u_bank.mem_din[24]$_DFF_P_/Q
    shift typ_1p20V_25C setup, 37367 checks
         0.550  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[1]$_DFFE_PP0P_/Q
         0.555  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
         0.555  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[0]$_DFFE_PP0P_/Q
         0.557  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
         0.557  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[4]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[4]$_DFFE_PP0P_/Q
    shift typ_1p20V_25C hold, 33394 checks
         0.049  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[32]  from u_data_buffer.g_bank[4].u_bank.mem_din[32]$_DFF_P_/Q
         0.066  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_WEN  from u_data_buffer.g_bank[4].u_bank.mem_write$_DFF_P_/Q
         0.068  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_DIN[34]  from u_data_buffer.g_bank[4].u_bank.mem_din[34]$_DFF_P_/Q
         0.070  removal        u_resets.u_hclk_reset.stage1$_DFF_PN0_/RESET_B  from hresetn
         0.074  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_MEN  from u_data_buffer.g_bank[4].u_bank.mem_enable$_DFF_P_/Q
    shift fast_1p32V_m40C setup, 37367 checks
         0.714  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[1]$_DFFE_PP0P_/Q
         0.715  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
         0.716  setup          u_backend_port.u_count_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.count_gray[0]$_DFFE_PP0P_/Q
         0.717  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
         0.717  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[0]$_DFFE_PP0P_/Q
    shift fast_1p32V_m40C hold, 33394 checks
         0.014  removal        u_resets.u_hclk_reset.stage1$_DFF_PN0_/RESET_B  from hresetn
         0.038  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_WEN  from u_data_buffer.g_bank[4].u_bank.mem_write$_DFF_P_/Q
         0.042  hold           u_link_b.u_rx_front.in_data[24]$_DFF_P_/D  from phy_b_rx_data[24]
         0.042  hold           u_data_buffer.g_bank[4].u_bank.u_macro/A_MEN  from u_data_buffer.g_bank[4].u_bank.mem_enable$_DFF_P_/Q
         0.045  hold           u_link_b.u_rx_front.in_data[25]$_DFF_P_/D  from phy_b_rx_data[25]

Setup misses only at the slow corner in func, and only in the logic of the
arbiters' twins: bank 5's twin flops and pointer flops, from the twins
through the rotation that the patch rebuilds beside the bank column, and
back over a long wire into the channel. Hold keeps +0.014 ns (release 1.0's
removal path from ``hresetn`` in shift at the fast corner).

The project's own checks of the final layout (``make signoff`` runs them
after sign-off):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.0 (route_a97e068)
     - This run
   * - core insertion, slow corner (limit 3.0 ns)
     - 2.823 ns
     - 3.031 ns, FAIL
   * - core skew, slow corner (limit 0.6 ns)
     - 0.471 ns (2.352 to 2.823)
     - 0.669 ns (2.363 to 3.031), FAIL
   * - other domains' insertion and skew, Gray bus spread, fast corner
     - pass
     - pass
   * - utilization of the routed layout (at most 52%)
     - 51.7%
     - 52.9%, FAIL
   * - scan chains, grid, floorplan, TopMetal2 (check-final)
     - pass
     - pass
   * - recovery and removal on every reset pin (check-resets)
     - pass
     - pass, worst removal 0.014 ns (shift, fast)
   * - final netlist against the RTL (equivalence-final)
     - pass
     - inconclusive after 755 s (no register relation found), FAIL

Which core sinks came latest was not traced. The ECO adds 51 core sinks and
17 leaf buffers, each beside a sibling leaf driver on that driver's parent.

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
