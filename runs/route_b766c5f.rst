Release 1.0
===========

This run is the release run of the block and the closure run at the frozen
outline. The locked limits now hold the outline as a goal (die area at most
4,510,400 um2), and ``signoff/pending`` is empty. Commit b766c5f was taken
from a clean copy through the whole flow, the whole sign-off under the
release bars, the hand-off views and their checks:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release
   make views
   make check-views check-views-gds time-top scan-shift reset-x

No input of the layout stages changed after run route_a97e068, and the
routed DEF of this run is the same file as that run's (and as run 328bf8b's,
the first whole sign-off under the new limits). The figures of the layout
are therefore those of run route_a97e068.

.. figure:: route_b766c5f.png
   :width: 60%

   Routed layout, run b766c5f (5 um a pixel, ``scripts/picture.tcl`` with
   ``PICTURE_RESOLUTION=5`` on ``build/flow/8_eco.def``).

Results
-------

.. code-block:: text

   SIGNOFF PASS paterna_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: ... die_area_um2=4.5103e+06 ... power_mw=88.315 period_ns=6.666 setup_slack_ns=0.13726 hold_slack_ns=0.015041

``report.json`` of the run records ``"release": true`` and nothing left
unrun.

.. list-table::
   :header-rows: 1

   * - Item
     - Run route_b766c5f
   * - Die, goal 4,510,400 um2
     - 2,593.92 x 1,738.80 um, 4,510,308 um2
   * - Logic cells, planned about 46,000, ceiling 64,000
     - 47,233
   * - Setup WNS, every mode and corner
     - +0.137 ns (func, slow)
   * - Hold and removal WNS, every mode and corner
     - +0.015 ns (shift, fast)
   * - Core insertion and skew, slow
     - 2.823 ns, 0.471 ns
   * - Static drop, VDD and VSS
     - 0.11%, 0.08%
   * - Power, bench workload, typical
     - 88.3 mW
   * - check-clocks, check-final, check-resets, equivalence-final
     - pass, pass, pass, EQUIVALENT
   * - scan-shift, reset-x on ``8_eco.v``
     - pass, 1,064 bits through each of 12 chains; no control output unknown
   * - check-views, check-views-gds
     - pass, pass
   * - time-top
     - 49 of 54 figures within 10 ps, 5 misses (below)

Where the core insertion went
-----------------------------

Core insertion at the slow corner rose from 2.349 ns in run route_78d5c56 to
2.823 ns in run route_a97e068. Both figures were read again in OpenROAD on
each run's final DEF, with sign-off's slow SPEF, and equal ``make
check-clocks`` to the picosecond.

.. list-table::
   :header-rows: 1

   * - Core tree, slow corner
     - route_78d5c56
     - route_a97e068
   * - Clock pins (registers and SRAMs), clock gates
     - 12,655, 182
     - 12,655, 182
   * - Earliest, mean, latest arrival
     - 1.903, 2.059, 2.349 ns
     - 2.352, 2.519, 2.823 ns
   * - Cells from the port to a sink
     - 9 to 11
     - 13 to 15
   * - Root buffer, sink centroid
     - (16, 134), (1,204, 921) um
     - (16, 202), (1,203, 919) um
   * - First branch point, its output arrival
     - (1,194, 769) um, 0.621 ns
     - (1,056, 962) um, 0.636 ns
   * - First resequencer entry gate reached after, at
     - 5 cells, 1.027 ns
     - 8 cells, 1.539 ns
   * - SRAM clock pins
     - 2.070 to 2.224 ns
     - 2.449 to 2.759 ns
   * - Latest sink
     - ``g_bank[6].u_bank.mem_din[38]``, 9 cells
     - ``g_pair[1].data_word[52]``, 13 cells

The whole distribution moved, not one leaf: the earliest sink came 0.449 ns
later, the mean 0.460 ns and the latest 0.474 ns. The root and the trunk to
the first branch point are the same in both runs (0.62 and 0.64 ns). The
time lies in four more buffer levels below the first branch point, where
a97e068's tree has chains of buffers with one or two loads from level 5 to
11:

.. code-block:: text

   cells per level  1  2  3  4  5   6   7    8    9    10    11   12    13    14   15
   route_78d5c56    1  1  1  3  8  34 115  196  755 2,861  413
   route_a97e068    1  1  1  2  6   7  11   18   41    78  149  311 1,423 2,539  144

