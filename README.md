# paterna-ssp

paterna-ssp is the SSP target proxy of a SAS drive-emulator chip, built in
IHP SG13G2 at a 150 MHz core clock. It terminates two 6 Gb/s SAS lanes (ports
A and B) at the link and transport layers, answers each WRITE with a locally
generated XFER_RDY, holds the write data in a 16 KB buffer of eight SRAM banks,
and passes commands and data in offset order to a 100 MHz emulation backend
over two 64-bit streams. Backend RESPONSE records go back to the initiator on
the command's lane. Registers are on AHB-Lite. The block is signed off flat as
one level, `paterna_ssp`, in modes `func` and `shift`.

![Routed layout](runs/route_a97e068.png)

The whole sign-off run on the routed layout of run route_a97e068 ends
**SIGNOFF PASS**, and so do the project's own checks. The RTL is frozen at
commit e494d22: a later RTL change needs a reason from a report, a review
finding or a failing test, and coverage runs in CI with the other function
checks. Two project items stay open in `signoff/pending`: the locked
size limit, which misstates the requirement, and the scripted core clock
trunk, which missed its insertion limit and is not used (see Status).

## Targets and results

All figures are from the whole sign-off run of run route_a97e068
(`make signoff` from a clean copy of commit a97e068) unless the Run column says
otherwise. `runs/` holds the run records.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Backend write data, sustained workload | at least 95% of tgt cycles | 99% | bench `workload` |
| XFER_RDY turnaround, pages free, lane idle | at most 24 core cycles | 21 | bench `turnaround` |
| Bench runs passing, Verilator | all 12 | 12 | sign-off bench |
| Gate-level bench, synthesized and final netlists | all runs, four starts | 24 of 24 | sign-off gatesim |
| Coverage, lines and branches | 90% each | 99.0%, 97.2% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | 96.7% (29 of 30), 95% (19 of 20) | sign-off mutants |
| Cells, synthesized, buffers and ties aside | about 32,000 planned | 47,233 | sign-off size |
| Setup slack, every mode and corner | 0 or more | +0.137 ns (func, slow) | sign-off slack |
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
| Equivalence, placed and final netlists to RTL | proved | proved (scan enable held at 0) | `make equivalence`, `make equivalence-final` |
| Scan shift through all twelve chains | every bit | 1,064 of 1,064 on each chain | `make scan-shift` |
| Power, bench workload, typical corner | | 88.3 mW | sign-off power |

## Using it

The test command, which CI runs, is

    make test

It runs the unit benches, sign-off's function checks (lock, design, bench,
coverage and mutants), the flow through placement with its checks,
equivalence and sign-off's early checks, and the scan shift and reset checks
on the placed netlist, and ends with a count of passed and failed steps.

`make signoff` builds the block from the checkout to the routed GDS, runs the
whole sign-off and then the project's own checks of the final layout
(`check-clocks`, `check-final`, `check-resets`, `equivalence-final`). A
clean build and run take about 65 minutes. `make views` writes the hand-off views and `make
check-views` reads them back. `make model` runs the protocol models (outside
CI, with the `rumur` package). `make help` lists the other targets, which
[doc/flow.rst](doc/flow.rst) describes.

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
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/flow.rst](doc/flow.rst): the implementation flow
- [runs/runs.rst](runs/runs.rst): the table of runs and their records

## Status

Open items, each listed in `signoff/pending` with its figures:

- The locked limit of 64,000 cells states twice the required planned size of
  about 32,000. The design is 47,233 cells with the resequencer at depth 8,
  the legal depth nearest the plan, and the corrected planned size is
  recorded in the specification.
- The core clock tree is the tree builder's. A scripted trunk to three taps
  on Metal4 and Metal5 reached 3.095 ns of core insertion at the slow corner
  after routing, against the limit of 3.0 ns, so it is not used.

Also not done or not checked:

- The single-pair trial global route that the plan asks for to set the
  channel width was not run; the channels stay at 90 um, and the whole
  layout routes with no violation.
- Sign-off's DRC does not check metal density, which the chip's fill
  settles. The static drop is the block's own, fed from every TopMetal1 pin,
  so the chip's grid adds to it.
- The hand-off views were read back and linked, but no top was timed with
  them.
- Sign-off's comparison of the final netlist with the RTL is a proof except
  for 7 of 45,374 compare points (a CRC bit and the tag engine's tags in use
  count), which rest on 20,000 random cycles.
- Two mutants survive within the bars (a bank arbiter order bit on one bank,
  and a valid flag's reset that no legal reset can reach); the
  specification's open points give the reasons.
- The setup margin is thin on the tag engine's modify path (+0.137 ns at the
  slow corner), and hold is +0.015 ns in shift at the fast corner.
