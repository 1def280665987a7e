# Durban-CMB

Durban-CMB is the controller memory buffer and persistent memory region of a
PCIe Gen5 x8 NVMe SSD controller. Hosts and peer devices write submission queue
entries and small data into 32 KB of SRAM over the PCIe transaction layer on the
west edge. The command processor reads them over an AXI4 subordinate and is told
of new entries by a doorbell stream on the east edge, and on power fail the block
writes every dirty byte to the back end over an AXI4 write manager. It is one
flat block in ASAP7 at 1.0 GHz with eight SRAM macros, and one layout serves the
gen5, gen4 and shift modes.

![Outline of the block](doc/images/outline.png)

The outline is drawn from the routed DEF of run final-6 by
`flow/outline_picture.py` (`make outline-picture`). The die is 293.76 x 185.22
um. The four data macros (D0 to D3, fakeram7_256x256) and the stacked
byte-valid macros (V0 to V3, fakeram7_256x32) stand along the south edge, and
standard cells fill the rest of the core. The marks on the edges are the pins:
the PCIe request and completion streams with the rate clocks on the west, the
AXI and doorbell ports on the east, and the test pins on the north. Release
1.4 keeps this outline and every pin. Its full routed layout (route-rel14-1,
drawn by `flow/picture.tcl` and reduced to 640 pixels) is in
`doc/images/layout.png`, and the pins and the other figures for chip
integration are in the integration notes (`doc/integration.rst`).

## Targets and results

Release 1.4 is a new layout of the 1.3 function with the repairs below, in the
outline and pin places of 1.3, and it is the design that this repository
builds. The figures are those of its release run, release-1.4
(`runs/release-1.4.rst`): one `make signoff` from a clean checkout of commit
6f2ab12, which built the layout (the same, byte for byte, as route-rel14-1)
and its views, ran the sign-off with the release bars and then the project's
checks (`make rel14-...` targets). Bench figures come from the sign-off's
bench check with the bench of 1.4, and the clock tree figures from the clock
tree check.

| target (specification) | limit | result | run |
|---|---|---|---|
| full-beat throughput, Gen5, random lines, east reading as fast as served | at least 32.0 GB/s | 32.0 GB/s (31.96 on 1.3) | release-1.4 bench, test=workload |
| full-beat throughput, lines in turn | | 32.0 GB/s | release-1.4 bench, test=workload |
| read request to first completion beat | at most edge 8 | edge 7 | release-1.4 bench, test=latency_gen5 and latency_gen4 |
| full-beat write to commit | at most 5 hclk | 4 hclk | release-1.4, `make rel14-check-commit-latency` |
| partial-beat write to commit | at most 6 hclk | 5 hclk | release-1.4, `make rel14-check-commit-latency` |
| doorbell held until its queue's writes commit | every doorbell | 2,385 write beats checked, no early doorbell | release-1.4, `make rel14-check-doorbell-order` |
| doorbell, Gen5 | at most 11.0 ns | 9.22 ns | release-1.4 bench, test=latency_gen5 |
| doorbell, Gen4 | at most 17.0 ns | 12.24 ns | release-1.4 bench, test=latency_gen4 |
| power-fail flush of 32 KB, Gen5 | at most 2,500 ns | 1,324.9 ns | release-1.4 bench, test=flush_gen5 |
| power-fail flush of 32 KB, Gen4 | at most 2,500 ns | 2,124.9 ns | release-1.4 bench, test=flush_gen4 |
| power-fail flush with db_ready or axs_rready held low | at most 2,500 ns | 92 to 332 ns (no end on 1.3) | bench flush_gen5 and flush_gen4 (`make rel14-bench`) |
| rate switch, shortest hclk pulse | at least 450 ps | 500 ps | release-1.4, `make check-clock-mux` |
| rate switch, hclk running again | within 8 pclk4 cycles (16 ns) | 7.54 ns (to Gen4), 6.22 ns (to Gen5) | release-1.4, `make check-clock-mux` |
| setup at SS with 5% OCV, gen5 / gen4 / shift | no negative slack | +33.9 / +41.9 / +567.0 ps (flow: +20.2 / +35.8 / +565.8) | release-1.4 |
| hold at SS, TT and FF, every mode | no negative slack | +6.0 ps at FF (shift), +7.4 at FF (gen5, gen4), +14.4 at TT, +21.8 at SS | release-1.4 |
| register clock pin slew at TT | at most 60 ps | 29.7 ps | release-1.4, clocks |
| clock mux pins, slew at TT | at most 60 ps (the register bar, held by the project) | 18.6 ps (u_fclk_mux/u_icg_fclk) | release-1.4, clock tree check |
| hclk insertion through the mux | at most 380 ps | 285.1 ps | release-1.4, clock tree check |
| fclk insertion | at most 350 ps | 209.1 ps | release-1.4, clock tree check |
| skew, hclk / fclk | at most 80 ps | 45.4 / 28.6 ps | release-1.4, clock tree check |
| SLVT share | at most 32% of cells | 2.01% | release-1.4, `make check-cells` |
| outline and pins | those of 1.3 | 293.76 x 185.22 um, every pin at its 1.3 place | release-1.4, frozen |
| signal layers | M1 to M7 | M1 to M7 | release-1.4, floorplan check |
| scan chains balanced | within 5% | 16 chains of 1,565 or 1,566 flops, one mixed chain through a lockup latch | release-1.4, floorplan and scan check |
| planned size | about 50,000 cells (estimate), corrected to 83,313 | 80,319 cells after synthesis, 96,145 in the layout with 1,740 spare cells | release-1.4 (Durban-CMB plan, section Corrected planned size) |
| static IR drop at SS | at most 3% (18.9 mV) | 2.72% (17.2 mV) | release-1.4 |
| power of the workload at SS | | 95.10 mW (94.77 for 1.3) | release-1.4 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 32 checks passed, no row of 1.4 pending | release-1.4 (`runs/release-1.4.rst`) |
| hand-off constraints against the sign-off | worst setup and hold, and every endpoint, within 1 ps | every endpoint of every mode and corner equal (0.000 ps) | release-1.4, `make check-views` |

