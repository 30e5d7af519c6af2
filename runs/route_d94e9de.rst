Run route_d94e9de
=================

Release 1.4 laid out again from synthesis, on commit d94e9de: release 1.3's
RTL with the three mends of the README's section Release 1.4, at release
1.0's outline, die, pins, macro placement and power grid, with the flow's
settings unchanged. ``make gds`` built the layout from an empty build folder
in a clean checkout, and ``signoff run signoff/paterna_ssp.toml --record``
on it recorded its figures in ``runs/signoff.csv``. It ended **SIGNOFF
PASS**, 29 checks passing (frozen, rebuilt, levels and faults have nothing
to judge here, and record is what the run wrote). The project's own checks
of the final layout pass, apart from utilization (section Own checks).

.. image:: route_d94e9de.png
   :alt: routed layout of run route_d94e9de

How the layout got here
-----------------------

Two layouts were built from synthesis, both with the flow's settings of
release 1.3. Sign-off's figures of each:

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 10 20

   * - Layout
     - RTL
     - Setup, func slow
     - Utilization
     - What it decided
   * - whole sign-off on c2eac97
     - the elastic buffer's and the register file's mends, the tag engine
       of release 1.3
     - +0.133 ns
     - 52.96%
     - sign-off passed but for the record of release 1.3's figures;
       ``make check-resets`` read the held transfer flag's reset pin,
       cleared straight from ``hresetn``, as an untimed removal, and now
       counts it with the synchronizers' own flops
   * - this run
     - also each lane's own order list and wait queue in the tag engine
     - +0.225 ns
     - 53.20%
     - signed off apart from utilization

Before the second layout the tag engine's change was judged at placement
(``make report``, func, slow, ideal clocks), against release 1.3's RTL on
the same flow at +0.211 ns. The first version, with one waiting flag a tag,
placed at +0.096 ns on the order lists' waiting flags; counting the waiting
writes from the order lists' own flags, with the lanes' candidates and room
registered a cycle ahead, placed at +0.207 ns.

The area comes from the mends. The tag engine keeps an order list and a
linked wait queue for each lane, and the synthesized netlist has 2,038
more cells than release 1.3's, buffers and ties aside (51,523 against
49,485). Release 1.2 left about 3,500 um2 under 52% at this outline, and
the die area is locked, so utilization stays in ``signoff/pending``.

Sign-off
--------

Lines of the run's report::

    PASS  crossings    8 of 8 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            control | 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=54027 cell_area_um2=1.5033e+06 power_mw=93.645
             setup_slack_ns=0.2255 hold_slack_ns=0.023133
    SIGNOFF PASS paterna_ssp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants figure is that of the bench at commit d94e9de. The tests added
after it catch four of its five control survivors (README, section Release
1.4).

Worst slack of each mode and corner, in ns (sign-off's timing tables):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - func, slow
     - +0.225
     - +0.213
     - +1.062
     - +0.792
   * - func, fast
     - +0.686
     - +0.044
     - +2.500
     - +0.277
   * - shift, slow
     - +0.229
     - +0.189
     - +1.600
     - +0.217
   * - shift, fast
     - +0.686
     - +0.044
     - +1.771
     - +0.023

The worst setup endpoint at the slow corner is lane A's wait queue head in
the tag engine, loaded from the pipeline's third stage (+0.225 ns), then
the backend request FIFO's pointer synchronizers under their 1.0 ns data
path bound (+0.229 ns). The worst removal is the held transfer flag's reset
pin from ``hresetn`` in shift at the fast corner (+0.023 ns), where the
tester's ``hresetn`` is timed on hclk.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Release 1.3 (route_94a2ceb)
     - Aim
     - This run
   * - Setup, slow, func and shift
     - +0.272, +0.272 ns
     - +0.100 ns
     - +0.225, +0.229 ns
   * - Hold and removal, fast, both modes
     - +0.020 ns (removal, shift)
     - +0.015 ns
     - +0.023 ns (removal, shift); hold +0.044 ns
   * - Core insertion, skew, slow
     - 2.662, 0.411 ns
     - 2.85, 0.50 ns
     - 2.518, 0.416 ns
   * - Utilization
     - 52.87%
     - 52%
     - 53.20%, not met
   * - Cells, buffers and ties aside
     - 49,485
     -
     - 51,523
   * - Power, workload, typical
     - 92.4 mW
     -
     - 93.6 mW

Own checks
----------

Run on this run's reports and final layout:

* ``make margins``: the worst figures of the table above.
* ``make check-clocks``: core insertion 2.518 ns and skew 0.416 ns at the
  slow corner; the other clocks at most 1.246 ns and 0.125 ns; Gray bus
  spread at most 0.100 ns.
* ``make check-resets``: every reset pin timed but the 14 that are
  asynchronous by design in func (the synchronizers' own flops, the pulse
  catchers and the held transfer flag), worst removal +0.023 ns (shift,
  fast); static drop 0.11% (VDD) and 0.07% (VSS).
* ``make check-final``: **utilization 53.20%, over the 52%**, the one miss,
  in ``signoff/pending``.

Views
-----

``make views`` on this layout and sign-off's parasitics, then ``make
check-views`` (0 rules failed: every clock, port group and port within 1 ps,
both modes, slow and fast), ``make check-views-gds`` (0 rules failed) and
``make check-views-pins`` (all 403 pins equal release 1.0's). ``make
time-top``::

    time-top: build/flow/views/time_top/paterna_ssp_top.v has the block's 41 ports
    MISS slow ahb_in hold: flat 0.455105, top 0.444782 (-10.3 ps)
    MISS slow ahb_out setup: flat 1.794421, top 1.77927 (-15.2 ps)
    MISS slow async_in setup: flat 2.03457, top 2.150667 (+116.1 ps)
    MISS fast ahb_out setup: flat 4.947299, top 4.937165 (-10.1 ps)
    time-top: 54 comparisons, 4 missed by over 10.0 ps, 0 failures

The four differences are not analysed for this layout.

Release run
-----------

The release run route_327acef (``make signoff SIGNOFF_ARGS=--release`` from
a clean checkout of commit 327acef with an empty build folder) rebuilt the
same final DEF (sha256 ce4e046d...6454) and ended SIGNOFF PASS with 30
checks, lock and record (17 of 17) among them. Commit 327acef adds the bench
tests for the mutants that survived this run's draw, so there sign-off's
mutants check caught 30 of 30 mutants and 18 of 20 control mutants, and its
coverage was 99.26% of lines and 97.79% of branches. Its own checks gave the
same figures as above, and also:

* ``make check-lock-pulse``: the worst pin needs 1.369 ns of lock low at the
  0.75 ns slew that repair allows, within 2 ns / 1.25 = 1.60 ns, and 0.443 ns
  at this layout's own slews (phy_b_lock, slow).
* ``make check-idle-paths``: 150 endpoints kept through idle, each with a
  timed path from ``be_idle``, worst setup +1.433 ns and hold +0.336 ns in
  func.
* ``make equivalence-final``: the synthesized netlist against the RTL and
  the final netlist against the synthesized one, both EQUIVALENT.
* ``make scan-shift``: 1,064 pattern bits through each of the 12 chains;
  ``make reset-x``: no checked output unknown.
* ``make bench-assertions``: all 12 runs pass.

The whole release run took 153 minutes.