These chains pad every branch to the slowest one, which lies below the clock
gates whose registers are spread widest: a resequencer entry's 52 registers
over about 1.1 mm and a pair register's 64 over 1.2 mm need 1.1 to 1.2 ns
below the gate in both runs. The tree builder reached the first such gate
after five cells in 78d5c56 and after eight in a97e068, 0.51 ns later, and
the rest follows. The latest leaf of a97e068 is below the data buffer's pair
gate:

.. code-block:: text

   0.636 ^ clkbuf_2_0_0_core_clk/X (sg13g2_buf_8)
   1.512 ^ clkbuf_7_14__f_core_clk/X (sg13g2_buf_16)
   1.721 ^ clkbuf_leaf_15_core_clk/X (sg13g2_buf_2)
   1.988 ^ u_data_buffer.g_pair[1].u_data_gate.u_cell/GCLK (sg13g2_slgcp_1)
   2.549 ^ clkbuf_2_3__f__001186_/X (sg13g2_buf_4)
   2.818 ^ clkbuf_leaf_19__001186_/X (sg13g2_buf_4)
   2.823 ^ u_data_buffer.g_pair[1].data_word[52]$_DFF_P_/CLK

The smaller outline and the firm SRAM read registers explain little. The die
lost 4.8 um of width and 3.8 um of height. The stock clock tree stage,
repeated on the placements of other runs, gives a deep tree on most of them,
and 78d5c56's shallow tree was the exception:

.. list-table::
   :header-rows: 1

   * - Placement of run
     - Outline
     - Read registers firm
     - Cells to a sink
     - Latest at the tree stage
   * - 43c43f1
     - as 78d5c56
     - no
     - 12 to 14
     - 2.489 ns
   * - 78d5c56
     - as 78d5c56
     - no
     - 9 to 11
     - 2.075 ns
   * - 5721c83
     - frozen
     - no
     - 12 to 15
     - 2.431 ns
   * - a97e068
     - frozen
     - yes
     - 13 to 15
     - 2.504 ns

Holding the read registers firm cost about 0.07 ns at the tree stage
(5721c83 against a97e068).

A change tried on the tree
--------------------------

The tree builder aims the register clock pins at the libraries' slew of
83.6 ps, and spends its levels on short hops to meet it. An aim of 0.1 ns,
on a97e068's placement, gave a tree 9 to 11 cells deep. It was judged at the
tree stage, at global route and then routed, since both estimates at global
route were too rough to decide (a few clock nets took 0.75 to 0.85 ns of
estimated wire in both trees).

.. list-table::
   :header-rows: 1

   * - Placement of run a97e068, slow corner
     - Stock aim
     - Aim 0.1 ns
   * - Tree stage: latency, levels
     - 2.342 to 2.504 ns, 13 to 15
     - 1.963 to 2.103 ns, 9 to 11
   * - Tree stage: core setup WNS, hold WNS
     - 0.239, 0.100 ns
     - 0.269, 0.100 ns
   * - Global route: core insertion, skew (estimate)
     - 3.757, 1.233 ns
     - 2.954, 0.913 ns
   * - Global route: hold TNS (estimate)
     - -129.1 ns
     - -248.9 ns
   * - Routed: core insertion, skew (``make check-clocks``)
     - 2.823, 0.471 ns
     - 2.552, 0.571 ns
   * - Routed: setup WNS (sign-off slack)
     - +0.137 ns
     - +0.181 ns
   * - Routed: hold and removal WNS (sign-off slack)
     - +0.015 ns
     - -0.041 ns (``hresetn`` removal, shift, fast)
   * - Routed: port buffers (sign-off electrical)
     - pass
     - fail, ``hresetn`` drives its synchronizer directly

The routed trial gained 0.27 ns of insertion and 0.044 ns of setup, but lost
0.1 ns of skew and failed hold and the port buffer check. The same aim also
lengthened the tree on 78d5c56's placement (2.075 to 2.251 ns at the tree
stage). The stock tree is kept. The target is met with 0.18 ns to spare,
and the cause, the builder's depth before the widest clock gates, is not
fixed by a setting that holds on every placement.

