# paterna-ssp

paterna-ssp is the SSP target proxy of a SAS drive-emulator chip, built in
IHP SG13G2 at a 150 MHz core clock. It terminates two 6 Gb/s SAS lanes (ports
A and B) at the link and transport layers, answers each WRITE with a locally
generated XFER_RDY, holds the write data in a 16 KB buffer of eight SRAM banks,
and passes commands and data in offset order to a 100 MHz emulation backend
over two 64-bit streams. Backend RESPONSE records go back to the initiator on
the command's lane. Registers are on AHB-Lite. The block is signed off flat as
one level, `paterna_ssp`, in modes `func` and `shift`.

![Routed layout](runs/route_89717f7.png)

The block is **not signed off**. The RTL, testbench, constraints and the flow
to a routed GDS are complete, and the routed layout passes most of sign-off;
the misses stand in `signoff/pending` and under Status below.

## Targets and results

Figures name the run that made them: `runs/` holds the flow runs, and the
function checks were run with `signoff run signoff/paterna_ssp.toml --only
lock,design,bench,coverage,mutants` at commit e1c1234.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Backend write data, sustained workload | at least 95% of tgt cycles | 99% | bench `workload`, function checks at e1c1234 |
| XFER_RDY turnaround, pages free, lane idle | at most 24 core cycles | 21 | bench `turnaround`, same run |
| Bench runs passing, Verilator | all 12 | 12 | same run |
| Gate-level bench, synthesized and routed netlists | all runs | 24 of 24 | sign-off gatesim on the layout of 21c55ba |
| Coverage, lines and branches | 90% each | passed (98.5%, 96.2% at 95f89ab) | function checks at e1c1234 |
| Mutants caught | 26 of 30, 14 of 20 in control | passed, 3 survivors | same run |
| Cells, synthesized, buffers and ties aside | about 32,000 planned | 46,912 | runs/route_7bec612.rst |
| Setup slack, every mode and corner | 0 or more | -0.163 ns (func, slow, 14 endpoints) | runs/route_89717f7.rst |
| Hold, recovery, removal slack | 0 or more | +0.051 ns | runs/route_89717f7.rst |
| Core clock insertion, skew (slow) | 3.0 ns, 0.6 ns | 2.400 ns, 0.411 ns | runs/route_89717f7.rst |
| Other clocks insertion, skew (slow) | 2.7 ns, 0.6 ns | at most 1.062 ns insertion | runs/route_89717f7.rst |
| Gray bus bit-to-bit spread | 1.5 ns | 0.058 ns | runs/route_89717f7.rst |
| Static IR drop per rail | 3% | 0.13% (1.6 mV) | runs/route_89717f7.rst |
| Router violations, antennas | none | 0, passed | runs/route_89717f7.rst |
| Utilization, cells and macros over the core | 52% | 51.7% routed | runs/route_89717f7.rst |
| Equivalence, netlist to RTL | proved | equivalent (scan enable held at 0) | runs/route_7bec612.rst |
| DRC (main and extra rules), LVS | clean | both passed on the routed layouts of 21c55ba and 7bec612; not run on 89717f7 | runs/route_7bec612.rst |
| Power, bench workload | | 87.3 mW | runs/route_89717f7.rst |

## Using it

The test command, which CI runs, is

    make test

It runs the unit benches, sign-off's function checks (lock, design, bench,
coverage and mutants), and the flow through placement with its checks,
equivalence and sign-off's early checks, and ends with a count of passed and
failed steps. `make model` runs the protocol models (outside CI, with the
`rumur` package). `make help` lists the flow's other targets, which are
described in [doc/flow.rst](doc/flow.rst).

The project needs the installed `signoff` command, which is its sign-off,
Verilator, OpenROAD and KLayout, and the team's synthesis, layout, simulation
and equivalence tools, which [tools/README.rst](tools/README.rst) names with
their versions and the step each one runs. Everything is built under `build/`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  floorplan, clocking and the derived sizes
- [doc/interface.rst](doc/interface.rst): ports, frames, records and registers
- [doc/microarchitecture.rst](doc/microarchitecture.rst): unit boundaries
- [doc/design_review.rst](doc/design_review.rst): review findings and their
  tests
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/flow.rst](doc/flow.rst): the implementation flow
- [runs/runs.rst](runs/runs.rst): the table of runs and their records

## Status

Open items, each listed in `signoff/pending` with its figure where sign-off
judges it:

- Setup misses by 0.163 ns on 14 endpoints at the slow corner (run
  route_89717f7), on the data buffer's read return across the bank column;
  the write side has the same shape. Both need a register stage in the
  channels.
- The design is about 46,900 cells against the planned 32,000. The
  resequencer is built at depth 8, the legal depth nearest the plan, and the
  corrected planned size is recorded in the specification. The locked limit
  of 64,000 cells states twice the required size, and is listed as such.
- No single whole sign-off run has been made yet: the groups were run
  separately on the layouts named above, and DRC and LVS were not rerun on
  the latest layout.
- Three mutants survive (a bank arbiter order bit that the drawn mutant
  changes on one bank only, a late tag release on a bad COMMAND frame, and a
  read-valid flag's reset), within the bars; they are listed in the
  specification's open points for better tests.
- RTL freeze has not been declared.
