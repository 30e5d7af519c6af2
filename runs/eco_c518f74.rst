Run eco_c518f74
===============

Release 1.1's third final layout and whole sign-off: ``make signoff
SIGNOFF_ARGS=--record`` on commit c518f74, in a build whose release 1.0
start the stage's start check accepted (DEF sha256 1eacb57a...bf63, GDS
digest b24f6ce5...c9012), at the default of 8 layout threads. The layout
stages gave the same DEF, byte for byte, at 7 and at 8 threads and when
rebuilt. ``make signoff`` took 67 minutes with the layout built: sign-off
47, DRC alone 2,788 s (its extra rules run on one core, and an equivalence
trial and the assertion bench shared the machine), the project's own checks
the rest.

Result: **SIGNOFF PASS**, 31 checks passing (levels, faults and record not
applicable; the record was written, ``runs/signoff.csv``). Setup at the slow
corner in func, which run eco_fa4112c missed by 0.093 ns on 9 endpoints,
now meets with +0.007 ns; hold +0.014 ns. Of the project's own checks the
clocks, the reset timing, the scan chains and the grid pass; utilization
(52.5%) misses the specification's 52%, and the own equivalence of the final
netlist with the RTL ends inconclusive, both in ``signoff/pending``.
The run under the release bars that follows this record is in section
Release run below.

What changed from run eco_fa4112c
---------------------------------

Two changes to the placement of the patch (commit 8193c7b); the RTL patch,
the cone comparison and the copied gates are the same.

* A tap buffer with no free site within 40 um of its database net looks
  along the first 32 nets that the net's start buffers and inverters drive,
  takes the free site nearest a pin of one of them and takes the signal
  there, through an inverter where the signal is inverted (20 taps do so).
  The data reader's request flops stand in the full channel between banks 2
  and 3; their taps were legalized to the channel's end, and the flops
  drove 280 to 330 um of wire to them. The bank 7 request tap now takes its
  signal from the far end of the release's own inverter pair, which already
  led that signal out of the channel (``rebuffer21119``, 4.3 um from the
  site).
* The placement repair holds the new nets to 0.5 ns of slew instead of
  0.25 ns. At 0.25 ns it strung ``buf_16`` repeaters on the tag RAM address
  net, which ends in the full channel between the two tag RAMs; legalizing
  put them in the rows below the lower RAM, in the order 869, 701, 890 and
  565 um along x on the way to the flop at x = 451 um, and that path missed
  by 0.37 ns on the stage's own extraction. The placement repair now adds
  722 cells instead of 1,907.

The scan chain walk of the patch stage follows up to 64 buffers (it stopped
at 16, and one trial's repair strung 20 on a twin's scan connection).

How the layout got here
-----------------------

Each trial is the committed flow of run eco_fa4112c with the changes named,
judged by sign-off's slack and electrical checks on its final DEF (``signoff
run --only slack,electrical`` with its own output folder); "own" is the ECO
repair stage's worst setup on its nominal extraction.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Layout
     - Own setup (ns)
     - Sign-off setup, func slow (ns)
   * - eco_fa4112c, rebuilt
     - +0.074
     - -0.093 on 9 (bank 7 request flop)
   * - a tap far from every pin of its net after legalizing takes the
       signal of a net further down its buffers and inverter pairs (1 tap)
     - +0.190
     - -0.123 on 7 (bank 5 request flop, tap 290 um off)
   * - the same at the tap's site choice, buffers and inverter pairs (9
       taps)
     - +0.074
     - -0.033 on 1 (bank 2 request flop: no such net had a free site);
       tag RAM address +0.003
   * - and taps kept on their sites through both repairs
     - -0.045
     - -0.126 on 5, tag RAM address -0.100, recovery -0.027
   * - and inverted nets too, through an inverter tap (20 taps)
     - -0.347
     - not run: the tag RAM address path zigzags through repeaters
   * - and taps that took a site kept there through legalizing
     - -0.147
     - -0.233 (tag RAM address), recovery -0.007
   * - inverted nets, taps free in the repairs (the committed tap rule)
     - -0.372
     - not run: the same zigzag
   * - the same with taps kept, new nets at 0.5 ns slew
     - +0.194
     - -0.122 on 3 (bank 6 request flop)
   * - the committed tap rule, new nets at 0.5 ns slew (commit 8193c7b)
     - +0.208
     - **+0.007**, hold +0.014, electrical pass