## Release 1.4

Release 1.4 repairs six faults of 1.3 and keeps full-beat throughput at 32.0
GB/s when the west writes random lines while the east reads as fast as it is
served (Durban-CMB plan, section Repairs; Durban-CMB interface, section
Releases before 1.4):

- A power-fail flush ends within 2,500 ns whatever db_ready and axs_rready do.
- B responses never wait for R data.
- A flush uses one flush base, the value at its start.
- ERR_DROP does not count a TLP that hrst_n cut.
- No register reads a reset synchronizer's asynchronous assertion as data, so
  frst_n during a flush ends it with pf_flush_err at every instant.
- pf_flush_req is sampled by one flop.

BLOCK_ID reads 0x434D_4205. The RTL is rtl/ with the two patches of 1.3, then
`rel14/rtl.patch` and `rel14/revision.patch`, and the bench takes
`rel14/bench.patch`. make writes the copy under `build/rel14/src`
(`make rel14-source`). rtl/ stays as locked, and the RTL and bench patches of
1.2 and 1.3 stay in the build because the 1.4 copy is made from them. The
repairs reach the ingress, the
merge, the flush engine, the AXI subordinate, the crossing FIFOs and the top,
so the block is synthesized and laid out anew (`make rel14-gds`) rather than
changed by ECO. The layout keeps the 670 rows of 1.3, and every pin takes its
shape and place from the 1.3 DEF (`rel14/pin_places.txt`), so the LEF has the
size and pins of 1.3. Its sign-off configuration,
`signoff/durban_cmb_rel14.toml`, holds ports, pins, pin order and outline to
`rel14/outline_1.3.def`: the die, rows, tracks, pins and macros of the routed
layout of 1.3, written from its DEF by `make rel14-outline-reference` and
committed, so that the 1.4 sign-off builds no 1.x layout.

| figure | 1.3 | 1.4 | run |
|---|---|---|---|
| cells after synthesis | 83,318 | 80,319 | synth-rel14-1 |
| registers | 24,856 | 25,090 | synth-rel14-1 |
| cells in the layout | 98,805 | 96,145 | release-1.4 |
| cell area | 16,727 um2 | 16,707 um2 | release-1.4 |
| setup at SS, gen5 | +37.8 ps | +33.9 ps | release-1.4 |
| hold at FF | +7.4 ps | +6.0 ps | release-1.4 |
| power of the workload | 94.77 mW | 95.10 mW | release-1.4 |
| full_beat_gbps (random lines) | 31.96 | 32.0 | `make rel14-bench-base`, release-1.4 |
| registers reading an asynchronous reset assertion or pin as data | 232 | 0 | `make rel14-check-async-inputs-base`, `make rel14-check-async-inputs` |

Each new bench case fails on the RTL of 1.3 (`make rel14-bench-base`:
workload, flush_gen5, flush_gen4, ordering and reset_west fail, and the
workload run gives 31.96 GB/s). `make rel14-check-async-inputs` covers what a zero-delay
simulation can't show: it lists 232 registers on 1.3, none on 1.4, and fails
on a copy of 1.4 whose flush abort reads the asynchronous reset again. The
routed netlist proves equivalent to the 1.4 RTL (`make rel14-equivalence
NETLIST=build/rel14/pnr/final.v`). The hand-off views of 1.4 are in `views/`,
held by its rebuilt check: the abstract, a timing model for gen5 and gen4 at
SS and FF, and constraints for each mode at SS, TT and FF, each written with
that corner alone loaded so that its port budgets count from the reference
registers that the sign-off picks at that corner (integration notes, section
Timing models). Those of 1.3 are in `views/1.3`.

Its release run, release-1.4 (`runs/release-1.4.rst`), was one `make signoff`
from a clean checkout of commit 6f2ab12 with an empty HOME. It ended in
**SIGNOFF PASS** with 32 checks: frozen 4 of 4 against the outline of 1.3,
rebuilt, faults 6 of 6 and record 22 of 22 among them, and signoff/pending
holds no row of 1.4. Every project check that make signoff runs after it
passed, the view check among them.

## Clock gating trial (2.0, stopped)

A layout of the 1.3 function with clock gates inferred in synthesis was
built under `rev2/` (make targets `rev2-*`, sign-off configuration
`signoff/durban_cmb_rev2.toml`, Durban-CMB plan, section Clock gating). Its
work stopped before release. Its last sign-off, signoff-rev2-2
(`runs/signoff-rev2.rst`), ended SIGNOFF FAIL on three scan-link slews and on
its clock power and cell area goals, with 77.54 mW against 94.77 mW for 1.3.
It holds the RTL of 1.3 without the repairs of 1.4, and its open items stay in
`signoff/pending`. CI still takes its sources through placement, so the flow
keeps working.

