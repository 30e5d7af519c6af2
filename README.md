# paterna-ssp

paterna-ssp is the SSP target proxy of a SAS drive-emulator chip, built in
IHP SG13G2 at a 150 MHz core clock. It terminates two 6 Gb/s SAS lanes (ports
A and B) at the link and transport layers, answers each WRITE with a locally
generated XFER_RDY, holds the write data in a 16 KB buffer of eight SRAM banks,
and passes commands and data in offset order to a 100 MHz emulation backend
over two 64-bit streams. Backend RESPONSE records go back to the initiator on
the command's lane. Registers are on AHB-Lite. The block is signed off flat as
one level, `paterna_ssp`, in modes `func` and `shift`.

![Routed layout of release 1.3](runs/route_94a2ceb.png)

This is release 1.3 of the block. Its release run, route_e2328f0, is `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of commit e2328f0 in an empty
build folder, beside the locked limits: it ends **SIGNOFF PASS** under the
release bars, 30 checks passing with lock and record (17 of 17) among them.
The project's own checks of the final layout pass, except `check-final`,
whose utilization of 52.87% misses the 52% at which the outline was frozen
(section Release 1.3, and `signoff/pending`), and `equivalence-final`,
which the run stopped while its direct proof searched; run again on the
run's build with the two-step proof of the next commits, it ends
EQUIVALENT. Its final DEF (sha256
9de80e64...16e3) is the same file as that of the record run route_94a2ceb,
whose `signoff run --record` wrote the figures in `runs/signoff.csv` (run
record [runs/route_94a2ceb.rst](runs/route_94a2ceb.rst)). The figures below
are sign-off's and the own checks' of that layout. The RTL is frozen at
commit 94a2ceb. The commits after e2328f0 change documents and the own equivalence check's recipe, and none of the RTL, constraints or layout scripts.

## Targets and results

| Target | Limit | Result | Check |
| --- | --- | --- | --- |
| Backend write data, sustained workload | at least 95% of tgt cycles | 99% | bench `workload` |
| XFER_RDY turnaround, pages free, lane idle | at most 24 core cycles | 21 | bench `turnaround` |
| Bench runs passing, Verilator | all 12 | 12 | sign-off bench |
| Bench runs with the RTL's assertions on | all 12 | 12 of 12 | `make bench-assertions` |
| Gate-level bench, synthesized and final netlists | all runs, four starts | 24 of 24 | sign-off gatesim |
| Coverage, lines and branches | 90% each | 99.1%, 97.5% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | 100% (30 of 30), 80% (16 of 20) | sign-off mutants |
| Cells, synthesized, buffers and ties aside | about 46,000 planned (the requirement's estimate was about 32,000), at most 64,000 | 49,485 | sign-off size |
| Die area at the frozen outline | at most 4,510,400 um2 | 4,510,308 um2 (2,593.92 x 1,738.80 um) | sign-off goals |
| Setup slack, every mode and corner | 0 or more (aim +0.100 ns at the slow corner) | +0.272 ns (func, slow), +0.272 ns (shift, slow) | sign-off slack, `make margins` |
| Hold, recovery, removal slack | 0 or more (aim +0.015 ns at the fast corner) | +0.020 ns (removal, shift, fast); hold +0.058 ns (func), +0.054 ns (shift), fast | sign-off slack, `make check-resets` |
| Core clock insertion, skew | 3.0 ns, 0.6 ns (aims 2.85 ns, 0.50 ns) | 2.662 ns, 0.411 ns (slow) | `make check-clocks` |
| Other clocks insertion, skew | 2.7 ns, 0.6 ns | at most 1.428 ns, 0.102 ns (slow) | `make check-clocks` |
| Gray bus bit-to-bit spread | 1.5 ns | 0.037 ns (slow) | `make check-clocks` |
| Static IR drop per rail | 3% | 0.138% (VDD), 0.144% (VSS) | sign-off ir |
| Router violations, antennas | none | 0, 0 | sign-off routing, antenna |
| DRC (main and extra rules), LVS | clean | clean | sign-off drc, lvs |
| Utilization, cells and macros over the core | 52% | **52.87%, not met** (section Release 1.3) | `make check-final` |
| Core outline, 3:2 | frozen at RTL freeze | 2,573.76 x 1,716.12 um, as release 1.0 | the Specification, section Outline |
| Pins of the abstract | release 1.0's | all 403 equal release 1.0's in name, direction, use, layer and shape | `make check-views-pins` |
| Equivalence, final netlist | proved | proved equal to the synthesized netlist; to the RTL by proof except 7 of 14,593 registers, which rest on 64 random runs of 20,000 cycles (scan enable held at 0) | sign-off equiv, rtl |
| Equivalence, final netlist to RTL | proved | proved EQUIVALENT in two steps, through the synthesized netlist (scan enable held at 0) | `make equivalence-final` |
| Scan shift through all twelve chains | every bit | 1,064 of 1,064 on each chain | `make scan-shift` |
| Reset from X | no unknown output | no checked output unknown | `make reset-x` |
| Hand-off SDC against the project's constraints | within 1 ps | every clock, port group and port, both modes, slow and fast | `make check-views` |
| Top on the Liberty models against the flat block | within 10 ps | 47 of 54 port group figures; seven differences, not analysed for this layout (section Release 1.3) | `make time-top` |
| Power, bench workload, typical corner | | 92.4 mW | sign-off power |
| Lock-low time that each reset and set pin behind a lock input needs | within the Interface's 2 ns over 1.25 at the slew that repair allows | at most 1.35 ns at 0.75 ns slew, 0.52 ns on this layout (slow) | `make check-lock-pulse` |
| be_idle into every tgt endpoint kept through idle | timed, slack 0 or more | 150 endpoints, setup +1.608 ns, hold +0.325 ns (func); shift +25.708 ns and +0.325 ns | `make check-idle-paths` |

## Releases

| Release | Commit | Run | What changed |
| --- | --- | --- | --- |
| 1.0 | 2c63bf0 | route_b766c5f | the first signed-off layout |
| 1.1 | 5da6aaa | eco_b31bad5 | functional ECO on 1.0's layout: bounded connection close with BREAK, the data reader's rate in every phase of the lanes' writes |
| 1.2 | 71d442f | route_71d442f (record run route_1a794c7, first release run route_e44f35b) | each DATA frame decided on its own check, tests for the two surviving mutants, the whole block laid out again from synthesis at 1.0's outline, pins and macro placement |
| 1.3 | e2328f0 | route_e2328f0 (record run route_94a2ceb) | eight faults of function and one untimed path mended, the block laid out again from synthesis at the same outline, pins and macro placement |

Each release is built and signed off by `make signoff SIGNOFF_ARGS=--release`
in a checkout of its commit; release 1.1's commit builds release 1.0 first
and patches its final layout. The figures of releases 1.0 to 1.2 stay in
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
passed and failed steps. On this machine it took 29 minutes (`env -i PATH=$PATH HOME= bash
.ci/run` on a clean clone of commit 50e8aaf, 11 steps passed, beside the
end of a release run). It
writes about 4 GB into `build/`, and `.ci/run` stops at once when the disk
has less than 6 GB free.

`make signoff` builds the layout from synthesis to its final GDS, runs the
whole sign-off with `signoff/paterna_ssp.toml` and then the project's own
checks of the final layout: `check-clocks`, `check-final`, `check-resets`,
`check-lock-pulse`, `check-idle-paths`, `margins`, `equivalence-final`,
`scan-shift`, `reset-x` and `bench-assertions` (the system bench with the
RTL's assertions on). `SIGNOFF_ARGS=--release` applies the release bars.
From an empty build folder the release run took 119 minutes, beside CI
runs and the hand-off views, of which sign-off's DRC and the bench with the
RTL's assertions took the most. `make views`
then writes the hand-off views into `build/flow/views`, `make check-views`,
`make check-views-gds` and `make check-views-pins` read them back, and
`make time-top` times a top built on the models. The ECO stages on release
1.2's final layout (`make eco-layout`, `make signoff-eco`; doc/flow.rst,
section ECO on the final layout) stay in the tree, outside the build and
CI, and run in a checkout of commit 71d442f, whose sources build release
1.2; this release's layout comes from synthesis, so here they fail their
start checksums. `make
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

