Run route_1a794c7
=================

Release 1.2 laid out again from synthesis, on commit 1a794c7: the RTL of
release 1.1 with the frame check of the Specification (section Frame check),
at release 1.0's outline, die, pins, macro placement and power grid.
``make signoff SIGNOFF_ARGS=--record`` in a clean checkout with an empty
build folder built the layout, ran the whole sign-off, recorded its figures
in ``runs/signoff.csv`` and then ran the project's own checks of the final
layout. It ended **SIGNOFF PASS**, 29 checks passing (frozen,
rebuilt, levels and faults have nothing to judge here, and record is
what the run wrote), and the project's own checks passed (section Own
checks). The final DEF (sha256 47b2e3ad...b333) is the same file as that of
the trial layout of commit efc145c.

.. image:: route_1a794c7.png
   :alt: routed layout of run route_1a794c7

Tests first
-----------

Each new test was run on the RTL that it names before the RTL changed, and
``make tests-on-releases`` keeps every one of them failing there
(``tests/fail_on_release.txt``, 48 tests). The failing lines:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Test
     - RTL
     - First failing line
   * - ``late_result_wrong_offset`` (frame assembly unit bench)
     - release 1.1
     - ``error: delay 4 lane 1: COMMIT request 1 at cycle 989 has start 0
       end 4, frame 3 needs start 4 end 8``
   * - ``end_meets_resolve``
     - release 1.1
     - ``error: N of 1 dwords, delay 4 lane 1: COMMIT request 1 at cycle 989
       has start 0 end 4, frame 2 needs start 4 end 8``
   * - ``short_frame_burst``
     - release 1.1
     - ``error: delay 5 phase 0 lane 0: 3 COMMIT requests, 12 frames to
       commit``
   * - ``interleaved_commands``
     - releases 1.0 and 1.1
     - fails from a check delay of 1 cycle on 1.0 and 3 on 1.1
   * - ``interleaved_short_frames``
     - release 1.1, and commit e961e5d
     - on e961e5d every output check passed and ``hold_room`` failed 16
       times, which commit 9632261 fixed
   * - ``bad_frame_port_busy``
     - release 1.0
     - ``error: delay 1 lane 1: 1 CHECK requests for 4 DATA frames``
   * - system run ``frame_check``
     - release 1.0
     - ``BENCH FAIL empty bad frames: lane B's write ended CMD_SENT with 0 of
       1024 bytes at the backend``

The system run ``frame_check`` passes on release 1.1: through the ports
lane B's checks waited 1 cycle at most, so the timing that breaks release
1.1 is reached only at the unit bench, whose port model can hold a check.

The bounded proof of frame assembly (``make formal``,
tests/formal/frame_check) passes on the RTL, decided by the solver:
frame_check to 28 cycles (141 s), frame_check_real with a real lane A to
24 cycles, frame_actions to 28. Its controls fail as they must: on release
1.1's frame assembly ``commit_kept`` fails at step 13, ``commit_own`` at step
13, and on a copy whose held check goes ahead of the waiting commit
``check_after_commit`` fails at step 16. The task frame_room, the word
queue's room under the data buffer's five-cycle service bound alone, fails
at step 63 and is a known miss, not counted: that bound lets the write
port take one word in five cycles while the lane delivers one in two, and no
sustained rate of the write port is derived. The queue rests on the
Specification's derivation and on the RTL's ``queue_room`` assertion, which
``make bench-assertions`` runs.

