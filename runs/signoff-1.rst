First whole sign-off run
========================

We ran the sign-off command over the layout of final-1 (RTL of commit
c188433), every mode and corner, on 4 cores::

  signoff run signoff/durban_cmb.toml -D synthesis=build/final/synth \
    -D layout=build/final/pnr -j 4 --out build/signoff/full-1

The run had not finished when this record was written. The checks below had
their verdict; the others were still running (the DRC deck had read 44 of its
114 windows after 56 minutes, 51 after 70), so they have no result here.

Checks with a verdict
---------------------

===========  =======  ===============================================
check        verdict  note
===========  =======  ===============================================
lock         pass
design       pass
size         pass     82,825 cells against 1.5 x the 100,000 ceiling
rtl, equiv   pass     routed netlist against the RTL and synthesis
bench        pass     18 of 18 items on the RTL
coverage     pass     lines and branches
lvs          pass     7 of 7
grid         pass     7 of 7
placement    pass     4 of 4
macros       pass     11 of 11
parasitics   pass
corners      pass     14 of 14
electrical   pass     19 of 19, port buffers on the clock ports too
slack        pass     63 of 63, every mode at SS and FF
power        pass     6 of 6, 94.2 mW on the workload at SS
ir           pass     2 of 2, VDD 16.3 mV (2.59%), VSS 13.9 mV (2.20%)
structure    fail     axm_bid[3:0] unread (see below)
crossings    fail     4 items (see below)
antenna      n/a      the kit has no antenna rules
===========  =======  ===============================================

The worst paths that the timing check reports::

  gen5  SS setup +0.1206 ns  hold +0.0469 ns    FF setup +0.3953 ns  hold +0.0130 ns
  gen4  SS setup +0.1955 ns  hold +0.0469 ns    FF setup +0.4464 ns  hold +0.0130 ns
  shift SS setup +0.6809 ns  hold +0.0707 ns    FF setup +0.8421 ns  hold +0.0212 ns

Structure and crossings
-----------------------

The two failures were missing entries of the configuration, not faults of the
netlist::

  fail unread_input: 4 unread inputs not listed ...: axm_bid[0], axm_bid[1], axm_bid[2], axm_bid[3]
  fail unlisted/gen5: 3 crossings with no [[crossing]] entry: u_flush.axm_wstrb[1] (fclk)
       to scan_out[13] (pclk5), u_reset_h_por.u_stage2 (pclk5) to u_sync_fabric_status.stage1[2] (fclk)
  fail synchroniser/u_flush.request_fabric: ... logic between stage 1 and stage 2
       of u_flush.u_sync_release takes east_reads_held (a clear or an enable goes under gated_by)

The write manager ignores the response ID by specification, the fabric status
synchronizer takes the hclk power-on reset, the release synchronizer is cleared
by the hclk east reset, and the fclk scan chain ends at a write strobe flop. We
listed each with its reason (commit aad5f54) and ran the two checks again on
the same layout (``--only structure,crossings --out build/signoff/full-1-cross``)::

  PASS  structure    7 of 7 items passed, 108 s
  PASS  crossings    11 of 11 items passed, 310 s

Not judged in this run
----------------------

drc, routing, clocks, gatesim, mutants, sdc, constrained, exceptions,
goals and faults had no verdict when the run was stopped with the session.
The early run in CI judges sdc, constrained and exceptions on the placed
layout and passes. The mutants pass in CI (29 of 30 and 15 of 20 on the
bench of commit 5c8f2ef, and again in CI at commit aad5f54). DRC, the routing
check and the clock check of the sign-off command are therefore still open
for this layout.

The static drop was judged at SS with the workload's power (94.2 mW), the
macro power of the specification and the feed points on the 40 um C4 grid::

  VDD  Worstcase IR drop: 1.63e-02 V   Percentage drop  : 2.59 %
  VSS  Worstcase IR drop: 1.39e-02 V   Percentage drop  : 2.20 %