## Release 1.3

Release 1.3 mends eight faults of release 1.2's function and one untimed
path, each found with legal input, and lays the block out again from
synthesis at the same outline, die, pins, pin order, macro placement and
power grid. Each mend has a test that fails on release 1.2's RTL, listed in
`tests/fail_on_release.txt` (also under releases 1.1 and 1.0 where it fails
there for the same reason).

| Fault | Mend | Test |
| --- | --- | --- |
| HREADYOUT low in reset; the transfer of the first hclk cycle after hresetn lost | HREADYOUT is high in reset; the register file holds the address phase of the first cycles in flops without reset, loaded at every HREADY edge until it takes over, and handles it once out of reset (a read or write with four wait states, an IDLE with none) | system run bus_first_cycle (in registers) |
| RRDY inside the target's own OPEN, ahead of OPEN_ACCEPT | the connection opens when its OPEN_ACCEPT is taken; RRDY, ACK and NAK go into SSP frames only | link unit test open_collision_in_own_open |
| Work of a lost lane in the tag engine's pipeline outlives the loss | allocations grant only with the lane's current epoch; XFER_RDY answers check the generation and releases the epoch that their frame carried; the response slot table drops results of a lane that is down | system runs loss_xfer_rdy and loss_response (in lane_loss) |
| The dword at the first rx edge after lock or rst_n rises lost | the rx front keeps two pin registers without reset and writes the buffer from the second, and the elastic buffer reads again as lane_down falls once it has seen the writer's reset | link unit tests identify_at_first_rx_edge_after_relock and _after_reset, system run identify_first_edge (in resets) |
| A third command's page report overwrites the report hold | the hold is a ring of five places, passed on oldest first (Specification, section Frame check, derives the five) | frame assembly unit test three_commands_in_turn |
| The target's OPEN waits for an answer without bound | after B core cycles with no answer the target sends BREAK and opens again when the BREAK window ends (Interface, section Connections) | link unit test target_open_unanswered |
| XFER_RDY turnaround of 25 cycles beside the other lane's next burst | a new write passes started writes that wait for their next burst while the free pages and entries cover each of them and itself | system run turnaround_burst_wait (in turnaround) |
| A lock drop near the reset pins' minimum pulse width can be a loss on one side only | the Interface and the Integration notes state a 2 ns lock-low minimum, which every reset and set pin behind a lock input meets at the slew that repair allows with a margin of 1.25 | `make check-lock-pulse`, and its -fails twin at release 1.2's 0.5 ns |
| Paths from be_idle through the idle reset untimed | every tgt register kept through idle whose enable takes an idle-reset register is also gated by be_idle from the port, a timed tgt input | backend unit test idle_clear_late; `make check-idle-paths` |