## Releases 1.1 to 1.3, outside the build

The base layout of 1.1 (the flow on rtl/, `make synth` to `make layout`
into `build/pnr`), metal fix 1 of 1.2 and the ECO of 1.3 (`eco/eco.mk`,
`eco/eco2.mk` and their scripts in `flow/`), their sign-off configurations
(`signoff/durban_cmb.toml`, `durban_cmb_eco1.toml`, `durban_cmb_eco2.toml`)
and their views in `views/1.1` to `views/1.3` stay in the tree, but make
signoff and CI no longer run them. They run at commit 379871b, the last
commit at which make signoff built and signed off all four layouts. There the
three layouts were last rebuilt with `make eco2` and came out byte for byte
as in release-1.3b (routed DEF and netlist of each, and the GDS of 1.3), and
their last sign-offs with the release bars were signoff-4 (commit 1e7530c),
signoff-eco1-2 and signoff-eco2-2 (commit 356355c), each SIGNOFF PASS
(`runs/rel14.rst`). At later commits the view rules write the constraints
one file for each mode and corner, which the committed views of 1.1 to 1.3
(one file for each mode) do not match, so their views and sign-offs are to
be run at 379871b. The sections below describe those releases as built.

## Release 1.3

Version 1.3 is commit 25090c1, tagged v1.3. It is the ECO eco2 on the
routed layout of release 1.2. It returns
the whole 10-bit tag of every non-posted request (MRd, CfgRd0, CfgWr0 and a
request that gets Cpl UR) in its completion, Tag[9] in DW0[23] and Tag[8] in
DW0[19] of every completion beat, as the PCI Express Base Specification
requires of a function that supports 16.0 GT/s or more (Transaction
Descriptor, Tag). Releases 1.0 to 1.2 return 0 there, so a host that enables
10-Bit Tag Requester gets Unexpected Completions from them. BLOCK_ID reads
0x434D_4203. The metal fix of 1.2 stays in, and nothing else changes
(Durban-CMB interface, sections West requests, and Memory reads and
completions). The
integration notes say when the controller may report 10-Bit Tag Completer
Supported.

The change needs 30 new registers, so it is made on all layers. rtl/ stays
as locked and make still rebuilds the 1.1 and 1.2 layouts unchanged. The
second RTL and bench patch in `eco/` applies after the metal fix's, and a
scripted stage places the new registers and their logic into the routed 1.2
database, clocked from its tree and stitched into its scan chains, while
every other cell stays where it is (Durban-CMB plan, section 10-bit tags).
Its figures, from run eco2-1 (`runs/eco2-1.rst`):

| figure | eco2-1 |
|---|---|
| registers of 1.2 kept by name, new, changed | 24,826 of 24,826 (the lockup latch aside), 30 new, 3 with a new next state (tl_cpl_hdr[23], tl_cpl_hdr[19], reg_rdata[0]) |
| cells added | 96: 30 SDFHx1, 60 logic cells (OAI22x1 17, INVx1 13, AO32x1 8, OA332x1 8, AO21x1 5 and 9 others), 2 BUFx2 port buffers, 4 BUFx2 delay cells |
| spares used | 5: OAI22x1 2, INVx2 1, AO22x1 1, BUFx2 1 as a delay cell (1,552 of 1,560 left) |
| cells of 1.2 moved, removed, resized | 0, 0, 0; 652 fillers gave way and 45 were added |
| nets rerouted | 219 whose pins changed and 24 neighbours |
| masks changed | M1 to M5 and V1 to V4. V5 and M6 to M9 unchanged |
| M5 | changed on 2 clock leaf nets, and on 7 signal nets named in `eco/eco2_m5_nets.txt` |
| clock sinks added | 10 hclk leaves gained 1 to 6 sinks each (27 to 31 sinks, 64 allowed); insertion and skew as in 1.2 |
| scan chains | all 30 new registers in chain 9: 1,578 flops against 1,548 or 1,549 (1.9%) |
| flow timing, before and after | equal: setup +14.2 / +63.5 / +290.0 ps (gen5 / gen4 / shift, SS), hold +7.4 ps (FF) |
| new paths | setup +63.1 ps (gen5, SS), hold +8.2 ps (shift, FF), after 4 delay cells on the paths from tl_rq_hdr (-7.2 ps before) |
| equivalence of the ECO netlist | EQUIVALENT to the patched RTL, with scan_en held at 0; against the 1.2 RTL no proof (INCONCLUSIVE, exit 2) |
| patched bench | 27 of 27 runs pass on the patched RTL; errors_config fails on the 1.2 RTL |

The ECO has its own sign-off configuration, `signoff/durban_cmb_eco2.toml`
(durban_cmb-eco2), with the same locked limits. Its design names the patched
RTL and bench, and its [frozen] table holds the ECO layout to the 1.2 layout:
ports, pins, pin order, outline, placement and clock tree, with V6 to M9
unchanged, and it lets through the 30 new registers as new clock sinks.
Fillers are not held by the command, and M5, V5 and M6 are held by the
project's layer check (`make eco2-route-check`), because the command keeps
whole layers. Its goals hold cells moved, removed and resized at 0, cells
added at 132 and nets rerouted at 280, bounds derived from the patch list
before the layout run (Durban-CMB plan, section ECO bounds).

