Whole sign-off run on the frozen RTL
====================================

We ran the sign-off command over the layout of final-2 (frozen RTL of commit
2687233, bench of commit db890f6), every mode and corner, on 8 cores, and
recorded its figures in ``runs/signoff.csv``, which the command wrote::

  signoff run signoff/durban_cmb.toml -D synthesis=build/final2/synth \
    -D layout=build/final2/pnr -j 8 --record --out build/signoff/full-3

The run took 143 minutes (00:34 to 02:57), most of it in the timing audits
behind sdc, constrained and exceptions. Its last line::

  SIGNOFF FAIL durban_cmb (not signed off): 28 passed; failed: clocks; not
  applicable: frozen, antenna, rebuilt, levels, record

Checks
------

===========  =======  ==================================================
check        verdict  note
===========  =======  ==================================================
lock         pass
design       pass     14 of 14
size         pass     83,313 cells after synthesis
structure    pass     7 of 7
bench        pass     18 of 18 on the RTL
coverage     pass     100% of lines and branches
mutants      pass     28 of 30 and 17 of 20 caught
gatesim      pass     24 of 24, synthesized and final netlists
equiv, rtl   pass     routed netlist against synthesis and the RTL
crossings    pass     11 of 11
placement    pass     4 of 4, utilization 55.97%
grid         pass     7 of 7
macros       pass     11 of 11
routing      pass     5 of 5, 1,086,824 um of wire
drc          pass     3 of 3 (sampled windows, see below)
lvs          pass     7 of 7, SRAMs as black boxes by their LEF pins
parasitics   pass     3 of 3
corners      pass     14 of 14
slack        pass     72 of 72, every mode at SS, TT and FF
electrical   pass     19 of 19
clocks       fail     21 of 24 (below)
sdc          pass     32 of 32
constrained  pass     26 of 26
exceptions   pass     3 of 3
power        pass     94.2 mW on the workload
ir           pass     VDD 2.60%, VSS 2.03%
goals        pass     6 of 6, the bench figures of the specification
faults       pass     5 of 5 planted faults caught
record       n/a      19 figures written to ``runs/signoff.csv``
===========  =======  ==================================================

The three failed items are one fault seen in every mode at TT::

  fail slew/gen5/TT: 164.2 ps (at most 60), u_fclk_mux/u_fclk_stage1/CLK; 2 of 24826 pins over
  fail slew/gen4/TT: 164.2 ps (at most 60), u_fclk_mux/u_fclk_stage1/CLK; 2 of 24826 pins over
  fail slew/shift/TT: 164.2 ps (at most 60), u_fclk_mux/u_fclk_stage1/CLK; 2 of 24826 pins over

The fclk port buffer stands at the east edge and the fclk mux at the centre of
the fclk sinks, 200 um away, and the mux's two synchronizer flops hang on that
wire, which the tree builder does not buffer. The clock ECO stage
(``flow/eco_clock.tcl``, now the last stage of ``make route``) puts a buffer
beside the mux for the two flops and leaves the ICG on the wire, since a buffer
ahead of the ICG took the fclk insertion from 322 to 374 ps. On final-2 with
the ECO the fclk insertion is 325 ps and its skew 34 ps, setup and hold are
unchanged in the flow's reports, and the router reports no violation. The
sign-off run of clocks, slack, electrical, lvs and equiv on that layout
(``--only``, eco-1) had passed equiv, lvs (7 of 7), electrical (19 of 19) and
slack (72 of 72) when this record was written, and its clocks check was still
running. The whole run on the rebuilt layout is still
to be made, so the item stands in ``signoff/pending``.

Worst slack that the timing check reports, in ns::

  gen5  SS setup +0.0297  hold +0.0215    FF setup +0.2599  hold +0.0091
  gen4  SS setup +0.0297  hold +0.0215    FF setup +0.2690  hold +0.0091
  shift SS setup +0.4905  hold +0.0215    FF setup +0.6414  hold +0.0065

The worst setup path in gen5 and gen4 runs from the axs_bready port (budget on
fclk) into ``u_fifo_b/rd_filled``. The worst hold path is a Gray pointer bit of
the east write FIFO into its first synchronizer stage, in shift at FF.

The static drop was judged at SS with the workload's power (94.2 mW), the macro
power of the specification and the feed points on the 40 um C4 grid::

  VDD  Worstcase IR drop: 1.64e-02 V   Percentage drop  : 2.60 %
  VSS  Worstcase IR drop: 1.28e-02 V   Percentage drop  : 2.03 %

What led here
-------------

The first whole run on final-1 (signoff-1 and a second pass over its remaining
checks) found three faults, each mended before this run:

- drc: 236 markers of M4.S.2 in the sampled windows, every one between an SRAM
  signal pin and the macro's own M4 supply strap 24 nm away. The GDS merge drew
  the SRAMs from their LEF. They are now empty cells, as the platform has no
  layout for them, and the sign-off takes them as black boxes by their LEF pins
  (commit a30a47b).
- gatesim: from random register starts, one stale doorbell and read beat left
  the east port 9 ns after por_n in Gen4 (R21 in the design review; fixed in
  the crossing FIFOs, commits d8f9350 and 2687233).
- gatesim: test=por failed on the scanned final netlist from every start,
  because the bench raised scan_en together with test_mode, and the last
  functional edges shifted the chains. The bench now enters shift as a tester
  does (commit c0a298b), and the interface states the order.

A run on final-2 with the configuration of before (full-2, stopped by the
machine's memory limit after its power check) also failed crossings on the
renamed handshake flops and on the scan chain end, which moves with each
stitching; the list was updated (commit 5462bff). The routing check passed on
its own on final-2 (``--only routing``, 5 of 5).

Not judged or left open
-----------------------

- The DRC deck ran on 114 of the die's 570 windows, as the sign-off samples
  them. 75,439 markers in 15 rules that stock blocks break too were not judged.
- The SRAMs are black boxes: their timing views are typical only, and their
  power is the specification's figure.
- Five mutants survive the bench; each is equivalent at the ports (README,
  Misses and weak points).
- The project's open items (scan balance, planned cell count) stand in
  ``signoff/pending``.
