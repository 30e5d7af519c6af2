# paterna-ssp

paterna-ssp is the SSP target proxy of a SAS drive-emulator chip, built in
IHP SG13G2 at a 150 MHz core clock. It terminates two 6 Gb/s SAS lanes (ports
A and B) at the link and transport layers, answers each WRITE with a locally
generated XFER_RDY, holds the write data in a 16 KB buffer of eight SRAM banks,
and passes commands and data in offset order to a 100 MHz emulation backend
over two 64-bit streams. Backend RESPONSE records go back to the initiator on
the command's lane. Registers are on AHB-Lite. The block is signed off flat as
one level, `paterna_ssp`, in modes `func` and `shift`.

![Routed layout of release 1.2](runs/route_1a794c7.png)

This is release 1.2 of the block. Its release run, route_71d442f, is `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 71d442f in
an empty build folder: it ends **SIGNOFF PASS** under the release bars, 30
checks passing with lock and record (17 of 17) among them and
`signoff/pending` empty, and every own check of the final layout passes
(section Release 1.2). Its final DEF (sha256 47b2e3ad...b333) is the one
that `eco/release_1_2.sha256` holds, as was that of the first release run,
route_e44f35b on commit e44f35b. The figures below are sign-off's and the
own checks' of that layout, which is the same file, byte for byte, as that
of run route_1a794c7, whose `make signoff SIGNOFF_ARGS=--record` recorded
them in `runs/signoff.csv` (run record
[runs/route_1a794c7.rst](runs/route_1a794c7.rst)). The RTL is frozen at
commit 9632261. The commits after 71d442f change documents only.

## Targets and results

| Target | Limit | Result | Check |
| --- | --- | --- | --- |
| Backend write data, sustained workload | at least 95% of tgt cycles | 99% | bench `workload` |
| XFER_RDY turnaround, pages free, lane idle | at most 24 core cycles | 21 | bench `turnaround` |
| Bench runs passing, Verilator | all 12 | 12 | sign-off bench |
| Bench runs with the RTL's assertions on | all 12 | 12 of 12 | `make bench-assertions` |
| Gate-level bench, synthesized and final netlists | all runs, four starts | 24 of 24 | sign-off gatesim |
| Coverage, lines and branches | 90% each | 98.8%, 96.9% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | 100% (30 of 30), 90% (18 of 20) | sign-off mutants |
| Cells, synthesized, buffers and ties aside | about 46,000 planned (the requirement's estimate was about 32,000), at most 64,000 | 47,682 | sign-off size |
| Die area at the frozen outline | at most 4,510,400 um2 | 4,510,308 um2 (2,593.92 x 1,738.80 um) | sign-off goals |
| Setup slack, every mode and corner | 0 or more (aim +0.100 ns at the slow corner) | +0.214 ns (func, slow), +0.271 ns (shift, slow) | sign-off slack, `make margins` |
| Hold, recovery, removal slack | 0 or more (aim +0.015 ns at the fast corner) | +0.048 ns (func and shift, fast) | sign-off slack, `make check-resets` |
| Core clock insertion, skew | 3.0 ns, 0.6 ns (aims 2.85 ns, 0.50 ns) | 2.437 ns, 0.393 ns (slow) | `make check-clocks` |
| Other clocks insertion, skew | 2.7 ns, 0.6 ns | at most 1.254 ns, 0.085 ns (slow) | `make check-clocks` |
| Gray bus bit-to-bit spread | 1.5 ns | 0.074 ns (slow) | `make check-clocks` |
| Static IR drop per rail | 3% | 0.105% (VDD), 0.120% (VSS) | sign-off ir |
| Router violations, antennas | none | 0, 0 | sign-off routing, antenna |
| DRC (main and extra rules), LVS | clean | clean | sign-off drc, lvs |
| Utilization, cells and macros over the core | 52% | 51.92% | `make check-final` |
| Core outline, 3:2 | frozen at RTL freeze | 2,573.76 x 1,716.12 um, as release 1.0 | the Specification, section Outline |
| Pins of the abstract | release 1.0's | all 403 equal release 1.0's in name, direction, use, layer and shape | `make check-views-pins` |
| Equivalence, final netlist | proved | proved equal to the synthesized netlist; to the RTL by proof except 6 of 14,147 registers, which rest on 64 random runs of 20,000 cycles (scan enable held at 0) | sign-off equiv, rtl |
| Equivalence, final netlist to RTL | proved | proved EQUIVALENT (scan enable held at 0) | `make equivalence-final` |
| Scan shift through all twelve chains | every bit | 1,064 of 1,064 on each chain | `make scan-shift` |
| Reset from X | no unknown output | no checked output unknown | `make reset-x` |
| Hand-off SDC against the project's constraints | within 1 ps | every clock, port group and port, both modes, slow and fast | `make check-views` |
| Top on the Liberty models against the flat block | within 10 ps | 47 of 54 port group figures; seven differences, five as in release 1.0, in the integration notes | `make time-top` |
| Power, bench workload, typical corner | | 90.0 mW | sign-off power |

## Releases

| Release | Commit | Run | What changed |
| --- | --- | --- | --- |
| 1.0 | 2c63bf0 | route_b766c5f | the first signed-off layout |
| 1.1 | 5da6aaa | eco_b31bad5 | functional ECO on 1.0's layout: bounded connection close with BREAK, the data reader's rate in every phase of the lanes' writes |
| 1.2 | 71d442f | route_71d442f (record run route_1a794c7, first release run route_e44f35b) | each DATA frame decided on its own check, tests for the two surviving mutants, the whole block laid out again from synthesis at 1.0's outline, pins and macro placement |

Each release is built and signed off by `make signoff SIGNOFF_ARGS=--release`
in a checkout of its commit; release 1.1's commit builds release 1.0 first
and patches its final layout. The figures of releases 1.0 and 1.1 stay in
[runs/releases.md](runs/releases.md) and their run records.

## Using it

The test command, which CI runs, is

    make test

It runs the unit benches (link, transport, frame assembly, backend, data
buffer), sign-off's function checks (lock, design, bench, coverage and
mutants), the proofs of `make formal`, the data buffer bench on the eight
bank arbiter mutants (`make buffer-mutants`), the tests that must fail on
the RTL of earlier releases (`make tests-on-releases`), the flow through
placement with its checks, equivalence and sign-off's early checks, and the
scan shift and reset checks on the placed netlist, and ends with a count of
passed and failed steps. On this machine it took 26 minutes beside a
sign-off run (`env -i PATH=$PATH HOME= bash .ci/run` on a clean clone of
commit c668d79, 11 steps passed) and 22 minutes alone (commit 6cfbb7a). It
writes about 4 GB into `build/`, and `.ci/run` stops at once when the disk
has less than 6 GB free.

`make signoff` builds the layout from synthesis to its final GDS, runs the
whole sign-off with `signoff/paterna_ssp.toml` and then the project's own
checks of the final layout: `check-clocks`, `check-final`, `check-resets`,
`margins`, `equivalence-final`, `scan-shift`, `reset-x` and
`bench-assertions` (the system bench with the RTL's assertions on).
`SIGNOFF_ARGS=--release` applies the release bars. From an empty build
folder the release run took 70 minutes: 4 for synthesis and layout, 20
for sign-off, and the rest for the own checks, of which the bench with the
RTL's assertions takes most of its time to build (here beside another
run's build of that bench; the first release run took 62 minutes). `make views`
then writes the hand-off views into `build/flow/views`, `make check-views`,
`make check-views-gds` and `make check-views-pins` read them back, and
`make time-top` times a top built on the models. The ECO stages stay for
the next functional change on release 1.2's final layout (`make eco-layout`,
`make signoff-eco`; doc/flow.rst, section ECO on the final layout). `make
model` runs the protocol models (outside CI, with the `rumur` package).
`make help` lists the other targets, which [doc/flow.rst](doc/flow.rst)
describes.

The project needs the installed `signoff` command, which is its sign-off,
Verilator, SymbiYosys with Yosys and Yices, OpenROAD and KLayout, and the
team's synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and the step
each one runs. Everything is built under `build/`.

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

## Release 1.2

Release 1.2 fixes frame assembly's DATA check, gives the two mutants that
survived release 1.1's bench tests of their own, and lays the whole block
out again from synthesis with release 1.1's function in the RTL, keeping
the outline, die, pins, pin order, macro placement and power grid. `rtl/`
is release 1.0's RTL with release 1.1's patch applied (commit 483e5c4) and
the frame check (commits a2fedc9 and 9632261); the ECO stages of release
1.1 stay for the next change, with release 1.2's final layout as their
start.

- Each DATA frame is decided on its own check result (Specification,
  section Frame check). One check is open per lane, the next header's check
  and, if that frame ends first, its length and CRC flag wait, and the
  payload goes on into the word queue, so the receive stream never stalls.
  A committing frame resolves when the tag engine takes its commit, so the
  next check reads the context that the commit wrote. Four more faults of
  the same logic in release 1.1, found by the proof, are fixed with it, and
  a complete-page report merges with a held report of its command.
- Tests first: the frame assembly unit bench (new, with a scripted tag
  engine port) has the tests late_result_wrong_offset, end_meets_resolve,
  short_frame_burst, bad_frame_port_busy, interleaved_commands and
  interleaved_short_frames, and the system bench's frame_check run (inside
  link_errors) sends bad empty DATA frames with the port busy and
  interleaved short frames of two writes. Each failed on the RTL named in
  `tests/fail_on_release.txt` before the RTL changed, and `make
  tests-on-releases` keeps them failing there.
- A bounded proof of frame assembly (`make formal`): every resolve uses the
  ending frame's own result, no resolve is lost, no check falls between a
  committing decision and its commit's acceptance, each check carries its
  own header's offset. It passes to 28 cycles, and its controls fail on
  release 1.1's logic and on a copy that lets a check overtake a commit.
- The surviving mutants: the RESPONSE pacing check in the turnaround run
  catches the bank arbiter mutant, the data buffer bench checks every
  arbiter against the pointer rule (`make buffer-mutants`: the mutant of
  each of the eight banks fails at its own bank), and the response read
  valid flag's lost reset is proved to change no output under the
  Interface's reset rules (`tests/formal/response_valid`).

The new checks, as `make test` runs them:

| Check | Result |
| --- | --- |
| Frame assembly unit bench | 8 of 8 tests, and its bench fault is caught |
| Link, transport, backend and data buffer unit benches | all pass; the data buffer bench checks every arbiter against the pointer rule |
| Tests on the RTL of earlier releases (`make tests-on-releases`) | all 48 listed tests fail on the RTL of their release (1.0 or 1.1) |
| Proofs (`make formal`) | frame assembly: 11 tasks end as they must, frame_check passing to 28 cycles, and frame_room is a known miss that is not counted; response read valid flag: 6 of 6 |
| Data buffer bench on the bank arbiter mutants (`make buffer-mutants`) | the RTL passes, and the mutant of each of the eight banks fails at its own bank |

The layout against the release condition (every locked limit, 52%
utilization and margins better than release 1.1's) and the aims:

| Item | Release 1.1 | Aim | Release 1.2 |
| --- | --- | --- | --- |
| Setup, slow corner, func and shift | +0.009 ns | at least +0.100 ns | +0.214 ns, +0.271 ns |
| Hold and removal, fast corner, func and shift | +0.014 ns | at least +0.015 ns | +0.048 ns, +0.048 ns |
| Core insertion, slow | 2.877 ns | at most 2.85 ns | 2.437 ns |
| Core skew, slow | 0.555 ns | at most 0.50 ns | 0.393 ns |
| Utilization | 51.99% | at most 52% | 51.92% |

The layout got there in four steps, each read from the worst paths and
the area of a trial layout (run record, section How the layout got here):
the routed repair aims 0.4 ns past setup, since sign-off's extraction read
a first layout 0.2 ns slower than the repair's own; neighbouring SRAM test
inputs share one tie cell; repairs give slack beyond their margin back for
area; and hold repair keeps 0.08 ns instead of 0.1, since hold cells
(mostly at the SRAM inputs, whose Liberty asks 0.41 ns of hold) took the
last 0.1% of the core. The bank pair channels hold 0.55 to 0.62 of cell
density at placement (`make check-channels`), and the estimated routing
demand peaks at their SRAM pin rows (runs/route_1a794c7_placed_congestion.png).

Not checked at block level:

- The SRAMs are black boxes to DRC and LVS. Metal density is the chip's,
  and sign-off's DRC does not check it.
- The static drop is the block's own, fed from every TopMetal1 strap, so
  the chip's grid adds to it.
- Timing with the real PHY and backend. `make time-top` on the models
  differs from the flat block by more than 10 ps in seven figures: release
  1.0's five, on the asynchronous inputs, the backend inputs and the backend
  outputs, and two more, the asynchronous inputs at the fast corner and
  `ahb_in` hold at the slow corner. The latter is pessimistic on the
  models: `make hold-probe` finds the timer that writes them 7.9 ps more
  pessimistic on its worst path than the stand-alone timer that times the
  flat block, from a faster slew ahead of the last inverter (integration
  notes, section Release 1.2).
- The proof of frame assembly is bounded (28 cycles, 35 in a longer run
  outside `make formal`) and covers one lane with a modelled lane A. Its
  task frame_room, the word queue under the data buffer's five-cycle
  service bound alone, fails and is a known miss: the queue rests on the
  Specification's derivation and the RTL's `queue_room` assertion in `make
  bench-assertions`.

Known weaknesses:

- Two control mutants survive the system bench: the response read valid
  flag's reset (proved harmless, see above) and a mutant that loads lane B's
  open check fields in every cycle but the one its check is taken. The
  frame assembly unit test interleaved_commands catches the second; through
  the ports lane B's checks wait one cycle at most, so the system bench
  cannot reach it (Specification, section Open points).
- A third DATA header that completes while a check still waits finds no
  room and its frame is not written, so the initiator's transport retry
  resends it; the port wait bound of section Frame check excludes it, and
  the RTL asserts it (`check_room_kept`).
- The five places of frame assembly's report hold rest on the port bounds
  of the Specification, section Frame check, and on a write port that takes
  a word in every cycle in which one is ready. A write port that refuses
  words keeps each report longer, and a report that found every place
  taken would take the place of the oldest report (`hold_room`).
- The close of release 1.1 rests on three rules of the initiator, and a
  BREAK drops the target's unsent ACK and NAK (Specification, section Open
  points).