Its whole sign-off run on the ECO layout, signoff-eco2
(`runs/signoff-eco2.rst`), ended in **SIGNOFF PASS** with 31 checks, frozen
13 of 13, cells added 96 and nets rerouted 243, and recorded its figures in
`runs/signoff.csv`. Its timing equals that of 1.2: setup +37.8 / +65.9 /
+569.2 ps at SS in gen5 / gen4 / shift, hold +7.4 ps at FF, IR drop 2.64%,
94.77 mW. The project's checks passed on the ECO layout (eco2-1): the layer
and cell check, the floorplan and scan check with the new chain list and the
spares used, the clock tree check, scan shift through all 16 chains,
four-state, commit latency, doorbell order, cells, the clock mux bench and
the views checks against signoff-eco2.

The hand-off views of 1.3 are in `views/1.3`, held by the ECO's rebuilt
check. Those of 1.2 are in `views/1.2` and those of 1.1 in `views/1.1`, each
held by its own configuration.

Its release run, release-1.3b (`runs/release-1.3b.rst`), was `make signoff`
from a clean clone of commit 25090c1 (tag v1.3), with the lock beside the
clone and an empty HOME. It rebuilt the three layouts from the committed
files, signed off the base and the fix side by side and then the ECO, each
with the release bars, and ran every configuration's project checks. It took
3 h 27 min and ended in **SIGNOFF PASS** for all three:
durban_cmb (31 checks), durban_cmb-eco1 (32) and durban_cmb-eco2 (32). The
record check passed 21 of 21 in each, and rebuilt 8 of 8 in each, holding
`views/1.1`, `views/1.2` and `views/` equal to the views built. Every project
check passed on all three layouts, among them the ECO's layer and cell
check, the equivalence of the ECO netlist to the patched RTL and the patched
bench failing on the RTL of 1.2. Open: nothing is listed in
`signoff/pending`; the weak points of the ECO are listed below under Misses and
weak points.

An earlier release run of the same release, release-1.3
(`runs/release-1.3.rst`, commit 342f162), ran three sign-offs side by side,
ran out of memory and did not complete; from commit 20a35a9 to 379871b, `make
signoff` ran two sign-offs side by side and the others after them. In release-1.3b the
least available memory was 8.1 GB.

## Release 1.2

Version 1.2 is commit 3321ecf, tagged v1.2. It is metal fix 1 on the routed
layout of release 1.1, and changes two register behaviours (Durban-CMB
interface, section Registers):

- A CfgWr0 to ERR_UR or ERR_DROP clears the count only when its First DW BE
  enables byte 0 or byte 1. With neither enabled it changes nothing, and an
  error counted in that cycle counts as usual. In 1.0 and 1.1 any CfgWr0 to
  a counter cleared it, First DW BE 0000 included, against the PCI Express
  Base Specification's rule that a write with no byte enabled has no effect.
- BLOCK_ID[7:0] is the layout revision: 0x01 for the base layers of 1.0 and
  1.1, 0x02 after this fix, so BLOCK_ID reads 0x434D_4202.

The fix is made as an ECO. rtl/ stays as locked and make still rebuilds the
1.1 layout unchanged. The RTL, reference model and bench changes are patches
in `eco/`, which make applies to a copy under `build/eco1/src`, and a
scripted stage changes the routed 1.1 database (Durban-CMB plan, section
Metal fix 1). Its figures, from run eco1-1 (`runs/eco1-1.rst`):

| figure | eco1-1 |
|---|---|
| registers that the fix changes | 34 of the 452 of the register file, found and after the patch proved equal by the solver |
| spare gates used | AO21x1 1, INVx2 1, AND2x2 1, all of cluster 01_04 (1,557 of 1,560 left) |
| load pins moved | 5, one of them to an existing net (BLOCK_ID bit 0) |
| cells added, removed, resized, moved | 0, 0, 0, 0 |
| nets rerouted | 14 (13 whose pins changed and one neighbour) |
| masks changed | M1 to M4, and M5 and V4 for one 2.2 um step of the AO21 output. V5 to M9 unchanged |
| setup of the changed registers, gen5 at SS | +206.8 ps before, +206.2 ps after |
| hold of the changed registers at FF | +43.6 ps before and after |
| paths through the new nets | +253.8 ps setup (gen5, SS), +89.0 ps hold (FF) |
| equivalence of the fix netlist | equal to the patched RTL; against the base RTL no proof (INCONCLUSIVE, exit 2) |
| patched bench | 27 of 27 runs pass on the patched RTL; errors_config fails on the base RTL with 20 failures |

