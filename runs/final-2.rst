Full flow on the frozen RTL
===========================

The gate-level bench of the sign-off command fails on the layout of final-1
from random register starts. In Gen4, hclk stays stopped through power-on
reset, because the clock mux starts only after por_n rises. The hclk side of
each crossing FIFO then keeps its power-up handshake state, and a random
acknowledge there ends the fabric side's reset handshake early. One stale
doorbell and one read beat then leave the east port 9 ns after por_n::

  fail final/test=por: fails from seed1, seed2, seed3, ones: BENCH FAIL 79.326 ns
       por: an east valid is high before the memory could be cleared after por_n
  fail final/test=latency_gen4: fails from seed1, seed3: ...
  fail synth/test=flush_gen4: fails from seed3: ...

The RTL fails in the same way from random starts (4 of 10 for test=por). The
bench's own runs started every register at zero, which is why they did not
show it. We made three changes (commits 47b6907 to e85eb6e):

- The FIFO's request and acknowledge flops are kit flops with asynchronous set
  and reset, taken straight from each side's east reset synchronizer, so both
  sides are in a known handshake state while any clock is stopped.
- A side also holds while it sees the other side's request, so a request and
  a released acknowledge that arrive on different edges leave no gap.
- The bench model of that flop applies a reset held from time 0 at once, and
  ``make bench`` repeats por, latency_gen4 and flush_gen4 from four random
  starts and all ones.

We rebuilt the block from the RTL of commit 2687233 (``make layout
SYNTH_DIR=build/final2/synth PNR_DIR=build/final2/pnr``), with the SRAMs now
streamed as empty cells into the GDS (commit a30a47b, see signoff-2). The
chain took about 9 minutes on 4 threads (8 for detailed routing).

Result
------

Each mode and corner was timed in a session of its own, with the parasitics
extracted from the routed layout.

=====================================  ========  ========
figure (ps, slow corner unless fast)   final-1   final-2
=====================================  ========  ========
gen5 setup WNS                         +27.6     +12.1
gen4 setup WNS                         +34.4     +33.6
shift setup WNS                        +585.2    +477.7
hold WNS, fast corner                  +8.6      +6.4
=====================================  ========  ========

The worst gen5 path runs from the ingress header register through the queue
table lookup into ``u_ingress/west_queue[3]``, with its capture clock 40 ps
earlier than its launch clock::

  266.5  266.5   clock network delay (propagated)
  ...
         1171.9   data arrival time
  225.8 1225.8   clock network delay (propagated)
           12.1   slack (MET)

=========================================  ==============================
figure                                     final-2
=========================================  ==============================
cells after synthesis                      83,313
cells in the layout (no taps or fill)      97,289
SLVT share of the layout's cells           2.07%
utilization (cells, taps, macros)          55.97% (53.3% at the floorplan)
die                                        293.76 x 185.22 um
core                                       289.44 x 180.90 um (52,360 um2)
hclk insertion and skew (gen5)             288.4 ps and 46.0 ps
fclk insertion and skew                    321.6 ps and 27.1 ps
router violations                          0
scan chains                                14 on hclk (1,520),
                                           2 on fclk (1,749)
=========================================  ==============================

The insertion and skew come from ``make route_check`` (the clock tree check
on the routed layout), the cell figures from ``make check-cells``, and the
chain figures from the floorplan check. The scan shift simulation shifted
every chain of the routed netlist (``make check-scan-shift``, pass).

Not met or not checked
----------------------

- The chains of the two trees are 15.1% apart (1,520 against 1,749 flops)
  against 5%. The fclk tree holds 3,498 of 24,778 scan flops, 2.26 chains'
  worth.
- The 28 handshake flops of the crossing FIFOs have asynchronous set and
  reset and, like the reset synchronizers and the clock muxes' flops, are not
  on a scan chain.
- The gen5 setup margin is 12.1 ps, and the fast-corner hold margin 6.4 ps.

Checks seen to fail
-------------------

Two of the layout checks were run once on a damaged copy of final-2's inputs
(files under ``build/badinput``, not kept):

- ``tests/cases/cells/cells_check.py`` on the final DEF with every RVT cell
  renamed to its SLVT twin: ``FAIL: layout SLVT share 96.48% over 32%``, exit 1.
- ``tests/cases/scan_shift/run.sh`` with two neighbouring flops of chain 9
  swapped in the chain list: ``ERROR chain 9 step 0: expected
  u_ingress/np_entries[219]$_DFFE_PP_, reached u_ingress/np_entries[885]$_DFFE_PP_``,
  exit 1.

The commit latency, doorbell order, four-state and clock mux checks are planted
with a fault in every whole sign-off run (signoff-2, faults 5 of 5).
