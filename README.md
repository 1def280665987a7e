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

The picture is drawn by `flow/picture.tcl` from the routed DEF of run final-1
(`runs/final-1.rst`) and reduced in size.

## Status

The block is **not signed off**. The RTL of commit c188433 has been taken to
a routed layout with its GDS (`runs/final-1.rst`), which meets setup and hold
in every mode at both corners. The first whole sign-off run on it
(`runs/signoff-1.rst`) passed 17 checks, static IR drop among them, and
structure and crossings once their configuration entries were added; DRC, the
routing check, the clock check and the gate-level simulation had no verdict
yet. The
RTL freeze waits for that run. Misses of the project's own targets stand in
`signoff/pending` with their figures.

## Targets and results

Measured on the RTL of commit c188433 and the layout built from it
(`runs/final-1.rst`). Bench figures come from the sign-off bench check, the
rest from the runs named.

| target (specification) | limit | result | run |
|---|---|---|---|
| full-beat throughput, Gen5, east reading at the fclk rate | at least 32.0 GB/s | 32.0 GB/s | bench, test=workload |
| read request to first completion beat | at most 8 hclk | 8 hclk | bench, test=latency_gen5 and latency_gen4 |
| full-beat write to commit | at most 5 hclk | 4 hclk | `make check-commit-latency` |
| partial-beat write to commit | at most 6 hclk | 5 hclk | `make check-commit-latency` |
| doorbell, Gen5 | at most 11.0 ns | 9.22 ns | bench, test=latency_gen5 |
| doorbell, Gen4 | at most 17.0 ns | 12.24 ns | bench, test=latency_gen4 |
| power-fail flush of 32 KB, Gen5 | at most 2,500 ns | 1,324.9 ns | bench, test=flush_gen5 |
| power-fail flush of 32 KB, Gen4 | at most 2,500 ns | 2,124.9 ns | bench, test=flush_gen4 |
| rate switch, shortest hclk pulse | at least 450 ps | 500 ps | `make check-clock-mux` |
| rate switch, hclk running again | within 8 pclk4 cycles (16 ns) | 7.54 ns (to Gen4), 6.22 ns (to Gen5) | `make check-clock-mux` |
| setup at SS with 5% OCV, gen5 / gen4 / shift | no negative slack | +27.6 / +34.4 / +585.2 ps | final-1 |
| hold at FF and SS, every mode | no negative slack | +8.6 ps | final-1 |
| hclk insertion through the mux | at most 380 ps | 297 ps | final-1, clock tree check |
| fclk insertion | at most 350 ps | 307 ps | final-1, clock tree check |
| skew, hclk / fclk | at most 80 ps | 51 / 21 ps | final-1, clock tree check |
| SLVT share | at most 32% of cells | 2.8% | final-1, `make check-cells` |
| starting utilization, outline | 53%, 1.6 to 1 | 53.3%, 293.76 x 185.22 um (1.59) | final-1 |
| signal layers | M1 to M7 | M1 to M7 | final-1, floorplan check |
| scan chains balanced | within 5% | 15.5% apart across the two trees (within 1 flop inside each) | final-1 (miss, see `signoff/pending`) |
| planned size | about 50,000 cells | 82,825 cells after synthesis | final-1 (miss, see `signoff/pending`) |
| static IR drop per rail at SS | at most 3% (18.9 mV) | VDD 2.59% (16.3 mV), VSS 2.20% | signoff-1 |
| sign-off | SIGNOFF PASS | not signed off: 17 checks pass, DRC, routing, clocks and gate simulation not judged yet | signoff-1 |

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
| `make bench` | the twelve runs of the top-level testbench |
| `make checks` | write-to-commit latency, four-state, scan shift and cell checks |
| `make check-clock-mux` | the clock mux bench (pulse width and restart time) |
| `make model` | the Murphi models of the ordering protocol (needs rumur; not in CI) |
| `make views` | hand-off views of the routed block: GDS, abstract LEF, netlist, SPEF, Liberty (gen5, SS and FF), SDC |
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
