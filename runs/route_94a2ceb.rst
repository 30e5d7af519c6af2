Run route_94a2ceb
=================

Release 1.3 laid out again from synthesis, on commit 94a2ceb: release 1.2's
RTL with the nine mends of the README's section Release 1.3, at release
1.0's outline, die, pins, macro placement and power grid, with the flow's
settings unchanged. ``signoff run signoff/paterna_ssp.toml --record`` on the
layout that ``make gds`` built recorded its figures in ``runs/signoff.csv``.
It ended **SIGNOFF PASS**, 29 checks passing (frozen, rebuilt, levels and
faults have nothing to judge here, and record is what the run wrote). The
project's own checks of the final layout ran on its reports and passed,
apart from utilization (section Own checks).

.. image:: route_94a2ceb.png
   :alt: routed layout of run route_94a2ceb

How the layout got here
-----------------------

Five layouts were built from synthesis on the way, all with the flow's
settings of release 1.2 except the third. Sign-off's figures of each:

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 10 20

   * - Layout
     - RTL
     - Setup, func slow
     - Utilization
     - What it decided
   * - first trial, and the stopped record run on 8c619e3
     - the mends, the register file holding the first cycle from its
       synchronizer's first stage
     - +0.207 ns
     - 53.20%
     - sign-off's crossings check: the first stage of hresetn's
       synchronizer must feed its second stage alone, and it fed
       ``ahb_hreadyout`` and the held address flops
   * - second trial
     - also a new write passing the other lane's queued writes
     - -0.532 ns
     - 53.16%
     - the rule's room product and queue reduction reach the tag RAM write
       data (``wait_count[3]`` to ``u_ram_high.mem_din[9]``, 53 endpoints);
       the rule was taken out
   * - third trial
     - as the second, hold repair margin 0.05 ns and routed setup margin
       0.3 ns
     - not read
     - 52.98%
     - 0.18% of area for 0.03 and 0.1 ns of margin; the settings stay
   * - stopped record run on da85950
     - the register file reading hresetn as a bus input timed on hclk
     - +0.189 ns
     - 52.91%
     - the crossings check reads hresetn's term in the held flops' load
       enable as a second synchronizer of the bus reset
   * - this run
     - the held flops load at every HREADY edge until the machine takes
       over, hresetn asynchronous as in release 1.2
     - +0.272 ns
     - 52.87%
     - signed off apart from utilization

The area comes from the mends themselves. The synthesized netlist has 447
more flops than release 1.2's (14,592 against 14,145) and about 42,700 um2
more cell area: frame build keeps the generation and epoch of each sent and
queued frame (98 flops a lane), frame assembly's report hold has five places
(76 flops a lane), and the tag engine, the register file and the rx fronts
add the rest. Release 1.2 left about 3,500 um2 under 52% at this outline,
and the die area is locked, so utilization stays in ``signoff/pending``.

Sign-off
--------

Lines of the run's report::

    PASS  crossings    7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            control | 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    figures: synth_cells=52192 cell_area_um2=1.4887e+06 power_mw=92.362
             setup_slack_ns=0.27152 hold_slack_ns=0.019758
    SIGNOFF PASS paterna_ssp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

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
     - +0.272
     - +0.171
     - +0.459
     - +0.866
   * - func, fast
     - +0.713
     - +0.058
     - +2.495
     - +0.308
   * - shift, slow
     - +0.272
     - +0.171
     - +1.696
     - +0.213
   * - shift, fast
     - +0.713
     - +0.054
     - +1.821
     - +0.020

