Run eco_b31bad5
===============

Release 1.1's fourth final layout and whole sign-off: ``make signoff
SIGNOFF_ARGS=--record`` on commit b31bad5, in a build whose release 1.0
start the stage's start check accepted (DEF sha256 1eacb57a...bf63, GDS
digest b24f6ce5...c9012), at the default of 8 layout threads. The ECO
layout stages took 3.6 minutes and gave the same DEF, byte for byte,
when run again from the committed settings.

Result: **SIGNOFF PASS**, 31 checks passing (levels, faults and record not
applicable; the record was written, ``runs/signoff.csv``), and every one of
the project's own checks passes. The layout now uses 51.99% of the core, within the
specification's 52% (run eco_c518f74: 52.49%), and the project's own
equivalence of the final netlist with the RTL passes (run eco_c518f74:
inconclusive). Setup at the slow corner in func meets with
+0.009 ns (run eco_c518f74: +0.007 ns); hold +0.014 ns.

What changed from run eco_c518f74
---------------------------------

The RTL patch, the cone comparison and the copied gates are the same. The
patch stage changes in three ways (commits d786dd7, b759c5b and b31bad5),
and the ECO's repair spends less area (commit 9c7800a):

* A new load joins its database net directly where it lies within 120 um
  of a pin of that net, the net's start driver has 1 ns of setup slack on
  the placement's wire estimate, and the net has room under the fanout
  limit of 8. Elsewhere it goes through a tap as before. 576 taps remain
  (run eco_c518f74: 2,268): 350 for start drivers under 1 ns, 64 for nets
  at the fanout limit and 162 for loads beyond 120 um. Taps start as
  ``buf_1``.
* Up to eight neighbouring SRAM test inputs on one macro edge, within
  45 um, share the tie cell nearest their middle. Release 1.0 gave each of
  the 1,416 tied pins a tie of its own; 1,216 ties go, which frees their
  sites in the bank and tag RAM channels. The tied test clock pins keep
  their own ties.
* The ECO's repair spends area at 15% for each 1% of the period instead of
  30%.

