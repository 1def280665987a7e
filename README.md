# Durban-CMB

Durban-CMB is the controller memory buffer and persistent memory region of a
PCIe Gen5 x8 NVMe SSD controller. Hosts and peer devices write submission queue
entries and small data into 32 KB of SRAM over the PCIe transaction layer on the
west edge. The command processor reads them over an AXI4 subordinate and is told
of new entries by a doorbell stream on the east edge, and on power fail the block
writes every dirty byte to the back end over an AXI4 write manager. It is one
flat block in ASAP7 at 1.0 GHz with eight SRAM macros, and one layout serves the
gen5, gen4 and shift modes.

![Routed layout](doc/images/layout.png)

The picture is drawn by `flow/picture.tcl` from the routed DEF of run final-2
(`runs/final-2.rst`) and reduced in size.

## Status

The block is **not signed off yet**. The RTL is frozen at commit 2687233. Its
layout (run final-2) meets setup and hold in every mode at SS, TT and FF, and
the whole sign-off run on it (`runs/signoff-2.rst`) passed 28 checks, DRC, LVS,
routing, gate-level simulation, crossings, slack, IR drop and the planted
faults among them, and failed one: clocks, on the clock pins of the fclk mux's
two synchronizer flops (164 ps of slew at TT against 60 ps). The clock ECO
stage that the flow now ends with buffers those two flops. On final-2 with the
ECO, sign-off's equiv, lvs, electrical and slack checks pass (eco-1, in
`runs/signoff-2.rst`), its clocks check had not finished when this was
written, and the whole run on that layout is still to be made. The open items stand in `signoff/pending` with their figures, and the
misses of the project's own targets are listed below the table.

### RTL freeze

No RTL change is planned after commit 2687233. A later change needs a new
layout and a whole sign-off run. The outline that the 53% starting
utilization gave, for the limits' goals:

| figure | value |
|---|---|
| die | 293.76 x 185.22 um, 54,410.2 um2 |
| core | 289.44 x 180.90 um, 52,359.7 um2 |
| utilization at the floorplan | 53.3% (cells with scan flops and macros) |
| utilization of the routed layout | 55.97% (cells, taps and macros) |

## Targets and results

Measured on the frozen RTL and the layout built from it (`runs/final-2.rst`).
Bench figures come from the sign-off bench check and `make bench` (commit
db890f6), the rest from the runs named.

| target (specification) | limit | result | run |
|---|---|---|---|
| full-beat throughput, Gen5, east reading at the fclk rate | at least 32.0 GB/s | 32.0 GB/s | bench, test=workload |
| read request to first completion beat | at most 8 hclk | 8 hclk | bench, test=latency_gen5 and latency_gen4 |
| full-beat write to commit | at most 5 hclk | 4 hclk | `make check-commit-latency` |
| partial-beat write to commit | at most 6 hclk | 5 hclk | `make check-commit-latency` |
| doorbell held until its queue's writes commit | every doorbell | 560 of 560 | `make check-doorbell-order` |
| doorbell, Gen5 | at most 11.0 ns | 9.22 ns | bench, test=latency_gen5 |
| doorbell, Gen4 | at most 17.0 ns | 12.24 ns | bench, test=latency_gen4 |
| power-fail flush of 32 KB, Gen5 | at most 2,500 ns | 1,324.9 ns | bench, test=flush_gen5 |
| power-fail flush of 32 KB, Gen4 | at most 2,500 ns | 2,124.9 ns | bench, test=flush_gen4 |
| rate switch, shortest hclk pulse | at least 450 ps | 500 ps | `make check-clock-mux` |
| rate switch, hclk running again | within 8 pclk4 cycles (16 ns) | 7.54 ns (to Gen4), 6.22 ns (to Gen5) | `make check-clock-mux` |
| setup at SS with 5% OCV, gen5 / gen4 / shift | no negative slack | +29.7 / +29.7 / +490.5 ps (flow: +12.1 / +33.6 / +477.7) | signoff-2 (final-2) |
| hold at SS, TT and FF, every mode | no negative slack | +6.5 ps (flow: +6.4) | signoff-2 (final-2) |
| hclk insertion through the mux | at most 380 ps | 288 ps | final-2, clock tree check |
| fclk insertion | at most 350 ps | 322 ps (325 ps with the clock ECO) | final-2, clock tree check |
| skew, hclk / fclk | at most 80 ps | 46 / 27 ps (46 / 34 ps with the clock ECO) | final-2, clock tree check |
| SLVT share | at most 32% of cells | 2.07% | final-2, `make check-cells` |
| starting utilization, outline | 53%, 1.6 to 1 | 53.3%, 293.76 x 185.22 um (1.59) | final-2 |
| signal layers | M1 to M7 | M1 to M7 | final-2, floorplan check |
| scan chains balanced | within 5% | 15.1% apart across the two trees (equal inside each) | final-2 (miss, see `signoff/pending`) |
| planned size | about 50,000 cells | 83,313 cells after synthesis | final-2 (miss, see `signoff/pending`) |
| static IR drop per rail at SS | at most 3% (18.9 mV) | VDD 2.60% (16.4 mV), VSS 2.03% | signoff-2 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, clocks fails on 2 flops (3 items) | signoff-2 |