Findings on the way: the placement repair moved a tap that had taken a
free site 436 um off towards its loads; a higher effort of the routed
repair changed nothing (the routed rounds only resize, "the wires are
crowded"); keeping taps on their sites through the repairs helped the
request flops but left the tag RAM address path to repeaters placed far off.
The last margin is small: sign-off reads these paths 0.09 to 0.2 ns worse
than the stage's nominal extraction, since it takes the slow corner's
capacitance 12% above nominal.

Patch
-----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - changed endpoints of 45,788; registers added, removed
     - 831; 19, 2
   * - changed registers with a twin beside the patch
     - 32 (the bank arbiters' pointer flops)
   * - gates copied
     - 3,233
   * - tap buffers between database nets and their new loads, reset feeds
     - 2,268 (1,168 on a free site, 20 of them down the start's chain),
       38
   * - cells added by the patch stage (placement repair 722), by the routed
       repair
     - 6,344, 88
   * - cells added, removed, start cells moved or resized (sign-off's
       frozen count)
     - 6,432, 2,866, 0, 0
   * - of the added, flops and clock cells
     - 51 flops; 16 leaf and 16 branch buffers
   * - nets rerouted (patch stage, sign-off's count)
     - 9,052, 13,966
   * - scan chains (core, 8)
     - 1,580, 1,580, 1,588, 1,584, 1,581, 1,620, 1,583, 1,578 (as in run
       eco_fa4112c)

Routing and repair (the stage's own timing, nominal extraction)::

    eco route: 0 router violations left
    eco route: 0 antenna violations
    eco repair: before repair, worst setup -0.449 ns, worst hold 0.057 ns; 0 ends under the hold margin, 22 under the setup margin
    eco repair: after the rounds, worst setup 0.208 ns, worst hold 0.057 ns; 0 ends under the hold margin, 0 under the setup margin
    eco repair: 88 cells added, 2 cells of the patch resized and 57 moved, 0 start cells resized, 0 moved and 0 removed
    eco fill: 0 antenna violations

The picture ``runs/eco_c518f74.png`` shows the final layout with the ECO's
cells marked (``make eco-picture``).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (log lines)::

    PASS  bench        19 of 19 items passed, 147 s
    PASS  electrical   19 of 19 items passed, 377 s
    PASS  slack        42 of 42 items passed, 386 s
    PASS  coverage     3 of 3 items passed, 395 s
    PASS  frozen       7 of 7 items passed, 400 s
    PASS  gatesim      24 of 24 items passed, 586 s
    PASS  equiv        6 of 6 items passed, 672 s
    PASS  mutants      2 of 2 items passed, 791 s
    PASS  routing      6 of 6 items passed, 806 s
    PASS  ir           2 of 2 items passed, 888 s
    PASS  lvs          11 of 11 items passed, 930 s
    PASS  rtl          7 of 7 items passed, 1097 s
    PASS  drc          3 of 3 items passed, 2788 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS paterna_ssp-eco: 31 passed; not applicable: levels, faults, record

Figures of the run: bench 12 of 12 runs, backend write 99%, turnaround 21
core cycles; coverage 98.97% of lines and 96.83% of branches; mutants 29 of
30 and 19 of 20 (the survivors: ``meet && reader_refused`` stuck at 1 in
bank 5's arbiter, and the response read valid flag never reset); gate-level
runs 24 of 24; rtl: 14,140 of 14,146 registers' next states proved, 6 of
45,416 compare points on 20,000 random cycles (the tag engine's
``tags_in_use``), as in run eco_fa4112c; utilization 52.49%; wire
5,731 mm; power 89.88 mW (typical corner, bench workload; run eco_fa4112c 90.08 mW,
release 1.0 88.32 mW in run route_b766c5f).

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
     - +0.007
     - +0.153
     - +0.137, +0.245
   * - func typical
     - +0.550
     - +0.120
     - +0.550, +0.152
   * - func fast
     - +0.714
     - +0.041
     - +0.714, +0.062
   * - shift slow
     - +0.277
     - +0.153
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

     0.007  setup     u_data_buffer.g_write_queue[0].u_queue.out_request[0]$_DFFE_PP0P_/D  from u_data_buffer.g_read_queue[0].u_queue.out_request[6]$_DFFE_PP0P_/Q
     0.056  recovery  u_target_port.slot_busy[4]$_DFF_PP0_/RESET_B  from u_resets.u_core_reset.stage2$_DFF_PN0_/Q
     0.060  setup     u_data_buffer.g_write_queue[0].u_queue.out_request[7]$_DFFE_PP0P_/D  from u_data_buffer.g_read_queue[0].u_queue.out_request[6]$_DFFE_PP0P_/Q
     0.063  recovery  u_transport.u_responses.rsp_slot_free[3]$_DFF_PP0_/RESET_B  from u_resets.u_core_reset.stage2$_DFF_PN0_/Q
     0.071  recovery  u_backend_port.u_request_fifo.wr_gray[3]$_DFFE_PP0P_/RESET_B  from u_resets.u_core_reset.stage2$_DFF_PN0_/Q

The worst path still starts at a data reader request flop in the bank 2/3
channel (bank 6's, whose tap found a site) and ends in lane A's write
queue; it and the reset tree's recovery paths are the places where a later
change of this layout is most likely to miss.

Clocks (``make check-clocks`` on sign-off's parasitics): core insertion
2.835 ns and skew 0.508 ns at slow (limits 3.0 and 0.6; run eco_fa4112c
2.838 and 0.514, release 1.0 2.823 and 0.471), 1.220 and 0.218 ns at fast;
the other clocks and the Gray buses as in release 1.0. ``make
check-resets``: every reset pin timed, recovery and removal positive at
both corners, static drop 0.11% (VDD) and 0.08% (VSS).

Own checks that fail
--------------------

* ``make check-final``: utilization 52.5% against the specification's 52%
  (release 1.0 51.7%; run eco_fa4112c 52.8%). The outline is frozen, and the
  patch adds 6,432 cells and removes 2,866 (``signoff/pending``,
  eco-utilization).
* ``make equivalence-final``: see section Own equivalence below.

Own equivalence
---------------

``make equivalence-final`` (the final netlist against the patched RTL,
with the ECO synthesis' hints, 900 s) ends inconclusive in both runs, after
757 s and 760 s of search for a register relation (the check's closing
lines are in ``tools/logs/eco_c518f74.txt``). The 32 twins of the arbiters'
pointer flops have no register of the RTL to pair with; 66 registers of
the RTL have none in the netlist, among them the bits of the RTL's
``head_waited`` vector that nothing reads (the netlist keeps the 9 counts
that something reads); 41 compare points rest on these and were not
compared in full, and no relation was found for the rest. Two more tries
on this netlist, outside the committed check, ended the same way: with the
ECO's synthesized netlist added to the synthesis hints as their last step
(1,800 s budget, 4 threads), and with both designs compared from their
reset, both resets named and held 8 cycles (1,800 s, the search's share
used up at 1,744 s). Sign-off's equiv (the netlist against the
resynthesized RTL) and rtl (against the RTL, the pointer flops and twins
taken as retimed) pass; the own check stays in ``signoff/pending``.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on commit 622c355, whose changes
after c518f74 are the record in ``runs/signoff.csv`` and the view check's
run name, rebuilt nothing of the layout and ended **SIGNOFF PASS** under the
release bars: 32 checks passing, record among them (17 of 17 figures within
its bounds of the record above), levels and faults not applicable. Its
figures equal this run's (setup +0.007485 ns, hold +0.014461 ns). Sign-off
took 1,131 s, DRC 1,046 s.

From a clean checkout of commit a822f6c in an empty build folder, ``make
signoff SIGNOFF_ARGS=--release`` built release 1.0 (the start check passed
on both checksums), patched it into a final DEF that is the same file, byte
for byte, as this run's, and ended **SIGNOFF PASS** under the release bars
23 minutes after it started: 31 checks passing, lock not applicable there
(the checkout stood outside the project's folder, so there was no lock to
compare), record 17 of 17. Under the release bars sign-off leaves out the
kit's extra DRC rules for a design of over 10,000 cells, so DRC took 1,046 s
and 885 s there against 2,788 s in the recording run.

Views and netlist checks on this layout (after the first run, on its
parasitics):

* ``make eco-views``: ``check-views``, ``check-views-gds`` and
  ``check-views-pins`` pass (all 403 pins, 556 shapes, equal release 1.0's
  final layout in name, direction, use, layer and shape). ``check-views``
  first failed on the four hand-off SDCs only because their header names
  run ``eco_44c69c6``, not a ``route_`` run; the rule now takes both (commit
  622c355). ``make time-top`` exits with an error on the same five figures
  as release 1.0, by about as much: 54 comparisons, 5 over 10 ps, 0
  failures (backend inputs -75.0 and -55.9 ps, backend outputs -10.9 ps,
  asynchronous inputs +317.9 and +122.9 ps; integration notes, section
  Timing with the models).
* ``make scan-shift reset-x`` on ``build/eco/flow/9_eco.v``: 14,179 scan
  flops on the 12 chains, each shifting 1,064 bits; no control output
  unknown after reset.
* ``make eco-bench-assertions`` on commit 06690f4 (the same RTL patch):
  all 12 runs pass with the RTL's assertions on, in 23 minutes.