The worst setup endpoints at the slow corner are the hclk handshake
synchronizers' first stages under their 1.0 ns data path bound (0.272 ns),
then the tag engine's modify stage into the tag RAMs (0.282 ns). The new
grant room and epoch checks sit on that stage; in the second trial, with
the other lane's queued writes counted, it missed by 0.532 ns.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Release 1.2 (route_1a794c7)
     - Aim
     - This run
   * - Setup, slow, func and shift
     - +0.214, +0.271 ns
     - +0.100 ns
     - +0.272, +0.272 ns
   * - Hold and removal, fast, both modes
     - +0.048 ns
     - +0.015 ns
     - +0.020 ns (removal, shift)
   * - Core insertion, skew, slow
     - 2.437, 0.393 ns
     - 2.85, 0.50 ns
     - 2.662, 0.411 ns
   * - Utilization
     - 51.92%
     - 52%
     - 52.87%, not met
   * - Cells, buffers and ties aside
     - 47,682
     -
     - 49,485
   * - Power, workload, typical
     - 90.0 mW
     -
     - 92.4 mW

Own checks
----------

Run on this run's reports and final layout (the release run repeats them):

* ``make check-clocks``: core insertion 2.662 ns and skew 0.411 ns at the
  slow corner; the other clocks at most 1.428 ns and 0.102 ns; Gray bus
  spread at most 0.037 ns.
* ``make check-resets``: every reset pin timed, worst removal +0.020 ns
  (shift, fast); static drop 0.14% on each rail.
* ``make check-lock-pulse``: the worst pin needs 1.353 ns of lock low at the
  0.75 ns slew that repair allows (1.238 ns of the kit's low pulse width and
  0.115 ns of pulse shrink on its path), within 2 ns / 1.25 = 1.60 ns; on
  this layout's own slews the worst need is 0.520 ns (phy_b_lock, slow).
  Against release 1.2's 0.5 ns the check fails, as it must.
* ``make check-idle-paths``: 15 registers in the idle reset and 150
  endpoints kept through idle that take one of them; each has a timed path
  from ``be_idle``, worst setup +1.608 ns and hold +0.325 ns in func. On
  release 1.2's layout none of the 150 had one, and the check failed there.
* ``make check-final``: **utilization 52.87%, over the 52%**, the one miss,
  in ``signoff/pending``.

The release run route_e2328f0 (``make signoff SIGNOFF_ARGS=--release`` from
a clean checkout of commit e2328f0 with an empty build folder) rebuilt the
same final DEF (sha256 9de80e64...16e3), ended SIGNOFF PASS with 30 checks,
lock and record (17 of 17) among them, and repeated the own checks with the
same figures. There ``make scan-shift`` shifted 1,064 bits through each of
the 12 chains, ``make reset-x`` found no checked output unknown, and ``make
bench-assertions`` passed all 12 runs. Its ``make equivalence-final`` was
stopped after the direct proof of the final netlist against the RTL had
searched for 12 minutes without an answer (the CI check of the placed
netlist ended INCONCLUSIVE the same way, after 749 s, also with the resets
named, in mode settled and with 2,400 s). The check now runs in two steps,
the synthesized netlist against the RTL and the final netlist against the
synthesized one; on the release run's build both end EQUIVALENT, in 10 s
each. The whole release run took 119 minutes.

Views
-----

``make views`` on this layout and sign-off's parasitics, then ``make
check-views`` (0 rules failed: every clock, port group and port within 1 ps,
both modes, slow and fast), ``make check-views-gds`` (0 rules failed) and
``make check-views-pins`` (all 403 pins, 556 shapes, equal release 1.0's).
``make time-top``::

    MISS slow ahb_in setup: flat 3.206022, top 3.223368 (+17.3 ps)
    MISS slow ahb_in hold: flat 0.623924, top 0.60559 (-18.3 ps)
    MISS slow ahb_out setup: flat 1.278221, top 1.254996 (-23.2 ps)
    MISS slow ahb_out hold: flat 0.910961, top 0.92851 (+17.5 ps)
    MISS slow async_in setup: flat 1.559883, top 1.928526 (+368.6 ps)
    MISS typ async_in setup: flat 2.115247, top 2.29222 (+177.0 ps)
    MISS fast async_in setup: flat 2.42818, top 2.497441 (+69.3 ps)
    time-top: 54 comparisons, 7 missed by over 10.0 ps, 0 failures

The seven differences are not analysed for this layout.