The Interface also states the first rx edge that counts after a reset (at least
3 ns after lock or rst_n rises, the bound on those pins' paths), that the
backend moves no beat at a tgt edge with be_idle high, the room under which
the 24-cycle turnaround is promised, and the gaps that a reader of the
ports met in release 1.2's Interface and Specification.

The new checks, as `make test` and `make signoff` run them:

| Check | Result |
| --- | --- |
| Link, transport, frame assembly, backend and data buffer unit benches | all pass: link 78, transport 14, frame assembly 9, backend 12 and data buffer 22 tests |
| Tests on the RTL of earlier releases (`make tests-on-releases`) | all 75 listed tests fail on the RTL of their release (1.0, 1.1 or 1.2) |
| Proofs (`make formal`) | as release 1.2: frame assembly 11 tasks as they must end, frame_room a known miss not counted; response read valid flag 6 of 6 |
| Lock-low need of each reset and set pin behind a lock input (`make check-lock-pulse`) | both lanes at both corners: at most 1.35 ns needed at the 0.75 ns slew that repair allows (limit 1.60 ns), at most 0.52 ns at this layout's slews; 0.5 ns fails, as it must |
| be_idle into the tgt endpoints kept through idle (`make check-idle-paths`) | 150 endpoints, each with a timed path from be_idle: setup +1.608 ns and hold +0.325 ns (func), +25.708 ns and +0.325 ns (shift); on release 1.2's layout none has one, and the check fails there |

The layout against release 1.2's:

| Item | Release 1.2 | Release 1.3 |
| --- | --- | --- |
| Setup, slow corner, func and shift | +0.214 ns, +0.271 ns | +0.272 ns, +0.272 ns |
| Hold and removal, fast corner | +0.048 ns | +0.020 ns (removal, shift); hold +0.054 ns |
| Core insertion, skew, slow | 2.437 ns, 0.393 ns | 2.662 ns, 0.411 ns |
| Utilization | 51.92% | 52.91% (a miss, below) |
| Cells, synthesized | 47,682 | 49,485 |

Not met:

- Utilization: 52.91% of the core against the 52% at which the outline was
  frozen. The mends add 447 flops and about 42,700 um2 of synthesized cells,
  where release 1.2 left 3,500 um2 under 52%, and the die area is locked. A
  trial layout with lower hold and routed setup repair margins gained 0.18%
  only. It stands in `signoff/pending`.

Not checked at block level:

- The SRAMs are black boxes to DRC and LVS. Metal density is the chip's,
  and sign-off's DRC does not check it.
- The static drop is the block's own, fed from every TopMetal1 strap, so
  the chip's grid adds to it.
- Timing with the real PHY and backend. `make time-top` on the models of
  run route_94a2ceb differs from the flat block by more than 10 ps in seven
  of its 54 figures: `ahb_in` setup and hold and `ahb_out` setup and hold
  at the slow corner (+17.3, -18.3, -23.2 and +17.5 ps, a positive figure
  giving the top more slack), and `async_in` setup at the slow, typical and
  fast corners (+368.6, +177.0 and +69.3 ps). They are not analysed for
  this layout; release 1.2 had seven as well, with their causes in the
  integration notes.
- The proof of frame assembly is bounded (28 cycles) and covers one lane
  with a modelled lane A; its task frame_room is a known miss (release 1.2).
- Pulse filtering: no simulation models a runt pulse on a reset pin, so the
  2 ns lock-low minimum rests on `make check-lock-pulse` alone.

Known weaknesses:

- No bench run tells the grant room rule apart from a rule that always lets
  a new write pass, and the tag engine's release and XFER_RDY answer checks
  of epoch and generation are not reached by a run.
- Four control mutants survive sign-off's mutants check within its bars
  (16 of 20): the response read valid flag's reset (proved harmless, as in
  release 1.2); frame build's write of a queued request's epoch when a
  RESPONSE was NAKed, which writes an entry that is not read before the next
  push; lane B's transmit framer inserting primitives into address frames,
  which no legal input reaches while the connection manager holds RRDY, ACK
  and NAK back until OPEN_ACCEPT; and a mutant of lane B's open check index
  in frame assembly, of the kind that the unit test interleaved_commands
  catches and the system bench cannot reach. The first three rest on
  reasoning, not on a proof.
- The register file's first-cycle hold: if hresetn asserts again within the
  three cycles after a release in which a held transfer waits, HREADYOUT
  stays low until the next hclk edge.
- A third DATA header that completes while a check still waits finds no
  room and its frame is not written (release 1.2, asserted as
  `check_room_kept`); the five report places rest on the port bounds and on
  a write port that takes a word in every cycle in which one is ready.
- Some lane_loss seeds report an SOF inside a target frame when a short
  lock drop lands as the target starts a frame; seen on release 1.2's RTL
  too and not analysed.
- The close of release 1.1 rests on three rules of the initiator, and a
  BREAK drops the target's unsent ACK and NAK (Specification, section Open
  points).