Misses and weak points:

- The 16 scan chains cannot be balanced within 5% while no chain crosses
  between the hclk and fclk trees: the fclk tree holds 2.26 chains' worth of
  flops, so its two chains are 15.1% longer than the hclk chains.
- The cell count is 1.67 times the planned 50,000, within the limits' ceiling
  of 100,000.
- The bench catches 28 of 30 and 19 of 20 mutants of the sign-off's draw. It
  checks that a macro is enabled only for an access, which catches mutant 104
  (a byte-valid macro enabled in idle cycles), and it sends write bursts with
  WLAST left low on the last beat, which catches mutant 100 (the AXI write
  burst length never loaded, so from the draw's all-ones start a burst ends on
  WLAST alone). Three survivors remain, each with a proof in
  `tests/cases/mutants/run.sh` (Durban-CMB plan, section Mutants):
  - 94, the request term of the flush response FIFO's read hold, is
    equivalent. A proof shows the mutated FIFO equal to the original at every
    output, because both its sides reset together.
  - 28, one reset handshake flop of the flush address FIFO on the falling edge
    of hclk, is not equivalent cycle for cycle. The fabric side can leave its
    reset hold one fclk edge sooner, a time that the interface leaves free, and
    a proof shows the mutant keeping the FIFO's reset and ordering contract.
  - 14, the hclk power-on reset stuck inactive where it is ORed with the west
    or east reset, is equivalent. A proof shows that the power-on reset is
    never asserted without both.
- Setup margin is 29.7 ps in gen5 and gen4 and hold margin 6.5 ps at FF in
  sign-off's timing.
- The clock slew miss at the fclk mux is mended by the ECO stage, but the
  whole sign-off run on the rebuilt layout has not been made.
- The DRC deck runs on a sample of the die's windows (114 of 570), as the
  sign-off draws them.

## Building and testing

The test command, which continuous integration runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis and placement with the floorplan and scan target check, the
equivalence proof of the placed netlist, the early sign-off on the placed DEF,
and the project's own checks. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis at 1.0 ns into `build/synth/` |
| `make place`, `make cts`, `make route`, `make layout` | floorplan, placement with scan chains, clock trees, routing, GDS (`build/pnr/`) |
| `make equivalence` | proves the last netlist of the flow equal to the RTL |
| `make bench` | the twelve runs of the top-level testbench, and three of them again from random register starts |
| `make checks` | write-to-commit latency, doorbell order, four-state, scan shift (every chain, through the lockup latch) and cell checks |
| `make check-clock-mux` | the clock mux bench (pulse width and restart time) |
| `make model` | the Murphi models of the ordering protocol (needs rumur; not in CI) |
| `make views` | hand-off views of the routed block: GDS, abstract LEF, netlist, SPEF at SS and FF, Liberty for gen5 and gen4 at SS and FF, one SDC per mode |
| `make check-views` | the hand-off SDCs against the sign-off's slack (`VIEWS_SIGNOFF=` a sign-off run of the same layout) and the models' port arcs against the budgets |
| `make views-update` | copies the LEF, Liberty models and SDCs into `views/` for commit |
| `make pin-table`, `make outline-picture` | the pin list of the routed DEF and the outline picture of this page |
| `make check-mutant-proofs` | the proofs and mutated-RTL bench runs behind the verdict on each surviving mutant |
| `make signoff` | the whole flow from a clean checkout, then the sign-off command and the project's checks |

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator and Python 3, the tools named in
[tools/README.rst](tools/README.rst), and the installed sign-off command
`signoff`, which judges the design and is not part of this repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `durban_cmb` |
| `tb/` | top-level testbench, reference model, macro models |
| `tests/cases/` | the project's own checks |
| `model/` | Murphi models of the merge-and-order protocol |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/`, `checks/` | layout scripts and the layout checks |
| `tools/` | everything that names a tool of the flow |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
