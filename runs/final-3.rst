Mixed scan chain and buffered clock mux flops
=============================================

final-3 is the frozen RTL of commit 2687233 rebuilt from a clean checkout of
commit 65677ee (``make layout``, synthesis included, into
``build/final3``). Two flow changes went in ahead of it.

Scan. The chains of final-2 kept to one clock tree each and were 15.1% apart,
because the fclk tree holds only 2.26 chains' worth of flops. The stitching
stage now fills 13 chains from the hclk tree and 2 from the fclk tree, and
puts what is left of both into one mixed chain. Its fclk segment (the 401
westmost fclk flops) comes first and ends in a lockup latch, a DLLx1 placed
beside the segment's last flop. The tree stage then hangs the latch on that
flop's own leaf (``clknet_leaf_1__08302_``). The 1,148 hclk flops nearest to
the latch follow it. All 16 chains hold 1,548 or 1,549 flops.

Clock mux flops. On final-2 the fclk mux's two synchronizer flops hung on the
220 um wire from the fclk port buffer, and sign-off read 164.2 ps of slew at
their clock pins at TT (limit 60). The tree builder builds from the mux's OR
gate and leaves everything ahead of it, so the port wire is the tree stage's
business. final-2 had mended it with an ECO on the routed database. That cost
a second detailed route and left the placement to a script that locks every
other cell. The tree stage now does it instead. Any mux flops standing more
than 50 um from their port buffer get a buffer beside them. This covers the
pclk5 and pclk4 muxes as well. Their flops stood 100 um from their port
buffers and read 40.3 and 39.9 ps at TT on final-2, which passes but comes
from the same cause. The routed ECO stage is gone from ``make route``.

Result
------

=====================================  ========  ========
figure (ps, slow corner unless fast)   final-2   final-3
=====================================  ========  ========
gen5 setup WNS                         +12.1     +17.6
gen4 setup WNS                         +33.6     +30.8
shift setup WNS                        +477.7    +439.8
hold WNS, fast corner                  +6.4      +9.6
fclk insertion (routed)                321.6     432.3
fclk skew                              27.1      30.4
hclk insertion and skew                288 / 46  305 / 54
scan chains                            1,520 to  1,548 to
                                       1,749     1,549
=====================================  ========  ========

The floorplan and scan check under the new rule, the scan shift simulation
through all 16 chains, and the cell, commit latency, doorbell order,
four-state and clock mux checks all passed on final-3. The clock tree check
failed on the fclk insertion (432.3 ps against 350)::

  FAIL  gen5 fclk: register latency 192.9 to 432.3 ps (insertion limit 350), skew 30.4 ps (limit 80)

Cause. The port net had lost its register clock pins to the new buffer, so
the repair of global routes treated it as a data net. It put a BUFx3 (RVT)
into the 220 um wire, at 139 ps of delay and 120 ps of slew::

     1   29.9   19.3   19.5   26.8 ^ fclk_port_buffer61733/Y (BUFx12f_ASAP7_75t_SL)
     2   20.8  120.2  139.1  165.9 ^ load_slew76099/Y (BUFx3_ASAP7_75t_R)
     1    0.8   14.0   48.5  214.4 ^ u_fclk_mux/u_icg_fclk/GCLK (ICGx2_ASAP7_75t_SL)

Fix (commit 0df9267). The tree stage marks the three port nets as not to be
touched by later repair, and the mux flops' buffer is a BUFx4f, which loads
the port wire less than the BUFx12f did. final-4 is rebuilt from the tree
stage on with this change.

A partial sign-off run on final-3 (judge-3: structure, crossings) passed
structure with the latch listed. crossings failed one item, because the entry
that named the latch matched no crossing::

  fail other/scan_lockup_latch: scan_lockup_latch: matches no crossing that an earlier entry has not taken
  note: scan_in[15] is taken as 0, so paths along the scan chains are not searched

The crossings check holds the scan inputs at 0 and searches no scan path, so
the latch has no crossing to list. The entry was dropped (commit 9bfee3a). The
rest of judge-3 (slack, clocks, electrical) was stopped unfinished once
final-3 was known to be replaced.