The fix has its own sign-off configuration, `signoff/durban_cmb_eco1.toml`
(durban_cmb-eco1). It includes the same locked limits, names the patched RTL
and bench, holds the fix layout to the routed 1.1 layout by a [frozen] table
(ports, pins, pin order, outline, base layers and clock tree, with V5 to M9
unchanged) and bounds cells added, removed, resized and moved at 0 and nets
rerouted at 14. Its whole sign-off run on the fix layout, signoff-eco1
(`runs/signoff-eco1.rst`), ended in **SIGNOFF PASS** with 31 checks, frozen
14 of 14 and nets rerouted 14, and recorded its figures in
`runs/signoff.csv`. Its timing equals that of 1.1: setup +37.8 / +65.9 /
+569.2 ps at SS in gen5 / gen4 / shift, hold +7.4 ps at FF, IR drop 2.64%,
94.71 mW. The project's checks passed on the fix layout: the floorplan and
scan check with the spares used, the clock tree check, scan shift,
four-state, commit latency, doorbell order, cells, clock mux and the views
checks.

The hand-off views in `views/` are now the fix layout's, held by the fix's
rebuilt check. The views of 1.1 are in `views/1.1`, held by the base
configuration's. Both have the same abstract and constraints, and the timing
models differ by 0.01 ps here and there.

Its release run, release-1.2 (`runs/release-1.2.rst`), was `make signoff`
from a clean clone of that commit with the lock beside it. It rebuilt the
base layout byte for byte equal to final-6 (DEF and netlist), made the fix
byte for byte equal to eco1-1, and signed off both layouts side by side with
the release bars. It took 1 h 52 min and ended in **SIGNOFF PASS** for both:
durban_cmb-eco1 with 32 checks (lock, frozen, rebuilt and record among them)
and durban_cmb with 31. signoff/pending is empty. Every project check passed
on both layouts. The record in `runs/signoff.csv` was renewed before the
release commit for each configuration, by record-1.1 for the base and by
signoff-eco1 for the fix, and both record checks passed 21 of 21.

Closed: the fix, its sign-off configuration and its checks, the views of 1.2
and 1.1, and the release run. Open: nothing is listed in `signoff/pending`.
The weak points below stand as written.

## Release 1.1

Version 1.1 is commit eb08794, tagged v1.1. It is built from the frozen RTL
and readies the layout for changes made on its database:

- Spare cells. 60 clusters of 26 gates and three tie cells stand on a 10 x 6
  grid over the core: inverters, NAND2, NOR2, AND2, OR2, AO21, AOI21, OAI21,
  OAI22, AO22 (serving as a multiplexer) and a buffer, inputs tied low,
  outputs open, held from repair. No row point is farther than 22.1 um from a
  cluster, and a change of 50 gates finds them within 30 um at 96.5% of row
  points (at least 26 at the core's corners). There are no spare flops
  (Durban-CMB plan, section Spare cells). The spares add 1,740 cells and
  154.0 um2 (0.29% of the core).
- Clock roots. Each clock mux now stands 40 um from its port buffers, and the
  tclk pin drives a clock buffer on the clock layers. Every mux and clock gate
  pin reads at most 18.1 ps at TT, where the fclk gate read 152.8 ps in 1.0,
  and the fclk insertion fell from 317.1 to 222.9 ps. The clock tree check
  holds every mux clock pin to 60 ps at TT and fails on the 1.0 layout.
- A flow that passes its own checks. `make cts` passes the clock tree check,
  whose tree-stage estimate now lies 8 to 10 ps above the routed insertion
  (76 ps on final-2), and `make route` and the routed layout pass it too.
  Make rebuilds a stage when the content of its sources changes.

Its release run, release-1.1 (`runs/release-1.1.rst`), was `make signoff`
from a clean clone of that commit. It rebuilt synthesis, the layout to GDS and
the hand-off views, byte for byte equal to final-6, ran the whole sign-off
with the release bars, and then ran the project's checks. It took 2 h 8 min
and ended in **SIGNOFF PASS** with 30 checks passed and `signoff/pending`
empty. The lock check had nothing to compare there, because the clone stood
without the lock beside it, and it passed when run alone on the same clone
afterwards. Every project check passed: route_check with the spare cell and
clock root rules, commit latency, four-state, doorbell order, scan shift,
cells, clock mux, and the views checks. The sign-off's rebuilt check held the
committed views in `views/` equal to the ones the run built, and its record
check held the run's figures within 2% of the record of release 1.0. The
command refuses to record in a release run, so the record was renewed from
final-6 by a run of its own (record-1.1, `make signoff-record` then, `make signoff-base-record` now) and committed
after the release commit (commit 3207c75). Its figures equal those of the
release run.

The 1.0 margins held, except the IR drop, which rose a little. Both rails'
worst points sit at an hclk tree buffer over bank 2, and the hclk tree has
119 more buffers than in 1.0, with 0.9 mW more power in all.

| figure | release-1.0 | release-1.1 |
|---|---|---|
| setup, gen5 at SS | +37.6 ps | +37.8 ps |
| hold at FF | +7.1 ps | +7.4 ps |
| IR drop, VDD / VSS | 2.61% / 2.26% | 2.64% / 2.47% |
| register clock pin slew at TT | 30.0 ps | 27.7 ps |

Closed: the RTL, the bench and its figures, the layout in gen5, gen4 and
shift with spare cells, the hand-off views with their checks, the integration
notes and the ordering models as built. Open: nothing is listed in
`signoff/pending`. The items that the release run did not run, and the weak
points below, stand as written. [tools/README.rst](tools/README.rst) lists
the tools that run each step, with their versions.

The RTL is frozen at commit 2687233. The outline that the 53% starting
utilization gave:

| figure | value |
|---|---|
| die | 293.76 x 185.22 um, 54,410.2 um2 |
| core | 289.44 x 180.90 um, 52,359.7 um2 |
| utilization at the floorplan | 53.3% (cells with scan flops and macros) |
| utilization of the routed layout | 56.34% (cells, spares, taps and macros, final-6) |

The planned size was an estimate of about 50,000 cells. As built a stored bit
takes about 3.5 cells and a tracker entry about 1,040 at the lowest accepted
depth of 16, so the planned size is corrected to the synthesis of the frozen
RTL, 83,313 cells, within the limits' ceiling of 100,000 (Durban-CMB plan,
section Corrected planned size). The layout holds 98,709 cells of the design
and 1,740 spare cells. The project's cell check holds the design's cells to
that ceiling and counts the spares beside them, since they carry no function.
With them the layout holds 100,449 cells.