The trial also showed that ``hresetn`` kept its input buffer by chance.
After placement the port drives its synchronizer's reset pin directly and
its other loads through a buffer. In the released layout the tree stage's
repair put the reset pin behind that buffer, and in the trial it did not.
The tree stage now gives every switching input a buffer of its own after its
repair (commit eb427d0). On the released placement the step adds nothing: a
rebuild at that commit gave the same tree database and the same routed DEF.
On the trial's tree it put ``hresetn`` behind a buffer, and sign-off's
electrical check then passed with hold at +0.021 ns, while setup missed by
0.025 ns on a data buffer queue path (two endpoints), so the trial stays
out.

Margins
-------

The five worst setup and hold endpoints of each mode and corner (``make
margins``, from sign-off's timing tables). At the typical and fast corners
the worst setup figures are the 1.0 ns bounds into the synchronizers' first
stages.

.. code-block:: text

   func slow_1p08V_125C setup, 33880 checks
        0.137  setup          u_transport.u_tag_engine.u_ram_low.mem_din[45]$_DFF_P_/D  from u_transport.u_tag_engine.hist0_data[83]$_DFF_P_/Q
        0.143  setup          u_transport.u_tag_engine.u_ram_high.mem_din[0]$_DFF_P_/D  from u_transport.u_tag_engine.take_hist0$_DFF_PP0_/Q
        0.157  setup          u_transport.u_tag_engine.u_ram_low.mem_din[36]$_DFF_P_/D  from u_transport.u_tag_engine.hist0_data[83]$_DFF_P_/Q
        0.157  recovery       u_backend_port.u_count_sync.stage1[0]$_DFF_PP0_/RESET_B  from u_resets.u_core_reset.stage2$_DFF_PN0_/Q
        0.157  recovery       u_backend_port.u_count_sync.stage1[1]$_DFF_PP0_/RESET_B  from u_resets.u_core_reset.stage2$_DFF_PN0_/Q
   func slow_1p08V_125C hold, 33234 checks
        0.245  hold           u_data_buffer.g_bank[7].u_bank.u_macro/A_DIN[53]  from u_data_buffer.g_bank[7].u_bank.mem_din[53]$_DFF_P_/Q
        0.246  hold           u_data_buffer.g_bank[3].u_bank.u_macro/A_DIN[32]  from u_data_buffer.g_bank[3].u_bank.mem_din[32]$_DFF_P_/Q
        0.246  hold           u_data_buffer.g_bank[7].u_bank.u_macro/A_DIN[62]  from u_data_buffer.g_bank[7].u_bank.mem_din[62]$_DFF_P_/Q
        0.250  hold           u_data_buffer.g_bank[2].u_bank.u_macro/A_DIN[32]  from u_data_buffer.g_bank[2].u_bank.mem_din[32]$_DFF_P_/Q
        0.255  hold           u_data_buffer.g_bank[6].u_bank.u_macro/A_DIN[57]  from u_data_buffer.g_bank[6].u_bank.mem_din[57]$_DFF_P_/Q
   func typ_1p20V_25C setup, 33880 checks
        0.550  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[1]$_DFFE_PP0P_/Q
        0.555  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
        0.555  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[0]$_DFFE_PP0P_/Q
        0.556  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
        0.557  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[4]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[4]$_DFFE_PP0P_/Q
   func typ_1p20V_25C hold, 33234 checks
        0.152  hold           u_transport.u_resequencer.data_rec_offset[18]$_DFFE_PP_/SCD  from u_transport.u_build_a.staged_length[5]$_DFF_P_/Q
        0.152  hold           u_transport.u_tag_engine.cmd_pages_left[21]$_DFFE_PP_/SCD  from u_transport.u_tag_engine.cmd_pages_before[20]$_DFFE_PP_/Q
        0.153  hold           u_transport.u_build_a.cur_length[2]$_DFFE_PP_/SCD  from u_transport.u_build_a.staged_offset[15]$_DFF_P_/Q
        0.154  hold           u_registers.u_core.u_request_sync.q[8]$_DFF_PP0_/D  from u_registers.u_core.u_request_sync.stage1[8]$_DFF_PP0_/Q
        0.154  hold           u_data_buffer.rsp_rd_data[61]$_DFFE_PP_/SCD  from u_backend_port.u_request_fifo.g_entry[0].word[29]$_DFF_P_/Q
   func fast_1p32V_m40C setup, 33880 checks
        0.714  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[1]$_DFFE_PP0P_/Q
        0.715  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
        0.716  setup          u_backend_port.u_count_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.count_gray[0]$_DFFE_PP0P_/Q
        0.717  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
        0.717  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[0]$_DFFE_PP0P_/Q
   func fast_1p32V_m40C hold, 33234 checks
        0.062  hold           u_transport.u_tag_engine.cmd_pages_left[21]$_DFFE_PP_/SCD  from u_transport.u_tag_engine.cmd_pages_before[20]$_DFFE_PP_/Q
        0.063  hold           u_transport.u_resequencer.data_rec_offset[18]$_DFFE_PP_/SCD  from u_transport.u_build_a.staged_length[5]$_DFF_P_/Q
        0.068  hold           u_transport.u_tag_engine.cmd_pages_left[17]$_DFFE_PP_/SCD  from u_transport.u_tag_engine.cmd_pages_left[18]$_DFFE_PP_/Q
        0.069  hold           u_transport.u_build_a.cur_length[2]$_DFFE_PP_/SCD  from u_transport.u_build_a.staged_offset[15]$_DFF_P_/Q
        0.071  hold           u_registers.u_core.u_request_sync.q[8]$_DFF_PP0_/D  from u_registers.u_core.u_request_sync.stage1[8]$_DFF_PP0_/Q
   shift slow_1p08V_125C setup, 37171 checks
        0.277  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[1]$_DFFE_PP0P_/Q
        0.285  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
        0.286  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[0]$_DFFE_PP0P_/Q
        0.288  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[4]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[4]$_DFFE_PP0P_/Q
        0.291  setup          u_registers.u_ack_sync.stage1[6]$_DFF_PP0_/D  from u_registers.u_core.irq_req[3]$_DFFE_PP0P_/Q
   shift slow_1p08V_125C hold, 33247 checks
        0.183  hold           u_link_b.u_rx_front.in_data[24]$_DFF_P_/D  from phy_b_rx_data[24]
        0.187  removal        u_resets.u_hclk_reset.stage1$_DFF_PN0_/RESET_B  from hresetn
        0.189  hold           u_link_b.u_rx_front.in_data[11]$_DFF_P_/D  from phy_b_rx_data[11]
        0.190  hold           u_link_b.u_rx_front.in_data[9]$_DFF_P_/D  from phy_b_rx_data[9]
        0.191  hold           u_link_b.u_rx_front.in_data[16]$_DFF_P_/D  from phy_b_rx_data[16]
   shift typ_1p20V_25C setup, 37171 checks
        0.550  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[1]$_DFFE_PP0P_/Q
        0.555  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
        0.555  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[0]$_DFFE_PP0P_/Q
        0.556  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
        0.557  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[4]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[4]$_DFFE_PP0P_/Q
   shift typ_1p20V_25C hold, 33247 checks
        0.071  removal        u_resets.u_hclk_reset.stage1$_DFF_PN0_/RESET_B  from hresetn
        0.099  hold           u_link_b.u_rx_front.in_data[24]$_DFF_P_/D  from phy_b_rx_data[24]
        0.104  hold           u_link_b.u_rx_front.in_data[16]$_DFF_P_/D  from phy_b_rx_data[16]
        0.105  hold           u_link_b.u_rx_front.in_data[18]$_DFF_P_/D  from phy_b_rx_data[18]
        0.105  hold           u_link_b.u_rx_front.in_data[25]$_DFF_P_/D  from phy_b_rx_data[25]
   shift fast_1p32V_m40C setup, 37171 checks
        0.714  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[1]$_DFFE_PP0P_/Q
        0.715  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
        0.716  setup          u_backend_port.u_count_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.count_gray[0]$_DFFE_PP0P_/Q
        0.717  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
        0.717  setup          u_backend_port.u_request_fifo.u_wr_ptr_sync.stage1[0]$_DFF_PP0_/D  from u_backend_port.u_request_fifo.wr_gray[0]$_DFFE_PP0P_/Q
   shift fast_1p32V_m40C hold, 33247 checks
        0.015  removal        u_resets.u_hclk_reset.stage1$_DFF_PN0_/RESET_B  from hresetn
        0.042  hold           u_link_b.u_rx_front.in_data[24]$_DFF_P_/D  from phy_b_rx_data[24]
        0.045  hold           u_link_b.u_rx_front.in_data[25]$_DFF_P_/D  from phy_b_rx_data[25]
        0.045  hold           u_link_b.u_rx_front.in_data[18]$_DFF_P_/D  from phy_b_rx_data[18]
        0.046  hold           u_link_b.u_rx_front.in_data[26]$_DFF_P_/D  from phy_b_rx_data[26]

Hand-off views
--------------

``make views`` wrote these into ``build/flow/views`` (the integration notes
describe each):

.. list-table::
   :header-rows: 1
   :widths: 12 30 40 18

   * - View
     - File
     - Content
     - Size
   * - GDS
     - ``paterna_ssp.gds``
     - the routed block with the ten SRAMs' and the cells' layouts
     - 103.4 MB
   * - LEF
     - ``paterna_ssp.lef``
     - outline, pins, obstructions on Metal1 to Metal5 and TopMetal1, the TopMetal1 supply straps
     - 148.2 kB
   * - netlist
     - ``paterna_ssp.v``
     - the final Verilog netlist with the scan chains stitched
     - 16.6 MB
   * - Liberty
     - ``paterna_ssp_typ.lib``, ``_slow.lib``, ``_fast.lib``
     - timing models at typical (1.20 V, 25 C), slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - 1.3 MB each
   * - SPEF
     - ``paterna_ssp_typ.spef``, ``_slow.spef``, ``_fast.spef``
     - sign-off's parasitics of each corner
     - 89.7 MB each
   * - SDC
     - ``paterna_ssp.MODE.CORNER.sdc``, six files
     - the constraints of func and shift at each corner, as plain SDC
     - 1.3 MB each
   * - pin order
     - ``paterna_ssp_phy_pins.csv``
     - the PHY-side pins with edge, centre and layer
     - 6.6 kB

``make check-views`` passed every rule: the abstract's 403 pins against the
netlist and the pin plan, supplies on TopMetal1, obstructions and TopMetal2,
the three models and a linked top, and the written SDCs against the
project's constraints at slow and fast in both modes. Every clock, port
group and port agreed within 0.338 ps, and each session left one driver
without parasitics (``ahb_htrans[0]``, which drives no wire).

.. code-block:: text

   func slow: worst slack in ns, hand-off SDC against the project's constraints, difference in ps
   clock:core             0.137263   0.245098   0.137263   0.245098     0.000     0.000
   shift fast
   clock:hclk             0.716813   0.015041   0.716813   0.015041     0.000     0.000
   check_view_timing: 0 rules failed

Each project check was also seen to fail on its broken copy in this build:
``check-views-fails``, ``check-views-lef-fails``, ``check-views-sdc-fails``,
``margins-fails`` and ``check-resets-fails``. On the SDC without
``ahb_hwdata``'s input delays, the figures of clocks and port groups still
agreed, since that bus holds neither group's worst path. The check fails it
on the per-port comparison and on the count of unconstrained inputs (36
against 4):

.. code-block:: text

   FAIL func slow: both sessions leave the same ports and endpoints without a constraint (inputs 36 against 4, outputs 0 against 0, endpoints 0 against 0)
   FAIL func slow: 788 slacks of single ports agree within 1 ps, ... 64 apart: port:ahb_hwdata[0] setup none against 4.525073, ...
   check-views-sdc-fails: caught

``make check-views-gds`` found both SRAM masters with their layouts (8 and 2
instances, as placed), all 61 standard cells with layouts, and nothing on
TopMetal2. ``make scan-shift`` and ``make reset-x`` passed on the final
netlist (1,064 bits through each of the twelve chains; no control output
unknown after reset).

What was not run or failed
--------------------------

``make time-top`` exits with an error: five of its 54 figures differ from
the flat block by more than 10 ps. The integration notes, section Timing
with the models, give the cause of each. None is a timing miss of the block.

.. code-block:: text

   MISS slow async_in setup: flat 1.899969, top 2.213564 (+313.6 ps)
   MISS typ async_in setup: flat 2.329429, top 2.449688 (+120.3 ps)
   MISS slow backend_in setup: flat 1.848909, top 1.763157 (-85.8 ps)
   MISS typ backend_in setup: flat 3.062829, top 3.000877 (-62.0 ps)
   MISS slow backend_out setup: flat 3.915545, top 3.904543 (-11.0 ps)
   time-top: 54 comparisons, 5 missed by over 10.0 ps, 0 failures

Not run: the single-pair trial global route, a DRC of metal density, and
timing with the real PHY and backend. The SRAMs are black boxes to DRC and
LVS. The slew aim trial was judged on the layout tool's global route
estimate, since OpenROAD's global router had not finished on either tree
after 20 minutes.
