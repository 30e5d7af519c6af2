# paterna-ssp

paterna-ssp is the SSP target proxy of a SAS drive-emulator chip, built in
IHP SG13G2 at a 150 MHz core clock. It terminates two 6 Gb/s SAS lanes (ports
A and B) at the link and transport layers, answers each WRITE with a locally
generated XFER_RDY, holds the write data in a 16 KB buffer of eight SRAM banks,
and passes commands and data in offset order to a 100 MHz emulation backend
over two 64-bit streams. Backend RESPONSE records go back to the initiator on
the command's lane. Registers are on AHB-Lite. The block is signed off flat as
one level, `paterna_ssp`, in modes `func` and `shift`.

![Routed layout](runs/route_b766c5f.png)

Release 1.1, a functional ECO on this layout, is signed off (section
Release 1.1): its run eco_b31bad5 ends SIGNOFF PASS, so does `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 3d98bb3,
with `signoff/pending` empty, and the project's own checks pass on it, utilization (51.99%) and the equivalence
of its final netlist with the RTL among them. The layout, the targets
table and the hand-off views below are those of release 1.0.

This is release 1.0 of the block. All figures below come from the release
run, route_b766c5f: `make signoff SIGNOFF_ARGS=--release` and `make views`
from a clean checkout of commit b766c5f. The whole sign-off under the
release bars ends **SIGNOFF PASS** with nothing open, and so do the project's
own checks of the final layout and the hand-off views, apart from the five
listed differences of the top timed on the models. The RTL is frozen at
commit e494d22, and the routed DEF of the release run is the same file as
that of run route_a97e068. The commits after b766c5f change documents,
checks and one flow step that adds nothing on this placement: a rebuild
with that step gave the same routed DEF.

## Targets and results

| Target | Limit | Result | Check |
| --- | --- | --- | --- |
| Backend write data, sustained workload | at least 95% of tgt cycles | 99% | bench `workload` |
| XFER_RDY turnaround, pages free, lane idle | at most 24 core cycles | 21 | bench `turnaround` |
| Bench runs passing, Verilator | all 12 | 12 | sign-off bench |
| Gate-level bench, synthesized and final netlists | all runs, four starts | 24 of 24 | sign-off gatesim |
| Coverage, lines and branches | 90% each | 99.0%, 97.2% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | 96.7% (29 of 30), 95% (19 of 20) | sign-off mutants |
| Cells, synthesized, buffers and ties aside | about 46,000 planned (the requirement's estimate was about 32,000), at most 64,000 | 47,233 | sign-off size |
| Die area at the frozen outline | at most 4,510,400 um2 | 4,510,308 um2 (2,593.92 x 1,738.80 um) | sign-off goals |
| Setup slack, every mode and corner | 0 or more | +0.137 ns (func, slow) | sign-off slack, `make margins` |
| Hold, recovery, removal slack | 0 or more | +0.015 ns (shift, fast) | sign-off slack, `make check-resets` |
| Core clock insertion, skew | 3.0 ns, 0.6 ns | 2.823 ns, 0.471 ns (slow) | `make check-clocks` |
| Other clocks insertion, skew | 2.7 ns, 0.6 ns | at most 1.222 ns, 0.111 ns (slow) | `make check-clocks` |
| Gray bus bit-to-bit spread | 1.5 ns | 0.056 ns (slow) | `make check-clocks` |
| Static IR drop per rail | 3% | 0.11% (VDD), 0.08% (VSS) | sign-off ir, `make check-resets` |
| Router violations, antennas | none | 0, 0 | sign-off routing, antenna |
| DRC (main and extra rules), LVS | clean | clean | sign-off drc, lvs |
| Utilization, cells and macros over the core | 52% | 51.7% | `make check-final` |
| Core outline, 3:2 | frozen at RTL freeze | 2,573.76 x 1,716.12 um | the Specification, section Outline |
| Equivalence, final netlist | proved | proved equal to the synthesized netlist; to the RTL by proof except 7 of 45,374 compare points, which rest on 20,000 random cycles (scan enable held at 0) | sign-off equiv, rtl |
| Equivalence, final netlist to RTL | proved | proved (scan enable held at 0) | `make equivalence-final` |
| Scan shift through all twelve chains | every bit | 1,064 of 1,064 on each chain | `make scan-shift` |
| Hand-off SDC against the project's constraints | within 1 ps | every clock, port group and port, both modes, slow and fast | `make check-views` |
| Top on the Liberty models against the flat block | within 10 ps | 49 of 54 port group figures; five differences explained in the integration notes | `make time-top` |
| Power, bench workload, typical corner | | 88.3 mW | sign-off power |

## Using it

The test command, which CI runs, is

    make test

It runs the unit benches, sign-off's function checks (lock, design, bench,
coverage and mutants), the same for release 1.1 on the patched sources with
their unit benches, the release 1.1 tests on the release 1.0 RTL (each must
fail), the flow through placement with its checks, equivalence and
sign-off's early checks, and the scan shift and reset checks on the placed
netlist, and ends with a count of passed and failed steps.

`make signoff` builds release 1.1: release 1.0 from the checkout to its
final GDS, checked against its committed checksums, then the ECO patch on
that layout (section Release 1.1), the whole sign-off with
`signoff/paterna_ssp_eco.toml` and the project's own checks of the final
layout (`check-clocks`, `check-final`, `check-resets`, `margins`,
`equivalence-final`); `SIGNOFF_ARGS=--release` applies the release bars.
With the layout built it takes 40 to 70 minutes. `make eco-views` then
writes release 1.1's hand-off views into `build/eco/flow/views` and reads
them back (`check-views`, `check-views-gds`, `check-views-pins`,
`time-top`). `make signoff-1.0` runs release 1.0's
sign-off on its own final layout. Release 1.0 itself is built and signed off
by `make signoff SIGNOFF_ARGS=--release` in a checkout of commit 2c63bf0,
whose flow gives the same final DEF as this checkout's. A clean build and
run of release 1.0 take about an hour. `make views` then writes the hand-off
views into `build/flow/views`, `make check-views` and `make check-views-gds`
read them back, and `make time-top` times a top built on the models. `make
model` runs the protocol models (outside CI, with the `rumur` package). `make
help` lists the other targets, which [doc/flow.rst](doc/flow.rst) describes.

The project needs the installed `signoff` command, which is its sign-off,
Verilator, OpenROAD and KLayout, and the team's synthesis, layout, simulation
and equivalence tools, which [tools/README.rst](tools/README.rst) names with
their versions and the step each one runs. Everything is built under `build/`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  floorplan, clocking, the derived sizes and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, frames, records and registers
- [doc/microarchitecture.rst](doc/microarchitecture.rst): unit boundaries
- [doc/design_review.rst](doc/design_review.rst): review findings and their
  tests
- [doc/integration.rst](doc/integration.rst): the chip team's guide to the
  hand-off views, clocks, resets, test and power
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/flow.rst](doc/flow.rst): the implementation flow
- [runs/runs.rst](runs/runs.rst): the table of runs and their records

## Release 1.0

Signed off, on run route_b766c5f:

- the whole sign-off under the release bars, SIGNOFF PASS, with
  `signoff/pending` empty;
- the project's own checks of the final layout: clock insertion, skew and
  Gray bus spread, the floorplan, grid and TopMetal2 rules, recovery and
  removal on every reset pin, equivalence of the final netlist with the RTL,
  scan shift through all twelve chains and reset from X;
- the hand-off views: GDS, LEF, netlist, an SDC of each mode for each
  corner, Liberty and SPEF for each corner and the PHY-side pin order, read
  back by `make check-views` and `make check-views-gds`.

Not checked at block level:

- The SRAMs are black boxes to DRC and LVS. Metal density is the chip's, and
  sign-off's DRC does not check it.
- The static drop is the block's own, fed from every TopMetal1 strap, so the
  chip's grid adds to it.
- Timing with the real PHY and backend. `make time-top` on the models differs
  from the flat block by more than 10 ps in five figures, on the asynchronous
  inputs, the backend inputs and the backend outputs; the integration notes
  give each cause.
- The single-pair trial global route that the plan asks for to set the
  channel width was not run; the channels stay at 90 um, and the whole
  layout routes with no violation.
- Sign-off's comparison of the final netlist with the RTL is a proof except
  for 7 of 45,374 compare points (a CRC bit and the tag engine's tags in use
  count), which rest on 20,000 random cycles.

Known weaknesses:

- Two mutants survive within the bars: a bank arbiter order bit on one bank,
  and a valid flag's reset that no legal reset can reach. The specification's
  open points give the reasons.
- Connection close depends on the initiator: a frame that the target must
  send after its own DONE waits for the initiator's DONE, with no timeout.
  Release 1.1's RTL bounds it.
- The data buffer's unit bench fails its page read rate test on 3 of seeds
  100 to 400: the data reader falls into step with both lanes writing every
  other cycle and takes 1,509 words in 3,000 cycles, against the 2,000 that
  the backend's rate needs. The bench runs that seed as a known miss
  (tests/unit/buffer/README.rst), and its other runs use a fixed seed.
  Release 1.1's RTL fixes it.
- The margins are thin: setup +0.137 ns on the tag engine's modify path at
  the slow corner, removal +0.015 ns from `hresetn` into its synchronizer in
  shift at the fast corner, and core insertion 0.18 ns under its limit. The
  run record lists the five worst endpoints of each mode and corner.

## Release 1.1

Release 1.1 fixes the two functional weaknesses of release 1.0 as an ECO on
its layout. `rtl/` stays at release 1.0, and the change is the patch
`eco/rtl.patch`, with its tests in `eco/tests.patch`; `make eco-src` applies
both to a copy in `build/eco/src`.

- Connection close is bounded. After the target's DONE each wait ends within
  max(ACK_TIMEOUT, 64) core cycles, with CLOSE and then BREAK (a new
  primitive, code 0x34), and a frame that waits goes out in a new
  connection (Interface document, section Closing with a bound).
- Each bank arbiter favours the data reader through its rotation pointer
  alone, where every other requester keeps its five-cycle bound, so the
  reader reads 2 words in 3 cycles in every phase of the lanes' writes
  (Unit interfaces document, section Data buffer ports). The grant stays
  release 1.0's rotation.

Function, from the sign-off run eco_b31bad5 (`signoff/paterna_ssp_eco.toml`
on the patched sources):

| Check | Result |
| --- | --- |
| Bench runs passing, Verilator | 12 of 12, the close tests in `link_rules_close` |
| Bench runs with the RTL's assertions on | 12 of 12 (`make eco-bench-assertions` on commit 06690f4, whose patch the run carries) |
| Backend write data, turnaround | 99%, 21 core cycles |
| Coverage, lines and branches | 98.97%, 96.83% |
| Mutants caught, all and control | 96.7% (29 of 30), 95% (19 of 20) |
| Link unit bench, data buffer unit bench with seeds 100 to 400 | all pass, the data reader 3,000 words in 3,000 cycles |
| New tests on the release 1.0 RTL | all 40 fail (`make eco-tests-1v0`) |
| Message model with the timed close and BREAK | passes; the naive rules of findings E-R1, E-R4 and E-R5 fail (`make model`) |

Layout: **signed off.** `make signoff` rebuilds release 1.0, checks its
final DEF and GDS against `eco/release_1_0.sha256`, patches the changed
cones into that database (doc/flow.rst, section Release 1.1 ECO) and runs
release 1.1's sign-off and the project's own checks. Its run eco_b31bad5
(runs/eco_b31bad5.rst, picture runs/eco_b31bad5.png, `make signoff
SIGNOFF_ARGS=--record` on commit b31bad5) ends SIGNOFF PASS with every own
check passing, and recorded release 1.1's figures in `runs/signoff.csv`.
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
3d98bb3 in an empty build folder then rebuilt release 1.0 (start checksums
pass), patched it into the same final DEF, byte for byte, and ended SIGNOFF
PASS under the release bars, 32 checks passing with lock and record among
them, and every own check passing, 35 minutes after it started. The
commits after 3d98bb3 change documents only.

| Item | Result, run eco_b31bad5 |
| --- | --- |
| Setup, func slow | +0.009 ns (bank 6's data reader request flop to lane A's write queue, start gates only); run eco_c518f74 had +0.007 ns on the same path |
| Setup elsewhere, hold | func typ +0.550, fast +0.714, shift +0.277 to +0.714; hold +0.014 ns (shift, fast, hresetn removal, as in release 1.0) |
| Equivalence with the resynthesized RTL, rtl (the RTL, pointer flops and twins taken as retimed), gate-level runs | pass |
| Own equivalence of the final netlist with the RTL | proved (`make equivalence-final`, the 32 pointer twins merged into their originals once their D, clock, reset and scan enable agree) |
| Frozen (ports, pins, order, outline, placement, clock tree) | pass: 0 start cells moved or resized; 51 added flops, 16 leaf and 16 branch clock buffers, 2,869 removed gates and 1,216 shared SRAM test-input ties listed |
| Routing, antennas, electrical, IR, DRC, LVS | pass |
| Utilization | 51.99% (`make check-final`; run eco_c518f74: 52.49%; release 1.0: 51.7%) |
| Patch | 831 changed endpoints, 3,233 gates copied, 2,437 new loads on database nets and 576 taps, 4,701 cells added and 4,087 removed, 13,553 nets with new wires |
| Core clock, slow corner | insertion 2.877 ns, skew 0.555 ns (limits 3.0, 0.6; release 1.0: 2.823, 0.471) |
| Scan chains, reset from X | 12 chains shift 1,064 bits each, the longest core chain 1,620 flops; no control output unknown after reset (`make scan-shift reset-x` on the final netlist) |
| Views | `make eco-views`: check-views, check-views-gds and check-views-pins (403 pins equal to release 1.0's) pass; time-top differs from the flat block in release 1.0's five figures (integration notes, section Release 1.1) |

Known weaknesses of release 1.1:

- The ECO copies whole cones of the changed endpoints. Most of the 831 lie
  behind the transmitter's free slot and `tx_ready`, so each lane's transmit
  path is copied in the lane region, where it meets timing.
- The bank arbiters' pointer logic cannot be placed next to the pointers,
  whose channel rows are full, so it is rebuilt from twins of the pointer
  flops, each arbiter's in one window of free rows 190 to 510 um from its
  pointers. It reads the data reader's request flops, which stand in
  another full channel, through taps that take the signal further down the
  release's own buffers and inverters.
- The margins are thin. Setup is +0.009 ns at the slow corner, on paths
  between the data reader's and the lane writers' request queues that run
  through start gates alone: the patch rerouted their nets, and they moved
  by about 0.1 ns with each change of the patch's placement in the trials of
  run eco_b31bad5's record (release 1.0 had 0.29 ns there). The core
  clock's skew has 45 ps left to its limit, and the layout is about
  300 um2 under the 52% utilization, so a further ECO at this outline has
  no area left.
- Sign-off's rtl check takes the twins as retimed, so what they feed rests
  on its random runs there. The project's own equivalence check proves the
  whole netlist after merging each twin into its original, which rests on
  the merge's own check that both share D, clock, reset and scan enable.
- Two mutants survive the system bench: `meet && reader_refused` stuck at 1
  in bank 5's arbiter, which moves that bank's pointer by plain rotation
  and leaves the other seven banks to carry the reader's rate (not run on
  the data buffer's unit bench), and release 1.0's response read valid
  flag.
- Sign-off's mutants check at commit 8755551 (lock, design, bench, coverage
  and mutants only) caught 100% (30 of 30) of all mutants and 90% (18 of 20)
  of the control mutants. Two control mutants survive the system bench.
  One never resets the data buffer's response read valid flag. The other
  loads lane B's `issued_index`, `issued_gen` and `issued_tag` in every
  cycle but the one in which the check is taken, so that a COMMIT carries
  the fields of the latest DATA header. The system bench cannot make a
  check wait long enough through the ports for the next header to arrive
  first, and the frame assembly unit test `interleaved_commands` catches it
  (tests/unit/assembly).
- The close rests on three rules of the initiator, and a BREAK drops the
  target's unsent ACK and NAK (specification, section Open points).
- Sign-off builds the bench without the RTL's assertions. Built with them
  (`scripts/bench_assertions.sh`, which `make eco-bench-assertions` runs on
  the patched copy outside CI), the patch of commit 28a35f5 failed
  link_errors on frame assembly's `one_check`: a bad DATA frame that ended
  the cycle after its header, with the tag engine's port busy, held back its
  own check for good and hung lane B's DATA path. Release 1.0's frame
  assembly has the same hold, though no run of 1.0 was seen to hit it. The
  patch fixes it (commit db814ff), and all twelve runs pass with assertions
  on the present patch (commit 06690f4, 23 minutes). Only that one run
  reaches the case, no directed test does, and two more hazards of the same
  logic, found by reading it, are open (specification, section Open
  points).