## Misses and weak points

- The hand-off constraints are written by OpenROAD's timer from the routed
  DEF, not by the place-and-route tool that writes the other views, because
  the latter picked another fclk reference register than the sign-off (tools
  README, section Hand-off views). A chip flow must read each corner's own
  file: the files of one mode differ only in their reference registers, and
  a file read at another corner than its own was not timed here.

- An east read of a bank waits while west writes to that bank arrive back to
  back, and the wait has no bound (Durban-CMB interface, section AXI4
  subordinate). Under the throughput load east reads run 0.5 to 3% slower
  than on 1.3. Bounded forms of the rule (the east read wins after one to
  three losses) brought the west stalls back.
- The repairs for frst_n and pf_flush_req rest on the asynchronous-input
  check and the RTL structure, not on a simulation with delays. The check
  reads the RTL, not the netlist, and takes the synthesized netlist to match
  through the equivalence proof. It cannot see that a counter without reset
  is dead once its valid flag is cleared, so such registers were mended
  rather than argued.
- For 1 or 2 edges after frst_n asserts, before the synchronous copies
  follow, a W beat or a back-end B can enter a crossing FIFO that its pin did
  not transfer. The other side's copy holds that FIFO first, so it is dropped.
  This was argued on cycle counts and not simulated with delays.
- The flush-base case accepts either base for the first burst when the
  CfgWr0 still waits for its completion at the start of the flush. It holds
  one base for the whole flush and the new one for the next.
- The doorbell-queue case reaches the full queue of eight only with the
  ingress timing of 1.4, and the bench does not see the count itself.
- Mutant 14 of the 1.4 draw rests partly on reading the RTL: the step from the
  second hclk edge of a power-on reset to the ports is not proved.
- The ordering model holds a doorbell queue of three and one doorbell at the
  ingress, where the RTL has eight and three (Durban-CMB ordering model).
- The last sign-offs of 1.1 to 1.3 (signoff-4, signoff-eco1-2 and
  signoff-eco2-2, `runs/rel14.rst`) ran on layouts rebuilt byte for byte
  against release-1.3b, but not as one `make signoff` from a clean clone:
  they ran two at a time beside the 1.4 runs in the working build folder.
  Their function lanes (coverage and mutants on the 1.1 RTL, the benches of
  the patches on the RTL before each) last ran in CI at commit 379871b.

- The ECO of 1.3 changes M5 on seven signal nets that gain loads in the
  crowded west corner, beside the two clock leaf nets that the aim allowed.
  The router extends their M5 trunks, and held to M4 it moves those trunks
  down instead (`runs/eco2-1.rst`). V5 and M6 to M9 are unchanged.
- All 30 new registers joined chain 9, which is now 1.9% longer than the
  others. A load of it takes 15.8 us at tclk.
- The patched bench sees a request held in the input register's skid entry
  by tl_rq_ready falling, which it does only when the skid entry fills. The
  runs on RTL copies with the bypass tag, the skid hold or the queue read
  entries broken were made in scratch folders and are not committed.
- The ECO's hold sessions load the fast corner only; the setup of the four
  new delay cells is read in the final reports of eco2-1 and in the
  sign-off.
- release-1.3b had no earlier build beside it, so its layouts were not
  compared byte for byte with those of final-6, eco1-1 and eco2-1. The
  rebuilt checks (views equal to the committed ones), the record checks and
  the layer check's lists hold them; the record gives the files' SHA-256
  for the next run to compare.
- The derivation of the ECO compares next states by simulation, over 32,768
  patterns and again over 32,768 others. The proof is the equivalence check
  of the ECO netlist against the patched RTL.
- Against the RTL of 1.2 the equivalence checker gives no proof of the ECO
  netlist and no counterexample either (INCONCLUSIVE, exit 2), as for the
  metal fix against the base RTL. The bench on the 1.2 RTL and the
  derivation's comparison show the difference.
- Metal fix 1 changes M5 and V4 as well as M1 to M4: the new AO21 output
  takes a 2.2 um step on M5 with two V4 cuts. Four other ways of routing
  kept no better (`runs/eco1-1.rst`). V5 to M9 are unchanged.
- The equivalence checker gives no proof of the fix netlist against the base
  RTL, but no counterexample either (INCONCLUSIVE, exit 2). A run made by
  hand with the resets named ended the same way. The solver's
  register-by-register comparison and the bench show the difference.
- The patch search compares the registers of u_regs only, because the RTL
  patch changes only cmb_regs, whose outputs are all registers. A patch of
  another module needs its own scope in `eco/eco1_settings.tcl`.