The equivalence checks now merge each register twin of the patch into its
original before the proof, once both are seen to take D, clock, reset and
scan enable from the same sources (``scripts/merge_twins.py``, commit
cdb2b3e; ``make merge-twins-fails`` gives it a twin whose D is a constant
and must see it refused, which it is on this layout: ``merge-twins: FAIL
u_data_buffer.g_bank[0].u_arbiter.last_grant[0]_clone takes its D from
1'b0, its original from eco11_cell_128/X``).

Why the utilization moved
-------------------------

Run eco_c518f74 used 52.49% of the core: 21,840 um2 over the 52%. Its
patch added 59,471 um2 of cells and removed 26,253 um2. The copied gates
(27,637 um2) about replaced the removed cones; the growth came from the
2,268 taps (17,063 um2, 0.39% of the core), the placement repair
(10,452 um2), the 51 flops (3,264 um2) and the 32 clock buffers (754 um2).
Most taps sat on start nets with slack and fanout to spare: under the rule
below, 2,437 new loads join such nets directly and 576 taps remain. The
release also gave each tied SRAM test input a tie cell of its own (1,416
cells, 10,277 um2).

How the layout got here
-----------------------

Each trial is the committed flow of run eco_c518f74 with the changes named,
judged by sign-off's slack and electrical checks on its final DEF
(``signoff run --only slack,electrical`` with its own output folder); "own"
is the ECO repair stage's worst setup on its nominal extraction, and the
utilization is the check-final measure.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 26

   * - Layout
     - Taps
     - Used
     - Own setup (ns)
     - Sign-off setup, func slow (ns)
   * - eco_c518f74
     - 2,268
     - 52.49%
     - +0.208
     - +0.007
   * - loads within 30 um of their database net join it
     - 1,142
     - 52.29%
     - -0.056
     - -0.180 on 4 (lane B transmit CRC)
   * - within 80 um
     - 396
     - 52.16%
     - -0.043
     - -0.153 on 7 (the same)
   * - and the SRAM test inputs' ties shared
     - 396
     - 51.94%
     - -0.465
     - -0.595 on 26 (the same)
   * - and direct joins only at start drivers with 1 ns of slack and nets
       with room under the fanout limit
     - 768
     - 52.03%
     - +0.185
     - -0.017 on 1 (read queue 0 to write queue 0)
   * - within 120 um
     - 576
     - 52.00%
     - +0.172
     - -0.047 on 2 (write queue 1 to read queue 0)
   * - within 80 um, drivers with 0.7 ns of slack
     - 692
     - 52.02%
     - +0.210
     - +0.068
   * - the last two with the placement repair giving spare slack back as
       area
     - 576, 692
     - unchanged
     - unchanged
     - not run: the repair found nothing to give back
   * - the last two with the ECO repair spending half the area per period
     - 692
     - 52.01%
     - +0.090
     - -0.143 on 3 (read queue 0 to write queue 0)
   * -
     - 576
     - 51.99%
     - +0.170
     - +0.047 (commit a724017); the whole run stopped at frozen
   * - and the tied test clocks keep their ties (commit b759c5b)
     - 576
     - 51.99%
     - +0.151
     - -0.009 on 1 (write queue 1 to read queue 0)
   * - and taps as ``buf_1`` (commit b31bad5)
     - 576
     - 51.99%
     - +0.220
     - **+0.009**, hold +0.014, electrical and frozen pass
   * - and the routed repair's setup margin at 0.3 ns
     - 576
     - 52.0006%
     - +0.240
     - not run: over 52%

Direct joins with no slack rule hung new loads on lane B's transmit CRC,
whose start xnor gates drive seven loads each at 0.5 to 0.6 ns of slew; the
path from ``address_mode`` to the CRC register lost 0.15 to 0.6 ns. With
the slack rule the CRC keeps its taps. The paths that decide the last
trials run between the data reader's and the lane writers' request queues
through start gates alone. Their nets lost loads to the removed cones and
took taps, so the router laid them again: in the trial at -0.009 ns the
write queue's request net went from 46 to 143 routed segments, and each net
of the path read 5 to 14 fF more than in the trial at +0.047 ns. These
paths had 0.29 ns of slack in release 1.0 and move by about 0.1 ns with
any change of the patch's placement.

The first whole run on commit a724017 failed frozen on the clock tree:
``fail clock_tree: 9 changes: u_data_buffer.g_bank[0].u_bank.u_macro (was
on u_data_buffer.g_bank[0].u_bank.u_macro_16453.L_LO ..., is on
u_data_buffer.g_bank[0].u_bank.u_macro_16456.L_LO ...)``. The SRAMs' tied
test clocks had joined a neighbour's tie, and sign-off reads that tie as
the pin's clock tree. The run was stopped there, and the tied clock pins
now keep their own ties.

Patch
-----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - changed endpoints of 45,788; registers added, removed
     - 831; 19, 2 (as in run eco_c518f74)
   * - gates copied; changed registers with a twin beside the patch
     - 3,233; 32
   * - new loads joined to their database nets; taps, reset feeds
     - 2,437; 576 (404 on a free site, 8 of them down the start's chain),
       36
   * - SRAM test-input ties removed
     - 1,216 of 1,416 tied pins' ties
   * - cells added by the patch stage (placement repair 701), by the routed
       repair
     - 4,629, 72
   * - cells added, removed, start cells moved or resized (sign-off's
       frozen count)
     - 4,701, 4,087, 0, 0
   * - nets rerouted (patch stage, sign-off's count)
     - 7,528, 13,553
   * - utilization (check-final)
     - 51.99% (2,296,491 um2 of cells and macros; 52% is 2,296,778 um2)
   * - scan chains (core, 8)
     - 1,580, 1,580, 1,588, 1,584, 1,581, 1,620, 1,583, 1,578 (as in run
       eco_c518f74)

Routing and repair (the stage's own timing, nominal extraction)::

    eco patch: taps for start drivers under 1.0 ns of slack: 350, for nets at the fanout limit: 64, for loads beyond 120.0 um: 162
    eco patch: 1216 tie cells of SRAM test inputs removed, their pins sharing the tie of a neighbour
    eco route: 0 router violations left
    eco repair: before repair, worst setup 0.056 ns, worst hold 0.074 ns; 0 ends under the hold margin, 13 under the setup margin
    eco repair: after the rounds, worst setup 0.220 ns, worst hold 0.070 ns; 0 ends under the hold margin, 0 under the setup margin
    eco repair: after repair, worst setup 0.220 ns, worst hold 0.070 ns (SRAM pins included)
    eco fill: 0 antenna violations

The picture ``runs/eco_b31bad5.png`` shows the final layout with the ECO's
cells marked (``make eco-picture``).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (log lines; sign-off took 42
minutes, DRC with the kit's extra rules 2,484 s of them, and the project's
own checks 8 more)::

    PASS  bench        19 of 19 items passed, 132 s
    PASS  electrical   19 of 19 items passed, 350 s
    PASS  slack        42 of 42 items passed, 359 s
    PASS  coverage     3 of 3 items passed, 400 s
    PASS  frozen       7 of 7 items passed, 499 s
    PASS  gatesim      24 of 24 items passed, 644 s
    PASS  equiv        6 of 6 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 758 s
    PASS  lvs          11 of 11 items passed, 883 s
    PASS  rtl          7 of 7 items passed, 1021 s
    PASS  drc          3 of 3 items passed, 2484 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS paterna_ssp-eco: 31 passed; not applicable: levels, faults, record

Figures of the run: bench 12 of 12 runs, backend write 99%, turnaround 21
core cycles; coverage 98.97% of lines and 96.83% of branches; mutants 29 of
30 and 19 of 20 (the same two survivors as in run eco_c518f74); gate-level
runs 24 of 24; rtl: 14,140 of 14,146 registers' next states proved, 6 of
45,416 compare points on 20,000 random cycles (the tag engine's
``tags_in_use``), as before; sign-off's utilization 51.99%; wire 5,664 mm
(run eco_c518f74: 5,731 mm); power 89.75 mW (typical corner, bench
workload; run eco_c518f74 89.88 mW, release 1.0 88.32 mW in run
route_b766c5f).

Setup and hold by mode and corner (``make margins``, worst slack in ns;
release 1.0 from run route_b766c5f):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mode, corner
     - Setup
     - Hold
     - Release 1.0 setup, hold
   * - func slow
     - +0.009
     - +0.144
     - +0.137, +0.245
   * - func typical
     - +0.550
     - +0.113
     - +0.550, +0.152
   * - func fast
     - +0.714
     - +0.046
     - +0.714, +0.062
   * - shift slow
     - +0.277
     - +0.144
     - +0.277, +0.183
   * - shift typical
     - +0.550
     - +0.072 (removal)
     - +0.550, +0.071
   * - shift fast
     - +0.714
     - +0.014 (removal, hresetn)
     - +0.714, +0.015

The five worst setup endpoints (func, slow)::

     0.009  setup  u_data_buffer.g_write_queue[0].u_queue.out_request[0]$_DFFE_PP0P_/D  from u_data_buffer.g_read_queue[0].u_queue.out_request[6]$_DFFE_PP0P_/Q
     0.013  setup  u_data_buffer.g_read_queue[0].u_queue.out_request[7]$_DFFE_PP0P_/D  from u_data_buffer.g_write_queue[1].u_queue.out_request[5]$_DFFE_PP0P_/Q
     0.030  setup  u_data_buffer.g_write_queue[0].u_queue.out_request[7]$_DFFE_PP0P_/D  from u_data_buffer.g_read_queue[0].u_queue.out_request[6]$_DFFE_PP0P_/Q
     0.050  setup  u_data_buffer.g_read_queue[0].u_queue.out_request[1]$_DFFE_PP0P_/D  from u_data_buffer.g_write_queue[1].u_queue.out_request[5]$_DFFE_PP0P_/Q
     0.056  setup  u_data_buffer.g_read_queue[0].u_queue.out_request[3]$_DFFE_PP0P_/D  from u_data_buffer.g_write_queue[1].u_queue.out_request[5]$_DFFE_PP0P_/Q

All five run between the data reader's and the lane writers' request
queues through start gates, as the trials above found; in release 1.0 the
same endpoints had 0.29 ns or more. The reset tree's recovery paths come
next (+0.077 ns at the slow corner in ``make check-resets``).

Clocks (``make check-clocks`` on sign-off's parasitics): core insertion
2.877 ns and skew 0.555 ns at slow (limits 3.0 and 0.6; run eco_c518f74
2.835 and 0.508, release 1.0 2.823 and 0.471), 1.219 and 0.219 ns at fast;
the other clocks and the Gray buses pass as in release 1.0. The core skew
has 45 ps left to its limit. ``make check-resets``: every reset pin timed,
recovery and removal positive at both corners, static drop 0.11% (VDD) and
0.08% (VSS).

Own checks
----------

All pass in this run:

* ``make check-final``: ``PASS utilization 51.99% lies below 52%, and on a
  placed layout leaves the tree and repair room``, with the floorplan, grid
  and TopMetal2 rules.
* ``make equivalence-final`` (the final netlist against the patched RTL,
  with the ECO synthesis' hints): ``merge-twins: 32 twins merged, each with
  its original's D, clock, reset and scan enable``, then ``Verdict:
  EQUIVALENT (exit 0)`` in mode replace, registers free, scan enable held
  at 0, after 14 s of search (closing lines in
  ``tools/logs/eco_b31bad5.txt``). The same check on run eco_c518f74's
  netlist, with the twins merged, also passes.
* ``make check-clocks``, ``make check-resets`` and ``make margins`` as
  above; ``make scan-shift reset-x`` on ``build/eco/flow/9_eco.v``:
  14,179 scan flops on the 12 chains, each shifting 1,064 bits; no control
  output unknown after reset.

Views on this layout (``make eco-views`` after the run, on its
parasitics): ``check-views``, ``check-views-gds`` and ``check-views-pins``
pass (all 403 pins, 556 shapes, equal release 1.0's final layout in name,
direction, use, layer and shape). ``make time-top`` exits with an error on
the same five figures as release 1.0, by about as much: 54 comparisons, 5
over 10 ps, 0 failures (backend inputs -79.0 and -57.7 ps, backend outputs
-11.0 ps, asynchronous inputs +319.8 and +124.0 ps; integration notes,
section Timing with the models).

Release run
-----------

From a clean checkout of commit 3d98bb3 (this run's layout; its only
change after b31bad5 to a flow file is a rewrite of two averages in the
patch script, which gave the same final DEF) in an empty build folder,
``make signoff SIGNOFF_ARGS=--release`` built release 1.0 (the start check
passed on both checksums), patched it into a final DEF that is the same
file, byte for byte, as this run's, and ended **SIGNOFF PASS** under the
release bars: 32 checks passing, lock and record (17 of 17 figures within
their bounds of the record above) among them, levels and faults not
applicable, and every own check passing (utilization 51.99%, equivalence
proved), 35 minutes after it started. Under the release bars sign-off
leaves out the kit's extra DRC rules, so DRC took 931 s.