The data buffer bench checks every bank arbiter against the pointer rule
in every cycle, and ``make buffer-mutants`` sees the mutant of each of the
eight banks fail at its own bank (tests/unit/buffer/README.rst gives each
bank's first failing line), where the unmodified RTL passes.

How the layout got here
-----------------------

The flow of release 1.0, run on release 1.1's RTL, met every limit but
left setup at +0.001 ns at sign-off (the tag engine's order list from its
hist0 stage), where its own extraction read +0.216 ns: the routed repair
had stopped at its 0.2 ns margin with a ``buf_1`` driving four loads and
an ``xor2_1`` on the path. The core reset's recovery came next at +0.065
ns, at the end of a chain of 33 buffers. With the frame check's RTL the
layouts then missed the 52% utilization. Their area went to hold cells:
the SRAM inputs need 0.41 ns of hold at the fast corner in their Liberty
tables, and hold cells took 34,000 to 55,000 um2 of the core. The trials,
one change each on the same placement unless the row says otherwise:

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 26

   * - Layout
     - Change
     - Utilization
     - Setup, hold (sign-off unless marked own)
   * - release 1.1's RTL, flow of release 1.0
     - none
     - 51.86%
     - +0.001, +0.047; recovery +0.065
   * - same
     - routed repair margin 0.4 ns instead of 0.2
     - 51.87%
     - +0.228, +0.047
   * - same
     - repair aimed at a sign-off estimate in every stage
     - stopped
     - own -1.219 after the tree, far below sign-off's reading
   * - same
     - margin 0.3 ns at the tree and global route as well
     - 52.02%
     - own +0.272, +0.096
   * - an earlier frame check RTL
     - margin 0.4 ns (full flow)
     - 52.09%
     - +0.047, +0.007 (``hresetn`` removal)
   * - frame check RTL of commit a2fedc9
     - margin 0.4 ns (full flow)
     - 52.50%
     - own +0.078, +0.099
   * - same placement
     - hold margin 0.05 ns, SRAM clock pins 0.1 ns more
     - 52.35%
     - own -0.841, +0.052
   * - same placement
     - SRAM clock pins on the earliest tree net
     - 52.28%
     - own -1.671, +0.011
   * - same, from the scan stitch
     - repair gives slack beyond its margin for area
     - 52.20%
     - own +0.187, +0.098
   * - same, from the scan stitch
     - SRAM test inputs share ties (later repair split them again)
     - 52.35%
     - own +0.093, +0.100
   * - same, from the scan stitch
     - both, with the shared ties held
     - 51.88%
     - +0.176, +0.050
   * - RTL of commit 9632261 (full flow)
     - the same flow
     - 52.00%
     - own +0.270, +0.100
   * - same placement
     - hold margin 0.08 ns
     - 51.90%
     - +0.250, +0.053 (run of commit 225a422)
   * - same placement
     - hold margin 0.07 ns, SRAM clock pins 0.03 ns more
     - 51.92%
     - own +0.266, +0.071
   * - this run (commit efc145c on)
     - the scan output net renamed, which gave a new placement
     - 51.92%
     - +0.214, +0.048

The layout of this run takes the routed repair's margin of 0.4 ns, the
SRAM test inputs' shared ties, the repair setting that gives slack beyond
its margin for area, and a hold margin of 0.08 ns. Two trials were taken
back because they failed: clocking the SRAMs from the earliest tree net
changed nothing at their inputs, whose hold is the macro's own, and lost
1.7 ns elsewhere; a lower hold margin for registers with more at the SRAMs
gave no more than the plain 0.08 ns. The first whole sign-off of this
configuration (commit 225a422) failed its structure, equiv and rtl checks
on one net: the scan stitch had left a net named ``scan_out[11]`` behind the
buffer that synthesis put before that port, repair later hung six constant
registers of lane B's frame assembly on it, and sign-off read the net as the
port. The stitch now renames such a net (commit efc145c), which gave a new
placement, the one of this run.

Sign-off
--------

Sign-off's figures, recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Result
   * - Setup, func (slow, typical, fast)
     - +0.214, +0.547, +0.712 ns
   * - Setup, shift (slow, typical, fast)
     - +0.271, +0.547, +0.712 ns
   * - Hold, func and shift (fast)
     - +0.048 ns, a scan input of the data buffer's write hold register
   * - Bench runs, gate-level runs
     - 12 of 12; 24 of 24 (synthesized and final netlists, four starts)
   * - Backend write data, XFER_RDY turnaround
     - 99%, 21 core cycles
   * - Coverage, lines and branches
     - 98.82%, 96.92%
   * - Mutants, all and control
     - 100% (30 of 30), 90% (18 of 20); survivors 91 (the response read
       valid flag's reset) and 106 (lane B's open check fields, caught by
       the frame assembly unit test interleaved_commands)
   * - Cells, buffers and ties aside; registers
     - 47,682; 14,145
   * - Utilization, cell area
     - 51.92%; 1,446,741 um2 of cells and 846,423 um2 of macros
   * - Wire, vias
     - 5,440 mm, 591,612
   * - Power, bench workload, typical corner
     - 90.0 mW (clock 24.4 mW)
   * - Static drop
     - 0.105% (VDD), 0.120% (VSS)
   * - Equivalence with the synthesized netlist, with the RTL
     - every compare point proved; to the RTL all but 6 of 14,147
       registers proved, the rest equal in 64 random runs of 20,000
       cycles, scan enable held at 0
   * - Routing, antennas, DRC (862 rules), LVS
     - 0, 0, clean, clean (232,366 instances, 70,901 nets, 403 ports)

Own checks
----------

The own checks of the final layout, as ``make signoff`` ran them after
sign-off:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result
   * - ``check-clocks``
     - pass at slow and fast (section Margins)
   * - ``check-final``
     - pass, utilization 51.92%
   * - ``check-resets``
     - pass, recovery and removal on every reset pin and the drop on each
       rail
   * - ``margins``
     - the tables of section Margins
   * - ``equivalence-final``
     - EQUIVALENT, scan enable held at 0
   * - ``scan-shift``
     - all twelve chains shift 1,064 bits (core chains 1,583 and 1,579,
       ``rx_a_clk`` and ``rx_b_clk`` 380, ``tgt_clk`` 445, ``hclk`` 280)
   * - ``reset-x``
     - pass, no checked output unknown after both resets
   * - ``bench-assertions``
     - all 12 runs pass with the RTL's assertions on

Margins
-------

The five worst endpoints of each mode and corner, from sign-off's timing
tables (``make margins``):

.. code-block:: text

   func slow_1p08V_125C setup, 33925 checks
        0.214  setup          u_transport.u_tag_engine.u_ram_high.mem_din[3]$_DFF_P_/D  from u_transport.u_tag_engine.hist1_data[90]$_DFF_P_/Q
        0.228  setup          u_transport.u_tag_engine.u_ram_low.mem_din[27]$_DFF_P_/D  from u_transport.u_tag_engine.take_hist0$_DFF_PP0_/Q
        0.230  setup          u_transport.u_tag_engine.u_ram_low.mem_din[26]$_DFF_P_/D  from u_transport.u_tag_engine.take_hist0$_DFF_PP0_/Q
        0.239  setup          u_transport.u_tag_engine.hist0_data[27]$_DFF_P_/D  from u_transport.u_tag_engine.take_hist0$_DFF_PP0_/Q
        0.243  setup          u_transport.u_tag_engine.u_ram_low.mem_din[23]$_DFF_P_/D  from u_transport.u_tag_engine.take_hist0$_DFF_PP0_/Q
   func slow_1p08V_125C hold, 33279 checks
        0.184  hold           u_data_buffer.g_bank[7].u_bank.u_macro/A_DIN[1]  from u_data_buffer.g_bank[7].u_bank.mem_din[1]$_DFF_P_/Q
        0.188  hold           u_transport.u_tag_engine.u_ram_low.u_macro/A_BM[32]  from u_transport.u_tag_engine.u_ram_low.mem_mask[1]$_DFF_P_/Q
        0.188  hold           u_transport.u_tag_engine.u_ram_low.u_macro/A_BM[33]  from u_transport.u_tag_engine.u_ram_low.mem_mask[1]$_DFF_P_/Q
        0.193  hold           u_data_buffer.g_bank[5].u_bank.u_macro/A_ADDR[5]  from u_data_buffer.g_bank[5].u_bank.mem_addr[5]$_DFF_P_/Q
        0.202  hold           u_data_buffer.g_bank[3].u_bank.u_macro/A_BM[37]  from u_data_buffer.g_bank[3].u_bank.mem_mask[1]$_DFF_P_/Q
   func typ_1p20V_25C setup, 33925 checks
        0.547  setup          u_registers.u_ack_sync.stage1[0]$_DFF_PP0_/D  from u_registers.u_core.cfg_ack$_DFFE_PP0P_/Q
        0.548  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
        0.551  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
        0.552  setup          u_backend_port.u_response_fifo.u_rd_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_response_fifo.rd_gray[1]$_DFFE_PP0P_/Q
        0.554  setup          u_backend_port.u_count_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.count_gray[1]$_DFFE_PP0P_/Q
   func typ_1p20V_25C hold, 33279 checks
        0.114  hold           u_transport.u_tag_engine.u_ram_low.u_macro/A_BM[32]  from u_transport.u_tag_engine.u_ram_low.mem_mask[1]$_DFF_P_/Q
        0.114  hold           u_transport.u_tag_engine.u_ram_low.u_macro/A_BM[33]  from u_transport.u_tag_engine.u_ram_low.mem_mask[1]$_DFF_P_/Q
        0.120  hold           u_transport.u_tag_engine.u_ram_low.u_macro/A_ADDR[4]  from u_transport.u_tag_engine.u_ram_low.mem_addr[4]$_DFF_P_/Q
        0.123  hold           u_data_buffer.g_bank[0].u_bank.u_macro/A_DIN[42]  from u_data_buffer.g_bank[0].u_bank.mem_din[42]$_DFF_P_/Q
        0.123  hold           u_data_buffer.g_bank[3].u_bank.u_macro/A_BM[37]  from u_data_buffer.g_bank[3].u_bank.mem_mask[1]$_DFF_P_/Q
   func fast_1p32V_m40C setup, 33925 checks
        0.712  setup          u_registers.u_ack_sync.stage1[0]$_DFF_PP0_/D  from u_registers.u_core.cfg_ack$_DFFE_PP0P_/Q
        0.712  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
        0.712  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
        0.715  setup          u_backend_port.u_count_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.count_gray[1]$_DFFE_PP0P_/Q
        0.715  setup          u_backend_port.u_response_fifo.u_rd_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_response_fifo.rd_gray[1]$_DFFE_PP0P_/Q
   func fast_1p32V_m40C hold, 33279 checks
        0.048  hold           u_data_buffer.g_write_held[2].held[65]$_DFF_P_/SCD  from u_data_buffer.g_pair[2].data_word[48]$_DFF_P_/Q
        0.049  hold           u_data_buffer.g_write_held[2].held[25]$_DFF_P_/D  from u_data_buffer.g_write_queue[2].u_queue.out_data[25]$_DFF_P_/Q
        0.050  hold           u_data_buffer.g_write_held[2].held[59]$_DFF_P_/D  from u_data_buffer.g_write_queue[2].u_queue.out_data[59]$_DFF_P_/Q
        0.050  hold           u_data_buffer.g_write_held[2].held[57]$_DFF_P_/SCD  from u_data_buffer.g_write_queue[2].u_queue.spare[54]$_DFF_P_/Q
        0.051  hold           u_data_buffer.g_write_held[2].held[36]$_DFF_P_/SCD  from u_data_buffer.g_pair[2].data_word[53]$_DFF_P_/Q
   shift slow_1p08V_125C setup, 37231 checks
        0.271  setup          u_registers.u_ack_sync.stage1[0]$_DFF_PP0_/D  from u_registers.u_core.cfg_ack$_DFFE_PP0P_/Q
        0.271  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
        0.280  setup          u_backend_port.u_response_fifo.u_rd_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_response_fifo.rd_gray[1]$_DFFE_PP0P_/Q
        0.282  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
        0.283  setup          u_backend_port.u_count_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.count_gray[1]$_DFFE_PP0P_/Q
   shift slow_1p08V_125C hold, 33292 checks
        0.184  hold           u_data_buffer.g_bank[7].u_bank.u_macro/A_DIN[1]  from u_data_buffer.g_bank[7].u_bank.mem_din[1]$_DFF_P_/Q
        0.188  hold           u_transport.u_tag_engine.u_ram_low.u_macro/A_BM[32]  from u_transport.u_tag_engine.u_ram_low.mem_mask[1]$_DFF_P_/Q
        0.188  hold           u_transport.u_tag_engine.u_ram_low.u_macro/A_BM[33]  from u_transport.u_tag_engine.u_ram_low.mem_mask[1]$_DFF_P_/Q
        0.192  hold           u_link_b.u_rx_front.in_data[19]$_DFF_P_/D  from phy_b_rx_data[19]
        0.193  hold           u_data_buffer.g_bank[5].u_bank.u_macro/A_ADDR[5]  from u_data_buffer.g_bank[5].u_bank.mem_addr[5]$_DFF_P_/Q
   shift typ_1p20V_25C setup, 37231 checks
        0.547  setup          u_registers.u_ack_sync.stage1[0]$_DFF_PP0_/D  from u_registers.u_core.cfg_ack$_DFFE_PP0P_/Q
        0.548  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
        0.551  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
        0.552  setup          u_backend_port.u_response_fifo.u_rd_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_response_fifo.rd_gray[1]$_DFFE_PP0P_/Q
        0.554  setup          u_backend_port.u_count_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.count_gray[1]$_DFFE_PP0P_/Q
   shift typ_1p20V_25C hold, 33292 checks
        0.110  hold           u_link_b.u_rx_front.in_data[19]$_DFF_P_/D  from phy_b_rx_data[19]
        0.112  hold           u_link_b.u_rx_front.in_data[15]$_DFF_P_/D  from phy_b_rx_data[15]
        0.112  hold           u_link_b.u_rx_front.in_data[22]$_DFF_P_/D  from phy_b_rx_data[22]
        0.112  hold           u_link_b.u_rx_front.in_data[21]$_DFF_P_/D  from phy_b_rx_data[21]
        0.112  hold           u_link_b.u_rx_front.in_data[28]$_DFF_P_/D  from phy_b_rx_data[28]
   shift fast_1p32V_m40C setup, 37231 checks
        0.712  setup          u_registers.u_ack_sync.stage1[0]$_DFF_PP0_/D  from u_registers.u_core.cfg_ack$_DFFE_PP0P_/Q
        0.712  setup          u_backend_port.u_count_sync.stage1[2]$_DFF_PP0_/D  from u_backend_port.count_gray[2]$_DFFE_PP0P_/Q
        0.712  setup          u_registers.u_ack_sync.stage1[9]$_DFF_PP0_/D  from u_registers.u_core.irq_req[6]$_DFFE_PP0P_/Q
        0.715  setup          u_backend_port.u_count_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.count_gray[1]$_DFFE_PP0P_/Q
        0.715  setup          u_backend_port.u_response_fifo.u_rd_ptr_sync.stage1[1]$_DFF_PP0_/D  from u_backend_port.u_response_fifo.rd_gray[1]$_DFFE_PP0P_/Q
   shift fast_1p32V_m40C hold, 33292 checks
        0.048  hold           u_data_buffer.g_write_held[2].held[65]$_DFF_P_/SCD  from u_data_buffer.g_pair[2].data_word[48]$_DFF_P_/Q
        0.049  hold           u_data_buffer.g_write_held[2].held[25]$_DFF_P_/D  from u_data_buffer.g_write_queue[2].u_queue.out_data[25]$_DFF_P_/Q
        0.050  hold           u_data_buffer.g_write_held[2].held[59]$_DFF_P_/D  from u_data_buffer.g_write_queue[2].u_queue.out_data[59]$_DFF_P_/Q
        0.050  hold           u_data_buffer.g_write_held[2].held[57]$_DFF_P_/SCD  from u_data_buffer.g_write_queue[2].u_queue.spare[54]$_DFF_P_/Q
        0.051  hold           u_data_buffer.g_write_held[2].held[36]$_DFF_P_/SCD  from u_data_buffer.g_pair[2].data_word[53]$_DFF_P_/Q

Clock trees, from ``make check-clocks`` on sign-off's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Insertion, slow
     - Skew, slow
     - Limit
   * - ``core_clk``
     - 2.437 ns
     - 0.393 ns (2.044 to 2.437)
     - 3.0 ns, 0.6 ns
   * - ``rx_a_clk``, ``rx_b_clk``
     - 0.955, 0.944 ns
     - 0.051, 0.039 ns
     - 2.7 ns, 0.6 ns
   * - ``tgt_clk``, ``hclk``
     - 0.953, 1.254 ns
     - 0.085, 0.030 ns
     - 2.7 ns, 0.6 ns

The Gray buses spread by 0.074 ns at most (limit 1.5 ns).

Against releases 1.0 and 1.1
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (route_b766c5f)
     - Release 1.1 (eco_b31bad5)
     - Release 1.2 (this run)
   * - Setup, slow corner
     - +0.137 ns
     - +0.009 ns
     - +0.214 ns (func), +0.271 ns (shift)
   * - Hold and removal, fast corner
     - +0.015 ns
     - +0.014 ns
     - +0.048 ns
   * - Core insertion, skew (slow)
     - 2.823, 0.471 ns
     - 2.877, 0.555 ns
     - 2.437, 0.393 ns
   * - Utilization
     - 51.7%
     - 51.99%
     - 51.92%
   * - Cells (buffers and ties aside)
     - 47,233
     - 49,526 synthesized for the patch
     - 47,682
   * - Power, wire
     - 88.3 mW, not recorded
     - 89.75 mW, 5,664 mm
     - 90.0 mW, 5,440 mm
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 18 of 20

The release condition (every locked limit, 52% utilization, margins better
than release 1.1's) and every aim of the plan are met: setup at least +0.100
ns at the slow corner in both modes, hold and removal at least +0.015 ns at
the fast corner in both modes, core insertion at most 2.85 ns and skew at
most 0.50 ns.

ECO start
---------

The ECO stages take release 1.2's final layout as their start. On a copy of
this run's build, ``make eco-checksums`` wrote the committed
``eco/release_1_2.sha256`` again unchanged, ``make eco-layout`` with no
patch in ``eco/`` gave the start's DEF again, byte for byte (``cmp`` of
``build/flow/8_eco.def`` and ``build/eco/flow/9_eco.def`` found no
difference), and ``make eco-start-fails`` was caught:

.. code-block:: text

   cone: 45839 common endpoints, 0 with another structure, 0 of those proved equal, 0 told apart by simulation, 0 undecided
   eco patch: 0 gates and 0 registers created
   eco repair: the patch added no cells, so nothing is repaired
   eco-start-fails: ANTENNA_1 moved by one site
   FAIL build/eco/start_bad/8_eco.def: sha256 f0b529e6...18cf, the release has 47b2e3ad...b333
   eco-start-fails: caught

``make eco-frozen`` then found the committed frozen list (no exceptions)
equal to the list of that build.

Release run
-----------

Run route_e44f35b is ``make signoff SIGNOFF_ARGS=--release`` in a clean
checkout of commit e44f35b, which adds this run's ``runs/signoff.csv`` to
commit 1a794c7 and changes nothing that the build reads, in an empty build
folder. It built the same final DEF (sha256 47b2e3ad...b333) and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1025 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS paterna_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``signoff/pending`` empty. Its own checks all passed, as this run's
did: check-clocks, check-final (51.92%), check-resets, equivalence-final
(EQUIVALENT), scan-shift, reset-x and bench-assertions (12 of 12). It took
62 minutes.

Run route_71d442f is the same on commit 71d442f, the code that release 1.2
lands with: it adds to e44f35b documents, the hold probe, the shared view
session settings, a link bench clean-up and CI's disk check, none of which
the layout or sign-off reads. In an empty build folder it built the same final
DEF (sha256 47b2e3ad...b333) and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 943 s
   PASS  rtl          7 of 7 items passed, 1216 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS paterna_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``signoff/pending`` empty, and every own check passed: check-clocks (0
rules failed at slow and fast), check-final (51.92%), check-resets (worst
removal 0.325 ns func fast), margins (setup +0.214 ns func slow),
equivalence-final (EQUIVALENT), scan-shift, reset-x and bench-assertions
(12 of 12). It took 70 minutes, its own checks beside another run's build
of the assertions bench. That other run, the same on commit c668d79 from a
checkout with no locked limits beside it, ended SIGNOFF PASS with 29 checks
and lock not applicable, with the same DEF, and its own checks passed; the
release run was therefore repeated from a checkout that the lock check
reads.

The hand-off views were written from this run's final database and
parasitics (``make views`` on commit 1a794c7, so that the SDCs name run
route_1a794c7). ``make check-views``, ``make check-views-gds`` and ``make
check-views-pins`` pass (403 pins equal release 1.0's), and ``make
time-top`` differs from the flat block by more than 10 ps in 7 of 54
figures, release 1.0's five and two more (integration notes, section
Release 1.2).

The netlist, Liberty models and SPEF of the views were written once more
from this run's database (final DEF sha256 47b2e3ad...b333, sign-off's
parasitics), ``flow/views.tcl`` once a corner on a checkout of 6cfbb7a, and
``make time-top`` gave the same 54 figures. ``make hold-probe`` then timed the worst
path of ``ahb_in`` hold at slow, the one of the two new differences whose
cause was open, in both timers:

.. code-block:: text

   hold probe: model writer timer, ahb_haddr[10] fall at slow to u_registers.phase_addr[10]$_DFFE_PP0P_/D: input 1.0670, data 0.3763, slack 0.5145, constraint 0.5525 ns
   hold probe: stand-alone timer, ahb_haddr[10] fall at slow to u_registers.phase_addr[10]$_DFFE_PP0P_/D: input 1.0668, data 0.3827, slack 0.5222, constraint 0.5446 ns
   hold probe: model paterna_ssp_slow.lib, ahb_haddr[10] fall hold at zero slews 0.5524 ns

The model holds its writer's figure; the 7.9 ps between the timers lie
mostly on the data path, where the writer takes a slew of 0.076 ns at the
AND-OR-invert gate's output (``_067736_``) and the stand-alone timer the
path's 0.092 ns, so the inverter ahead of the register is 6.2 ps quicker.
With ``PROBE_PORT='ahb_hrdata[0]'``, an output, the probe stops with ``hold
probe: FAIL, ahb_hrdata[0] is not one input of paterna_ssp``.

What failed or went unchecked
-----------------------------

* The proof of frame assembly is bounded (28 cycles in ``make formal``, 35
  in a longer run outside it, where pdr did not decide in 20 minutes) and
  covers one lane with lane A as a model. Its task frame_room is a known
  miss (section Tests first).
* Two control mutants survive sign-off's mutants check (section Sign-off);
  the proofs of tests/formal/response_valid answer the first, and the frame
  assembly unit test interleaved_commands the second, which the system
  bench cannot reach through the ports.
* A third DATA header while a check still waits is not written (RTL
  assertion ``check_room_kept``), and reports of three commands that
  alternate on one lane would overflow the page report hold (``hold_room``);
  no bench reaches either.
* The SRAMs are black boxes to DRC and LVS, and metal density is left to
  the chip.
* The layout was judged on the sign-off of whole trial layouts, not at
  global route: a layout takes about five minutes from synthesis to GDS
  here, and sign-off's slack check about six.