- On the base RTL the patched bench stops at its 20th failure, so the two
  ERR_DROP cases with First DW BE 1100 are not seen to fail there.
- The run with a cluster short of AO21 and AND2 spares (`make eco1-shortage`)
  routes clean, but its spares 27 um away bring M6 and V5 wire on four nets,
  which the fix's configuration would refuse (`runs/eco1-shortage.rst`).

- The bench catches 28 of 30 and 19 of 20 mutants of the sign-off's draw
  (release-1.1, as in release-1.0 and func-4 at commit 4f56691). It checks that a macro is enabled only for an
  access, which catches mutant 104 (a byte-valid macro enabled in idle
  cycles), and it sends write bursts with WLAST left low on the last beat,
  which catches mutant 100 (the AXI write burst length never loaded, so from
  the draw's all-ones start a burst ends on WLAST alone). Three survivors
  remain, each with a proof in `tests/cases/mutants/run.sh`
  (`make check-mutant-proofs`; Durban-CMB plan, section Mutants):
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
- The macro-enable watch sees the macro pins only, so a bank that reads both
  of its macros in an idle cycle would pass it.
- Hold margin is +7.4 ps at FF in sign-off's timing (release-1.1).
- The layout holds 100,449 cells with its spares, over the 100,000 of the
  limits' ceiling, which the cell check holds on the design's 98,709 cells.
- A change that needs a new register can't be made in metal only, because
  the block carries no spare flops.
- The spare clusters' tie cells drive 20 inputs each, more than repair would
  leave on one tie cell. They are held from repair, and the sign-off's
  electrical check passes on them.
- Moving the fclk mux to the east edge lengthened tclk's path to it, and the
  layout needs 341 more hold buffers than final-5, most of them for shift.
- The clock tree check runs five timing sessions and takes about six minutes
  on the routed layout.
- The DRC deck runs on a sample of the die's windows (114 of 570), as the
  sign-off draws them.
- The crossings check does not search scan paths, so the lockup latch's
  crossing rests on the shift-mode timing and the scan shift simulation.
- Make rebuilds a stage when the content of one of its sources changes, as
  recorded by a hash under `build/content/`, or when a stage before it is
  newer, so the file dates of a fresh clone do not matter. A restored build
  folder must keep its dates (`cp -a`, `tar`), and make does not follow the
  tools, the platform files under `$FLOW_HOME` or the environment.

## Building and testing

The test command, which continuous integration runs (`.ci/run`), is

    make ci

It runs four lanes side by side, all on release 1.4 but the last. The first
runs the sign-off command's lock, design, bench, coverage and mutant checks
on the 1.4 copy, the revision patch check, the 1.4 bench on the RTL of 1.3,
where its repair runs must fail, and the clock mux bench. The second runs the
asynchronous-input check on 1.4, on its own cases, on 1.3 and on its fault
copy, and the commit latency, doorbell order and four-state checks on the 1.4
RTL. The third takes the 1.4 sources through synthesis and placement with
the floorplan, scan and constraint checks in every mode, the equivalence
proof of the placed netlist, the early sign-off and the cell check of the
placement. The fourth takes the sources of the stopped 2.0 trial through its
configuration's lock, design and bench checks, gated synthesis and placement
with the same checks, the equivalence proof of the placed netlist with the
synthesis hints, the early sign-off, and the four-state run of the gated
netlist with its fault. Nothing of 1.1 to 1.3 runs in CI. Other targets:

Release 1.4, the design:

| target | what it does |
|---|---|
| `make signoff` | the release run: the 1.4 layout and its views from a clean checkout, the 1.4 sign-off with the release bars, then the project's checks on the 1.4 layout and netlists (`make rel14-checks`) |
| `make signoff-record` | renews the rows of 1.4 in `runs/signoff.csv` from the checks that give the recorded figures, in a sign-off run of its own (`make rel14-signoff-record`) |
| `make rel14-source`, `make rel14-bench`, `make rel14-bench-base`, `make rel14-revision-check` | the 1.4 copy in `build/rel14/src`, its bench, the same bench on the RTL of 1.3 (where its repair runs must fail), and the check of the revision patch |
| `make rel14-synth` (also plain `make`), `rel14-place`, `rel14-cts`, `rel14-route`, `rel14-gds` | synthesis at 1.0 ns, floorplan, placement with scan chains, clock trees, routing and GDS of 1.4 in `build/rel14/` |
| `make rel14-views`, `make rel14-views-update` | the hand-off views of the 1.4 layout (GDS, abstract LEF, netlist, SPEF at SS and FF, Liberty for gen5 and gen4 at SS and FF, an SDC for each mode at SS, TT and FF), and the copy of the LEF, models and SDCs into `views/` |
| `make rel14-signoff`, `make rel14-checks` | the 1.4 sign-off (`signoff/durban_cmb_rel14.toml`) followed by the project's checks: route and clock tree, commit latency, four-state, doorbell order, scan shift, cells, clock mux, the views checks and the equivalence of the routed netlist |
| `make check-views` (with `SYNTH_DIR`, `PNR_DIR` of 1.4 and `VIEWS_SIGNOFF=` a sign-off run of the same layout) | the hand-off SDCs against the sign-off's slack, every endpoint of every mode and corner, and the models' port arcs against the budgets |
| `make rel14-check-commit-latency`, `rel14-check-four-state`, `rel14-check-doorbell-order`, `make check-clock-mux` | write-to-commit latency, four-state, doorbell order on the 1.4 RTL, and the clock mux bench (pulse width and restart time) |
| `make rel14-check-async-inputs`, `rel14-check-async-inputs-base`, `rel14-check-async-inputs-fault` | the asynchronous-input check on 1.4, on 1.3 (where it must list the known registers) and on a fault copy of 1.4 |
| `make rel14-equivalence`, `make rel14-check-mutant-proofs` | the proof of a 1.4 netlist against the 1.4 RTL (`NETLIST=` another netlist of the run), and the verdicts on the survivors of the 1.4 mutant draw (not in CI) |
| `make rel14-pin-places`, `make rel14-outline-reference` | the pin places and the outline reference of the frozen check, written from the routed 1.3 DEF (`build/eco2/pnr`, built at commit 379871b) |
| `make pin-table`, `make outline-picture` | the pin list of a routed DEF and the outline picture of this page (`PNR_DIR=` the layout) |
| `make model` | the Murphi models of the ordering protocol (needs rumur; not in CI) |

Releases 1.1 to 1.3, outside make signoff and CI, to be run at commit
379871b:

| target | what it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `layout`, `views`, `views-update` | the base flow on rtl/ into `build/synth/` and `build/pnr/`, its views, and their copy into `views/1.1` |
| `make equivalence`, `make bench`, `make checks`, `make check-mutant-proofs` | the proof of the last base netlist, the bench, the project's checks and the mutant proofs on rtl/ |
| `make signoff-base`, `make signoff-base-record`, `make early`, `make ci-base-function` | the 1.1 sign-off with its project checks, its record run, its early sign-off, and its function checks with coverage and mutants |
| `make eco1-source`, `eco1-synth`, `eco1-patch`, `eco1`, `eco1-views`, `eco1-views-update` | metal fix 1: the patched copy, its synthesis, the patch list, the fix layout (`build/eco1/pnr/`), its views and their copy into `views/1.2` |
| `make eco1-bench`, `eco1-bench-base`, `eco1-equivalence`, `eco1-checks`, `eco1-check-views`, `eco1-timing`, `eco1-shortage`, `eco1-signoff`, `ci-eco1` | its benches, proofs, checks, the run with a spare shortage and its sign-off |
| `make eco2-source`, `eco2-synth`, `eco2-patch`, `eco2`, `eco2-views`, `eco2-views-update` | the ECO of 1.3: the copy with both patches (also read by the 1.4 checks), its synthesis, the patch list, the ECO layout (`build/eco2/pnr/`), its views and their copy into `views/1.3` |
| `make eco2-bench`, `eco2-bench-base`, `eco2-equivalence`, `eco2-route-check`, `eco2-checks`, `eco2-check-views`, `eco2-timing`, `eco2-signoff`, `ci-eco2` | its benches, proofs, layer and cell check, project checks and sign-off |

The stopped 2.0 trial:

| target | what it does |
|---|---|
| `make rev2-source`, `make rev2-synth`, `make rev2-bench`, `make rev2-revision-check` | the 2.0 copy with the three patches in `build/rev2/src`, its gated synthesis, its bench, and the check of the revision patch |
| `make rev2-place`, `rev2-cts`, `rev2-route`, `rev2-views` | the 2.0 layout in `build/rev2/pnr` and its hand-off views |
| `make rev2-signoff`, `make rev2-checks` | the 2.0 sign-off (`signoff/durban_cmb_rev2.toml`) and the project's checks on the 2.0 layout and netlists |
| `make rev2-equivalence`, `rev2-equivalence-fault`, `rev2-check-four-state-netlist`, `rev2-check-four-state-netlist-fault` | the proof of a 2.0 netlist with the synthesis hints, and the four-state netlist runs, each with the fault copy that must fail |

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, Python 3 with NumPy, the Z3 solver (for the
fix's patch), Yosys with read_slang (for the asynchronous-input check),
SymbiYosys (for the mutant proofs, not in CI), the tools named in
[tools/README.rst](tools/README.rst), and the installed sign-off command
`signoff`, which judges the design and is not part of this repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `durban_cmb` (the RTL of the base layers, as locked) |
| `eco/` | the metal fix and the ECO of 1.3: RTL and bench patches (which the 1.4 copy is made from), make rules and settings (outside the build) |
| `rel14/` | release 1.4: the RTL, bench and revision patches, make rules, and the pin places and outline reference of 1.3 |
| `rev2/` | the clock gating trial (2.0): the revision patch, make rules, the gate exclusions, the flow's shift constraints and the pin order of 1.3 |
| `tb/` | top-level testbench, reference model, macro models |
| `tests/cases/` | the project's own checks |
| `model/` | Murphi models of the merge-and-order protocol |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/`, `checks/` | layout scripts and the layout checks |
| `tools/` | everything that names a tool of the flow |
| `signoff/` | sign-off configurations of the base, the fix, the ECO, 1.4 and the 2.0 trial, their common part, locked limits, open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `views/` | the committed hand-off views of 1.4 (abstract, timing models, constraints for each mode and corner), and those of 1.1 to 1.3 in `views/1.1` to `views/1.3` |
| `runs/` | the table of runs and a record of each run that decided something |
